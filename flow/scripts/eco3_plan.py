#!/usr/bin/env python3
"""Plan of a functional ECO: the new cells, their nets and their places.

Copies the registers that the resynthesized netlist has and the routed
layout lacks, with their fan-in cones, adds the hand-written edit of the
registers whose next state changes, ties, scan and clock, and writes the
edits as a Tcl file for the layout session with a target place for each new
cell.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_design import Def, Lef, Netlist, unescape  # noqa: E402

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dl|slgcp|lgcp|sdfbbp)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_1$")
FANOUT_LIMIT = 8
PREFIX = "eco3_"


def fail(message):
    sys.exit(f"eco3_plan: FAIL: {message}")


def say(message):
    print(f"eco3_plan: {message}")


class Layout:
    """The start layout: places, nets and drivers"""

    def __init__(self, def_path, lef):
        self.design = Def(def_path)
        self.lef = lef
        self.pin_net = self.design.pin_map()
        self.driver = {}
        for net, pins in self.design.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if self.design.port_direction.get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                elif self.lef.is_output(self.master(inst), pin):
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design.components[inst][0]

    def center(self, inst):
        master, x, y, orient, _ = self.design.components[inst]
        width, height = self.lef.size.get(master, (0, 0))
        return (x + width / 2, y + height / 2)

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, []) if (inst, pin) != self.driver.get(net)]

    def pin_place(self, inst, pin):
        if inst == "PIN":
            return None
        return self.center(inst)


class Plan:
    def __init__(self, args):
        self.args = args
        self.lef = Lef(args.lef)
        self.layout = Layout(args.def_file, self.lef)
        self.netlist = Netlist(args.netlist)
        self.cells = {}          # new instance: master
        self.pins = {}           # (new instance, pin): net
        self.new_nets = set()
        self.existing_gain = defaultdict(list)   # existing net: new pins
        self.moved_pins = []     # existing (inst, pin) that leave their net: (inst, pin, old, new)
        self.group = {}          # new instance: group
        self.target = {}
        self.synth_net = {}      # synthesized net name: layout net name
        self.ties = []

    # Names of the new nets and cells
    def net_name(self, synth):
        if synth in self.synth_net:
            return self.synth_net[synth]
        name = synth if synth not in self.layout.design.nets and not synth.startswith("_") else PREFIX + synth
        while name in self.layout.design.nets:
            name = PREFIX + name
        self.synth_net[synth] = name
        self.new_nets.add(name)
        return name

    def add_cell(self, name, master, group):
        if name in self.layout.design.components or name in self.cells:
            fail(f"cell {name} exists already")
        self.cells[name] = master
        self.group[name] = group

    def connect(self, inst, pin, net):
        self.pins[(inst, pin)] = net
        if net not in self.new_nets:
            self.existing_gain[net].append((inst, pin))

    # The registers that the layout lacks, and their cones
    def copy_cones(self):
        netlist = self.netlist
        driver = {}
        for name, (cell, connections) in netlist.instances.items():
            for pin, net in connections.items():
                if self.lef.is_output(cell, pin):
                    driver[net] = (name, pin)
        existing = self.layout.design.components
        new_registers = [name for name, (cell, _) in netlist.instances.items()
                         if SEQUENTIAL.match(cell) and name not in existing]
        if not new_registers:
            fail("the resynthesized netlist has no register that the layout lacks")
        say(f"{len(new_registers)} new registers and clock gates")

        self.boundary = {}       # synthesized net: source in the layout
        self.cone_group = {}
        copied = set()
        queue = deque()
        for name in new_registers:
            copied.add(name)
            queue.append(name)
        while queue:
            name = queue.popleft()
            cell, connections = netlist.instances[name]
            for pin, net in connections.items():
                if self.lef.is_output(cell, pin) or net in self.boundary:
                    continue
                if SEQUENTIAL.match(cell) and pin in ("CLK",):
                    continue
                source = driver.get(net)
                if source is None:
                    if net in netlist.ports:
                        self.boundary[net] = ("port", net)
                        continue
                    fail(f"net {net} of {name}/{pin} has no driver")
                inst, out_pin = source
                inst_cell = netlist.instances[inst][0]
                if inst_cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                    self.boundary[net] = ("tie", inst_cell)
                elif inst in existing and (SEQUENTIAL.match(inst_cell) or self.lef.kind.get(inst_cell) == "BLOCK"):
                    self.boundary[net] = ("cell", inst, out_pin)
                elif SEQUENTIAL.match(inst_cell) or inst in copied:
                    if inst not in copied:
                        fail(f"{net} comes from register {inst}, which neither layout nor copy has")
                    continue
                elif inst_cell not in self.lef.size:
                    fail(f"{net} is driven by {inst} ({inst_cell}), which the layout lacks")
                else:
                    copied.add(inst)
                    self.cone_group[inst] = self.cone_group.get(name) or self.group_of(name)
                    queue.append(inst)
        self.copied = copied
        combinational = [name for name in copied if name not in new_registers]
        say(f"{len(combinational)} gates in their cones, {len(self.boundary)} nets from the layout")
        self.new_registers = new_registers

        # Instances, named as synthesized for registers and with a prefix for gates
        self.instance_name = {}
        for name in sorted(copied):
            cell = netlist.instances[name][0]
            master = cell
            if re.match(r"sg13g2_dfrbpq_(\d)$", cell):
                master = cell.replace("dfrbpq", "sdfrbpq")
            new = name if name in new_registers else PREFIX + name.lstrip("_")
            self.instance_name[name] = new
            self.add_cell(new, master, self.cone_group.get(name) or self.group_of(name))

        # Their connections
        for name in sorted(copied):
            cell, connections = netlist.instances[name]
            new = self.instance_name[name]
            for pin, net in connections.items():
                if pin == "CLK" and SEQUENTIAL.match(cell):
                    source = driver.get(net)
                    if source and source[0] in copied:
                        self.connect(new, pin, self.net_name(net))
                    else:
                        self.clock_sinks.append(new)
                    continue
                if self.lef.is_output(cell, pin) or net not in self.boundary:
                    self.connect(new, pin, self.net_name(net))
                else:
                    self.boundary_loads[net].append((new, pin))

    # A new clock gate drives its flops through a buffer of its own, since
    # the gate alone slews their clock past the limit
    def buffer_gated_clocks(self):
        count = 0
        for gate in sorted(inst for inst, master in self.cells.items() if CLOCK_GATE.match(master)):
            gated = self.pins[(gate, "GCLK")]
            count += 1
            name = f"{PREFIX}gclkbuf_{count}"
            between = f"{PREFIX}gclk_{count}"
            self.add_cell(name, self.args.gated_clock_buffer, self.group[gate])
            self.new_nets.add(between)
            self.pins[(gate, "GCLK")] = between
            self.connect(name, "A", between)
            self.connect(name, "X", gated)
        say(f"{count} buffers behind the new clock gates")

    def group_of(self, name):
        match = re.match(r"u_integrator(\d)\.", name)
        if match:
            return f"integrator{match.group(1)}"
        match = re.match(r"u_reg_file\.g_clip\[(\d)\]\.", name)
        if match:
            return f"counter{match.group(1)}"
        if name.startswith("u_reg_file."):
            return "reg_file"
        return None

    # The hand-written edit of the registers whose next state changes
    def edit_registers(self):
        edit = Netlist(self.args.edit)
        bindings = {}
        for line in open(self.args.edit_ports):
            line = line.split("#")[0].strip()
            if not line:
                continue
            port, kind, *rest = line.split()
            bindings[port] = (kind, rest)
        ports_in = [port for port, direction in edit.ports.items() if direction == "input"]
        ports_out = [port for port, direction in edit.ports.items() if direction == "output"]
        for port in ports_in + ports_out:
            if port not in bindings:
                fail(f"the edit's port {port} is not bound")
        local = {}
        for name, (cell, connections) in sorted(edit.instances.items()):
            new = PREFIX + "edit_" + name
            self.add_cell(new, cell, "reg_file")
            for pin, net in connections.items():
                if net in bindings and bindings[net][0] != "wire":
                    kind, rest = bindings[net]
                    if kind == "register":
                        # a new or existing register's output
                        register = self.register_named(rest[0])
                        if register in self.cells:
                            self.connect(new, pin, self.register_q(register))
                        else:
                            self.boundary_loads[("q", register)].append((new, pin))
                    elif kind == "d_of":
                        # the net now at an existing register's D pin
                        register, reg_pin = rest[0], rest[1]
                        old = self.layout.pin_net.get((register, reg_pin))
                        if old is None:
                            fail(f"{register}/{reg_pin} is not connected in the layout")
                        self.connect(new, pin, old)
                    elif kind == "to_d":
                        # the edit's output takes over an existing register's D pin
                        register, reg_pin = rest[0], rest[1]
                        old = self.layout.pin_net[(register, reg_pin)]
                        out = PREFIX + "edit_net_" + net
                        self.new_nets.add(out)
                        self.connect(new, pin, out)
                        self.moved_pins.append((register, reg_pin, old, out))
                    else:
                        fail(f"unknown binding {kind} of {net}")
                else:
                    if net not in local:
                        local[net] = PREFIX + "edit_net_" + net
                        self.new_nets.add(local[net])
                    self.connect(new, pin, local[net])

    def register_named(self, base):
        """The new or start register of a name, with any synthesized suffix"""
        masters = {**{name: entry[0] for name, entry in self.layout.design.components.items()}, **self.cells}
        found = [name for name, master in masters.items()
                 if (name == base or name.startswith(base + "$")) and SEQUENTIAL.match(master)]
        if len(found) != 1:
            fail(f"{len(found)} registers are named {base}")
        return found[0]

    def register_q(self, register):
        for (inst, pin), net in self.pins.items():
            if inst == register and pin == "Q":
                return net
        fail(f"new register {register} has no Q net")

    # Connect each boundary load to the nearest copy of its source that has room
    def equivalents(self, net):
        """The net and the nets below it through buffers alone"""
        result = [net]
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for inst, pin in self.layout.loads(current):
                if inst != "PIN" and BUFFER.match(self.layout.master(inst)):
                    out = self.layout.pin_net.get((inst, "X"))
                    if out and out not in result:
                        result.append(out)
                        queue.append(out)
        return result

    def source_net(self, source):
        kind = source[0]
        if kind == "port":
            net = self.layout.design.ports.get(source[1])
            if net is None:
                fail(f"the layout has no port {source[1]}")
            return net
        if kind == "cell":
            net = self.layout.pin_net.get((source[1], source[2]))
            if net is None:
                fail(f"{source[1]}/{source[2]} is not connected in the layout")
            return net
        if kind == "q":
            net = self.layout.pin_net.get((source[1], "Q"))
            if net is None:
                fail(f"{source[1]}/Q is not connected in the layout")
            return net
        fail(f"no source net for {source}")

    def net_place(self, net):
        places = [self.layout.center(inst) for inst, _ in self.layout.design.nets.get(net, []) if inst != "PIN"]
        return places

    def connect_boundary(self):
        """A new load joins a start net directly only when it is the net's one
        new load and stands beside the net; other loads share a buffer of
        their own beside the net, so that the start's paths keep their load"""
        self.used_room = defaultdict(int)
        self.taps = defaultdict(list)
        buffers = 0
        for key, loads in sorted(self.boundary_loads.items(), key=lambda item: str(item[0])):
            source = self.boundary.get(key) if not isinstance(key, tuple) else key
            if source[0] == "tie":
                for inst, pin in loads:
                    self.tie(inst, pin, source[1])
                continue
            root = self.source_net(source)
            candidates = self.equivalents(root)
            remaining = list(loads)
            while remaining:
                inst, pin = remaining[0]
                place = self.target[inst]
                cluster = [item for item in remaining
                           if abs(self.target[item[0]][0] - place[0]) + abs(self.target[item[0]][1] - place[1])
                           <= self.args.cluster_reach][:FANOUT_LIMIT]
                xs = [self.target[item[0]][0] for item in cluster]
                ys = [self.target[item[0]][1] for item in cluster]
                middle = (sum(xs) / len(xs), sum(ys) / len(ys))
                best = None
                for net in candidates:
                    room = FANOUT_LIMIT - len(self.layout.loads(net)) - self.used_room[net]
                    if room <= 0 or self.layout.design.nets.get(net) is None:
                        continue
                    for x, y in self.net_place(net):
                        distance = abs(middle[0] - x) + abs(middle[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, net, (x, y))
                if best is None:
                    # a buffer below one of this source's new buffers
                    for tap, tap_net in self.taps[root]:
                        used = sum(1 for other in self.pins.values() if other == tap_net) - 1
                        if used < FANOUT_LIMIT:
                            x, y = self.target[tap]
                            distance = abs(middle[0] - x) + abs(middle[1] - y)
                            if best is None or distance < best[0]:
                                best = (distance, tap_net, (x, y))
                if best is None:
                    fail(f"no copy of {root} has room for {inst}/{pin}")
                distance, net, near = best
                self.used_room[net] += 1
                if len(cluster) == 1 and distance <= self.args.direct_reach:
                    self.connect(inst, pin, net)
                    remaining.remove((inst, pin))
                    continue
                # the buffer stands beside the start net, toward its loads
                buffers += 1
                name = f"{PREFIX}tap_{buffers}"
                out = f"{PREFIX}tap_{buffers}_net"
                self.add_cell(name, "sg13g2_buf_2", self.group[cluster[0][0]])
                self.new_nets.add(out)
                self.connect(name, "A", net)
                self.connect(name, "X", out)
                step = min(1.0, self.args.tap_offset / max(distance, 1e-6))
                self.target[name] = self.project((near[0] + step * (middle[0] - near[0]),
                                                  near[1] + step * (middle[1] - near[1])))
                for item in cluster:
                    self.connect(item[0], item[1], out)
                    remaining.remove(item)
                self.taps[root].append((name, out))
        say(f"{buffers} buffers that take new loads off start nets")

    def tie(self, inst, pin, cell):
        for tie in self.ties:
            if tie["cell"] == cell and tie["group"] == self.group[inst] and len(tie["loads"]) < FANOUT_LIMIT and \
                    abs(tie["place"][0] - self.target[inst][0]) + abs(tie["place"][1] - self.target[inst][1]) < 40:
                tie["loads"].append((inst, pin))
                self.connect(inst, pin, tie["net"])
                return
        name = f"{PREFIX}tie_{len(self.ties) + 1}"
        net = f"{name}_net"
        self.add_cell(name, cell, self.group[inst])
        self.new_nets.add(net)
        self.connect(name, "L_HI" if cell.endswith("hi") else "L_LO", net)
        self.connect(inst, pin, net)
        self.target[name] = self.target[inst]
        self.ties.append({"cell": cell, "group": self.group[inst], "loads": [(inst, pin)], "net": net,
                          "place": self.target[inst]})

    # Target places: each new cell at the mean of its connections, kept to the
    # areas where new cells may stand
    def allowed_grid(self):
        step = self.args.grid
        x0, y0, x1, y1 = self.layout.design.die
        columns = int(math.ceil((x1 - x0) / step))
        rows = int(math.ceil((y1 - y0) / step))
        allowed = [[False] * columns for _ in range(rows)]

        # a square is allowed when its whole area is
        def mark(box, value):
            if value:
                first_row, last_row = int(math.ceil(box[1] / step)), int(box[3] // step)
                first_column, last_column = int(math.ceil(box[0] / step)), int(box[2] // step)
            else:
                first_row, last_row = int(box[1] // step), int(math.ceil(box[3] / step))
                first_column, last_column = int(box[0] // step), int(math.ceil(box[2] / step))
            for row in range(max(0, first_row), min(rows, last_row)):
                for column in range(max(0, first_column), min(columns, last_column)):
                    allowed[row][column] = value

        for box in self.args.area:
            mark(box, True)
        for name, boxes in self.layout.design.regions.items():
            for box in boxes:
                mark([box[0] - 5, box[1] - 5, box[2] + 5, box[3] + 5], False)
        for inst, (master, x, y, _, _) in self.layout.design.components.items():
            if self.lef.kind.get(master) == "BLOCK":
                width, height = self.lef.size[master]
                mark([x - 15, y - 15, x + width + 15, y + height + 15], False)
        # nearest allowed square of every square
        nearest = [[None] * columns for _ in range(rows)]
        queue = deque()
        for row in range(rows):
            for column in range(columns):
                if allowed[row][column]:
                    nearest[row][column] = (row, column)
                    queue.append((row, column))
        if not queue:
            fail("no area is allowed for new cells")
        while queue:
            row, column = queue.popleft()
            for next_row, next_column in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if 0 <= next_row < rows and 0 <= next_column < columns and nearest[next_row][next_column] is None:
                    nearest[next_row][next_column] = nearest[row][column]
                    queue.append((next_row, next_column))
        self.grid_nearest = nearest
        self.grid_size = (rows, columns)

    def project(self, point):
        step = self.args.grid
        rows, columns = self.grid_size
        row = min(rows - 1, max(0, int(point[1] // step)))
        column = min(columns - 1, max(0, int(point[0] // step)))
        near_row, near_column = self.grid_nearest[row][column]
        if (near_row, near_column) == (row, column):
            return point
        return ((near_column + 0.5) * step, (near_row + 0.5) * step)

    def place(self):
        self.allowed_grid()
        nets = defaultdict(list)
        for (inst, pin), net in self.pins.items():
            nets[net].append(inst)
        fixed = {}
        for net in nets:
            if net in self.new_nets:
                continue
            places = self.net_place(net)
            if places and len(places) <= 2 * FANOUT_LIMIT:
                fixed[net] = places
        # sources still to be chosen count with their root's place
        for key, loads in self.boundary_loads.items():
            source = self.boundary.get(key) if not isinstance(key, tuple) else key
            if source[0] == "tie":
                continue
            root = self.source_net(source)
            places = self.net_place(root)
            # a source with a buffer tree of its own (a reset, the scan enable)
            # is near everywhere and pulls no cell
            if not places or len(places) > 2 * FANOUT_LIMIT or len(self.equivalents(root)) > 3 or \
                    all(pin in ("SCE", "RESET_B") for _, pin in loads):
                continue
            driver = self.layout.driver.get(root)
            place = self.layout.center(driver[0]) if driver and driver[0] != "PIN" else places[0]
            for inst, _ in loads:
                fixed.setdefault(("source", key, inst), [place])
                nets[("source", key, inst)] = [inst]
        movable = sorted(self.cells)
        neighbours = defaultdict(list)
        for net, insts in nets.items():
            if net in fixed and net not in self.new_nets:
                for inst in insts:
                    neighbours[inst].extend(("fixed", place) for place in fixed[net] for _ in range(self.args.fixed_weight))
            if len(insts) > 2 * FANOUT_LIMIT + 2:
                continue
            for inst in insts:
                neighbours[inst].extend(("cell", other) for other in insts if other != inst)
        x0, y0, x1, y1 = self.layout.design.die
        self.neighbours = neighbours
        # Settle freely first, then keep to the allowed areas, since a cell
        # kept to them from the start stays on the side where it began
        position = {inst: ((x0 + x1) / 2, (y0 + y1) / 2) for inst in movable}
        for iteration in range(self.args.iterations + self.args.kept_iterations):
            kept = iteration >= self.args.iterations
            for inst in movable:
                points = [item[1] if item[0] == "fixed" else position[item[1]] for item in neighbours[inst]]
                if not points:
                    continue
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                position[inst] = self.project((x, y)) if kept else (x, y)
        self.target.update({inst: self.project(place) for inst, place in position.items()})
        self.spread()

    # Keep each square of the grid to a density, the start's cells counted,
    # moving a new cell to the nearest square with room
    def spread(self):
        step = self.args.grid
        rows, columns = self.grid_size
        used = defaultdict(float)
        for inst, (master, x, y, _, _) in self.layout.design.components.items():
            if master.startswith("sg13g2_fill") or self.lef.kind.get(master) == "BLOCK":
                continue
            width, height = self.lef.size.get(master, (0, 0))
            used[(int((y + height / 2) // step), int((x + width / 2) // step))] += width * height
        capacity = self.args.density * step * step
        moved = []

        def area_of(inst):
            width, height = self.lef.size[self.cells[inst]]
            return width * height

        def allowed(square):
            return 0 <= square[0] < rows and 0 <= square[1] < columns and \
                self.grid_nearest[square[0]][square[1]] == square

        placed = set()

        start_used = dict(used)

        # The band below the memories' pin edges, whose routes are full,
        # takes no compact group
        band = set()
        for inst, (master, x, y, _, _) in self.layout.design.components.items():
            if master.startswith("RM_"):
                width, _ = self.lef.size[master]
                for row in range(max(0, int((y - self.args.memory_band) // step)), int(y // step) + 1):
                    for column in range(int(x // step), int((x + width) // step) + 1):
                        band.add((row, column))

        def block_near(x, y, size, total, fill=1.0):
            start = (min(rows - 1, max(0, int(y // step))), min(columns - 1, max(0, int(x // step))))
            queue = deque([start])
            seen = {start}
            while queue:
                row, column = queue.popleft()
                squares = [(row + i, column + j) for i in range(size) for j in range(size)]
                if all(allowed(square) and (fill == 1.0 or square not in band) for square in squares) and \
                        sum(capacity - used[square] for square in squares) >= total and \
                        sum(start_used.get(square, 0.0) for square in squares) <= fill * len(squares) * step * step:
                    return squares
                for next_square in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                    if 0 <= next_square[0] < rows and 0 <= next_square[1] < columns and next_square not in seen:
                        seen.add(next_square)
                        queue.append(next_square)
            return None

        # Each group named compact (a counter with its gates and logic) in one
        # block of squares, so that its carry and its gated clocks stay short
        for group in sorted({group for group in self.group.values()
                             if group and re.fullmatch(self.args.compact, group)}):
            members = sorted(inst for inst in self.cells if self.group[inst] == group)
            total = sum(area_of(inst) for inst in members)
            x = sum(self.target[inst][0] for inst in members) / len(members)
            y = sum(self.target[inst][1] for inst in members) / len(members)
            size = 2
            while size * size * capacity * 0.6 < total:
                size += 1
            block = block_near(x, y, size, total / 0.8, self.args.compact_fill)
            if block is None:
                fail(f"no block has room for {group}")
            # registers first, each cell to the square with most room left
            for inst in sorted(members, key=lambda name: (not SEQUENTIAL.match(self.cells[name]), name)):
                square = max(block, key=lambda square: capacity - used[square])
                used[square] += area_of(inst)
                place = ((square[1] + 0.5) * step, (square[0] + 0.5) * step)
                moved.append(abs(place[0] - self.target[inst][0]) + abs(place[1] - self.target[inst][1]))
                self.target[inst] = place
                placed.add(inst)
            say(f"{group}: {len(members)} cells in a block of {size} x {size} squares")

        # Each other clock gate with its flops in one block of 2 x 2 squares,
        # so that the gated clock stays short
        gated = defaultdict(list)
        for (inst, pin), net in self.pins.items():
            if pin == "CLK" and net in self.new_nets and SEQUENTIAL.match(self.cells.get(inst, "")):
                gated[net].append(inst)
        for net, members in sorted(gated.items()):
            gate = [inst for (inst, pin), other in self.pins.items() if other == net and pin == "GCLK"]
            cluster = sorted(set(members + gate) - placed)
            if not cluster:
                continue
            total = sum(area_of(inst) for inst in cluster)
            x = sum(self.target[inst][0] for inst in cluster) / len(cluster)
            y = sum(self.target[inst][1] for inst in cluster) / len(cluster)
            start = (min(rows - 1, max(0, int(y // step))), min(columns - 1, max(0, int(x // step))))
            queue = deque([start])
            seen = {start}
            block = None
            while queue:
                row, column = queue.popleft()
                squares = [(row, column), (row + 1, column), (row, column + 1), (row + 1, column + 1)]
                if all(allowed(square) for square in squares) and \
                        sum(capacity - used[square] for square in squares) >= total:
                    block = squares
                    break
                for next_square in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                    if 0 <= next_square[0] < rows and 0 <= next_square[1] < columns and next_square not in seen:
                        seen.add(next_square)
                        queue.append(next_square)
            if block is None:
                fail(f"no block has room for the clock gate of {net}")
            for inst in sorted(cluster, key=area_of, reverse=True):
                square = max(block, key=lambda square: capacity - used[square])
                used[square] += area_of(inst)
                place = ((square[1] + 0.5) * step, (square[0] + 0.5) * step)
                moved.append(abs(place[0] - self.target[inst][0]) + abs(place[1] - self.target[inst][1]))
                self.target[inst] = place
                placed.add(inst)

        # registers next, so that each keeps to its own logic
        for inst in sorted(self.cells, key=lambda name: (not SEQUENTIAL.match(self.cells[name]),
                                                         self.group[name] or "", name)):
            if inst in placed:
                continue
            width, height = self.lef.size[self.cells[inst]]
            area = width * height
            x, y = self.target[inst]
            start = (min(rows - 1, max(0, int(y // step))), min(columns - 1, max(0, int(x // step))))
            queue = deque([start])
            seen = {start}
            found = None
            while queue:
                row, column = queue.popleft()
                near_row, near_column = self.grid_nearest[row][column]
                if (near_row, near_column) == (row, column) and used[(row, column)] + area <= capacity:
                    found = (row, column)
                    break
                for next_square in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                    if 0 <= next_square[0] < rows and 0 <= next_square[1] < columns and next_square not in seen:
                        seen.add(next_square)
                        queue.append(next_square)
            if found is None:
                fail(f"no room for {inst}")
            used[found] += area
            if found != start:
                place = ((found[1] + 0.5) * step, (found[0] + 0.5) * step)
                moved.append(abs(place[0] - x) + abs(place[1] - y))
                self.target[inst] = place
        say(f"spread to {self.args.density:.0%} of each {step:.0f} um square: {len(moved)} cells moved, "
            f"up to {max(moved, default=0):.0f} um")

    def behind_gate(self, gate):
        """The sinks of a clock gate, through the buffers of its gated tree"""
        sinks = []
        queue = deque([self.layout.pin_net.get((gate, "GCLK"))])
        while queue:
            for other, _ in self.layout.loads(queue.popleft()):
                master = self.layout.master(other) if other != "PIN" else ""
                if re.match(r"sg13g2_(buf|inv)_", master):
                    queue.append(self.layout.pin_net.get((other, "X" if "buf" in master else "Y")))
                elif other != "PIN":
                    sinks.append(other)
        return sinks

    # Clock: the nearest leaf with room, away from memories and tight registers
    def clock_leaves(self):
        slack = {}
        self.arrival = {}
        self.hold = {}
        for path in self.args.register_slack:
            with open(path) as handle:
                for row in csv.DictReader(handle):
                    value = float(row["setup_ns"])
                    slack[row["instance"]] = min(value, slack.get(row["instance"], value))
                    if row.get("clock_ns") and row["instance"] not in self.arrival:
                        self.arrival[row["instance"]] = float(row["clock_ns"])
                    if row.get("hold_ns"):
                        value = float(row["hold_ns"])
                        self.hold[row["instance"]] = min(value, self.hold.get(row["instance"], value))
        clock_root = self.layout.design.ports["clk"]
        tree = {}
        queue = deque([clock_root])
        seen = {clock_root}
        while queue:
            net = queue.popleft()
            sinks = []
            children = []
            for inst, pin in self.layout.loads(net):
                if inst == "PIN":
                    continue
                master = self.layout.master(inst)
                if re.match(r"sg13g2_(buf|inv)_", master):
                    out = self.layout.pin_net.get((inst, "X" if "buf" in master else "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
                        children.append(out)
                else:
                    sinks.append((inst, pin))
            tree[net] = (children, sinks)
        parent = {}
        for net, (children, _) in tree.items():
            for child in children:
                parent[child] = net

        def inverted(net):
            count = 0
            while net in parent:
                inst = self.layout.driver[net][0]
                if "inv" in self.layout.master(inst):
                    count += 1
                net = parent[net]
            return count % 2 == 1

        # nets that reach a memory's clock or a tight register, with their trunks
        barred = set()
        reasons = {}
        for net, (_, sinks) in tree.items():
            why = None
            for inst, pin in sinks:
                master = self.layout.master(inst)
                if master.startswith("RM_") or self.lef.kind.get(master) == "BLOCK":
                    why = f"reaches {inst}/{pin}"
                elif slack.get(inst, 1e9) < self.args.tight_ns:
                    why = f"reaches {inst} at {slack[inst]:+.3f} ns"
                elif CLOCK_GATE.match(master) and not why and any(
                        slack.get(other, 1e9) < self.args.tight_ns for other in self.behind_gate(inst)):
                    why = f"reaches a register under {self.args.tight_ns} ns behind {inst}"
                elif CLOCK_GATE.match(master) and net not in barred:
                    # A gate's flops sit later than their leaf's own flops,
                    # and their scan inputs can have little hold to give, so
                    # such a leaf takes no new sink
                    gated = self.behind_gate(inst)
                    tight = [other for other in gated if self.hold.get(other, 1e9) < self.args.gated_hold_ns]
                    if tight:
                        barred.add(net)
                        reasons.setdefault(net, f"drives {inst}, whose {tight[0]} has under "
                                                f"{self.args.gated_hold_ns} ns of hold")
            if why:
                walk = net
                while True:
                    barred.add(walk)
                    reasons.setdefault(walk, why)
                    if walk not in parent:
                        break
                    walk = parent[walk]
        self.clock_tree = tree
        self.clock_barred = reasons
        leaves = []
        for net, (children, sinks) in tree.items():
            if sinks and not children and net not in barred and not inverted(net):
                if any(self.layout.master(inst).startswith("sg13g2_dl") for inst, _ in sinks):
                    continue
                leaves.append(net)
        # A new leaf buffer hangs from a net that drives leaves alone, so that
        # its sinks see about the latency of their neighbours
        leaf_set = set(leaves) | {net for net, (children, sinks) in tree.items() if sinks and not children}
        trunks = [net for net, (children, sinks) in tree.items()
                  if children and not sinks and all(child in leaf_set for child in children)
                  and net not in barred and net != clock_root and not inverted(net)]
        # every open net above the leaves, for the buffers of new clock gates
        self.upper_trunks = [net for net, (children, sinks) in tree.items()
                             if children and not sinks and net not in barred and net != clock_root
                             and not inverted(net)]
        self.tree_parent = parent
        say(f"clock: {len(leaves)} leaves and {len(trunks)} trunk nets open to new sinks, "
            f"{len(barred)} barred")
        return leaves, trunks

    def connect_clocks(self):
        leaves, trunks = self.clock_leaves()
        load = {net: len(self.layout.loads(net)) for net in leaves + trunks}

        # Each leaf's clock arrival at its sinks; a new flop takes a leaf near
        # the middle of the flops' arrivals, and a new clock gate one earlier
        # by about a gate's delay, so that the skew stays where it was
        latency = {}
        for net in leaves:
            arrivals = [self.arrival[inst] for inst, _ in self.clock_tree[net][1] if inst in self.arrival]
            if arrivals:
                latency[net] = sum(arrivals) / len(arrivals)
        # a net above the leaves arrives a buffer's delay ahead of its
        # earliest child
        def upper(net):
            if net in latency:
                return latency[net]
            below = [upper(child) for child in self.clock_tree[net][0]]
            below = [value for value in below if value is not None]
            latency[net] = min(below) - self.args.buffer_delay if below else None
            return latency[net]

        for net in self.upper_trunks:
            upper(net)
        latency = {net: value for net, value in latency.items() if value is not None}
        flops = sorted(value for inst, value in self.arrival.items()
                       if self.layout.master(inst).startswith("sg13g2_sdfrbpq"))
        if not flops:
            fail("the register report gives no clock arrival")
        middle = flops[len(flops) // 2]
        say(f"clock: flops' median arrival {middle:.3f} ns, new flops within {self.args.arrival_band} ns of it, "
            f"new clock gates {self.args.gate_advance} ns earlier")
        self.clock_changes = []
        self.late_gates = []
        new_buffers = 0
        pending = sorted(self.clock_sinks, key=lambda inst: self.target[inst])
        while pending:
            inst = pending.pop(0)
            place = self.target[inst]
            best = None
            gate = bool(CLOCK_GATE.match(self.cells[inst]))
            aim = middle - (self.args.gate_advance if gate else 0.0)
            for net in leaves + (trunks if gate else []):
                if load.get(net, 0) >= FANOUT_LIMIT or net not in latency or \
                        abs(latency[net] - aim) > self.args.arrival_band:
                    continue
                places = self.net_place(net)
                distance = min(abs(place[0] - x) + abs(place[1] - y) for x, y in places)
                if best is None or distance < best[0]:
                    best = (distance, net)
            if best is not None and best[0] <= (self.args.gate_reach if gate else self.args.leaf_reach):
                self.connect(inst, "CLK", best[1])
                load[best[1]] += 1
                self.clock_changes.append((best[1], inst, round(best[0], 1)))
                continue
            # a new leaf buffer on the nearest trunk net with room, for this
            # sink and its nearest neighbours still waiting
            trunk = None
            for net in (self.upper_trunks if gate else trunks):
                if load.get(net, len(self.layout.loads(net))) >= FANOUT_LIMIT:
                    continue
                if gate and (net not in latency or
                             abs(latency[net] + self.args.buffer_delay - aim) > self.args.arrival_band):
                    continue
                distance = min(abs(place[0] - x) + abs(place[1] - y) for x, y in self.net_place(net))
                if gate and distance > self.args.gate_reach:
                    continue
                if trunk is None or distance < trunk[0]:
                    trunk = (distance, net)
            if trunk is None and gate:
                # else a leaf buffer below the leaves' own trunks, as for a flop
                for net in trunks:
                    if load.get(net, len(self.layout.loads(net))) >= FANOUT_LIMIT:
                        continue
                    distance = min(abs(place[0] - x) + abs(place[1] - y) for x, y in self.net_place(net))
                    if trunk is None or distance < trunk[0]:
                        trunk = (distance, net)
                self.late_gates.append(inst)
            if trunk is None:
                fail(f"no clock net has room for {inst}")
            new_buffers += 1
            name = f"{PREFIX}clkbuf_{new_buffers}"
            out = f"{PREFIX}clk_leaf_{new_buffers}"
            siblings = [self.layout.master(self.layout.driver[child][0]) for child in self.clock_tree[trunk[1]][0]]
            master = max(set(siblings), key=siblings.count)
            self.add_cell(name, master, self.group[inst])
            self.new_nets.add(out)
            self.connect(name, "A", trunk[1])
            self.connect(name, "X", out)
            load[trunk[1]] = load.get(trunk[1], len(self.layout.loads(trunk[1]))) + 1
            kind = bool(CLOCK_GATE.match(self.cells[inst]))
            same = [other for other in pending if bool(CLOCK_GATE.match(self.cells[other])) == kind]
            group = [inst] + ([] if kind else sorted(same, key=lambda other: abs(self.target[other][0] - place[0]) +
                                                     abs(self.target[other][1] - place[1]))[:FANOUT_LIMIT - 1])
            group = [other for other in group
                     if abs(self.target[other][0] - place[0]) + abs(self.target[other][1] - place[1])
                     <= self.args.leaf_reach]
            for other in group:
                if other != inst:
                    pending.remove(other)
                self.connect(other, "CLK", out)
            xs = [self.target[other][0] for other in group]
            ys = [self.target[other][1] for other in group]
            self.target[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
            self.clock_changes.append((trunk[1], name, round(trunk[0], 1)))
        if self.late_gates:
            say(f"clock: {len(self.late_gates)} new clock gates found no early net in reach and hang from a "
                f"new leaf buffer: {' '.join(self.late_gates)}")
        say(f"clock: {len(self.clock_sinks)} new sinks, {new_buffers} new leaf buffers, "
            f"{len(set(net for net, _, _ in self.clock_changes))} clock nets gain pins")

    # Scan: each new flop into the nearest link of a chain, chains kept even
    def read_chains(self):
        chains = {}
        current = None
        for line in open(self.args.scan_chains):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = words[1]
                chains[current] = {"length": int(words[4]), "elements": []}
            elif words[0] in ("flop", "lockup", "partition") and current is not None:
                kind, _, name, cell, polarity, x, y, clock, edge = words[:9]
                chains[current]["elements"].append((kind, unescape(name), polarity, clock, edge))
        if not chains:
            fail(f"no chain in {self.args.scan_chains}")
        return chains

    def stitch(self):
        chains = self.read_chains()
        links = []
        for chain, entry in chains.items():
            elements = entry["elements"]
            for first, second in zip(elements, elements[1:]):
                if all(item[0] == "flop" and item[2] == "true" and item[3] == "clk" and item[4] == "rise"
                       for item in (first, second)):
                    net = self.layout.pin_net.get((second[1], "SCD"))
                    if net is None or self.layout.driver.get(net) != (first[1], "Q"):
                        continue
                    links.append((first[1], second[1], net, chain))
        sizes = {chain: entry["length"] for chain, entry in chains.items()}
        # flops behind a new clock gate first, since they stay beside their gate
        gated = {inst for (inst, pin), net in self.pins.items() if pin == "CLK" and net in self.new_nets}
        new_flops = sorted((inst for inst, master in self.cells.items() if master.startswith("sg13g2_sdfrbpq")),
                           key=lambda inst: (inst not in gated, inst))
        mean = (sum(sizes.values()) + len(new_flops)) / len(sizes)
        limit = math.floor(mean * (1 + self.args.chain_spread))
        say(f"scan: {len(sizes)} chains of {min(sizes.values())} to {max(sizes.values())} flops, "
            f"{len(links)} links between top flops, at most {limit} flops a chain after the new ones")
        self.scan_changes = []
        self.scan_moves = []
        place_of = {}

        def center(inst):
            return place_of[inst] if inst in place_of else self.layout.center(inst)

        for flop in new_flops:
            place = self.target[flop]
            best = None
            for index, (source, sink, net, chain) in enumerate(links):
                if sizes[chain] + 1 > limit:
                    continue
                a = center(source)
                b = center(sink)
                hop_in = abs(a[0] - place[0]) + abs(a[1] - place[1])
                hop_out = abs(b[0] - place[0]) + abs(b[1] - place[1])
                if hop_in > self.args.hop_limit or hop_out > self.args.hop_limit:
                    continue
                cost = hop_in + hop_out - (abs(a[0] - b[0]) + abs(a[1] - b[1]))
                if best is None or cost < best[0]:
                    best = (cost, index, hop_in, hop_out)
            if best is None:
                # no chain with room passes near: the flop moves beside the
                # nearest link that has room
                for index, (source, sink, net, chain) in enumerate(links):
                    if sizes[chain] + 1 > limit:
                        continue
                    a = center(source)
                    b = center(sink)
                    middle = self.project(((a[0] + b[0]) / 2, (a[1] + b[1]) / 2))

                    def hops(point):
                        return (abs(a[0] - point[0]) + abs(a[1] - point[1]),
                                abs(b[0] - point[0]) + abs(b[1] - point[1]))

                    if max(hops(middle)) > self.args.hop_limit:
                        continue
                    # from the link's middle toward the flop's own place, as
                    # far as both hops stay in reach
                    low, high = 0.0, 1.0
                    for _ in range(12):
                        share = (low + high) / 2
                        point = self.project((middle[0] + share * (place[0] - middle[0]),
                                              middle[1] + share * (place[1] - middle[1])))
                        if max(hops(point)) <= self.args.hop_limit:
                            low = share
                        else:
                            high = share
                    point = self.project((middle[0] + low * (place[0] - middle[0]),
                                          middle[1] + low * (place[1] - middle[1])))
                    if max(hops(point)) > self.args.hop_limit:
                        point = middle
                    hop_in, hop_out = hops(point)
                    cost = abs(point[0] - place[0]) + abs(point[1] - place[1])
                    if best is None or cost < best[0]:
                        best = (cost, index, hop_in, hop_out, point)
                if best is None:
                    fail(f"no chain link with room for {flop}")
                self.scan_moves.append((flop, round(best[0], 1)))
                self.target[flop] = place = best[4]
                best = best[:4]
            cost, index, hop_in, hop_out = best
            source, sink, net, chain = links.pop(index)
            sizes[chain] += 1
            out = self.register_q(flop)
            self.connect(flop, "SCD", net)
            if sink in self.cells:
                self.pins[(sink, "SCD")] = out
            else:
                self.moved_pins.append((sink, "SCD", net, out))
            self.scan_changes.append((chain, source, flop, sink, round(hop_in, 1), round(hop_out, 1)))
            # the new flop stands between the two, and its links are open to later flops
            place_of[flop] = place
            links.append((source, flop, net, chain))
            links.append((flop, sink, out, chain))
        self.chain_sizes = sizes
        if self.scan_moves:
            say(f"scan: {len(self.scan_moves)} flops moved beside a chain with room, up to "
                f"{max(distance for _, distance in self.scan_moves):.0f} um")
        say(f"scan: {len(new_flops)} new flops stitched, chains now {min(sizes.values())} to "
            f"{max(sizes.values())} flops (mean {mean:.1f})")

    def scan_enable(self):
        for flop in sorted(inst for inst, master in self.cells.items() if master.startswith("sg13g2_sdfrbpq")):
            if (flop, "SCE") not in self.pins:
                self.boundary_loads["scan_en"].append((flop, "SCE"))
        self.boundary["scan_en"] = ("port", "scan_en")

    # Output
    def write(self):
        out = Path(self.args.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "eco3_edits.tcl", "w") as handle:
            handle.write("# generated by flow/scripts/eco3_plan.py from the resynthesized netlist and the start layout\n")
            for net in sorted(self.new_nets):
                handle.write(f"eco_net {{{net}}}\n")
            for inst in sorted(self.cells):
                x, y = self.target[inst]
                handle.write(f"eco_cell {{{inst}}} {self.cells[inst]} {x:.2f} {y:.2f} {self.group[inst]}\n")
            for register, pin, old, new in self.moved_pins:
                handle.write(f"eco_move {{{register}}} {pin} {{{old}}} {{{new}}}\n")
            for (inst, pin), net in sorted(self.pins.items()):
                handle.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        with open(out / "eco3_cells.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "group", "target_x", "target_y"])
            for inst in sorted(self.cells):
                writer.writerow([inst, self.cells[inst], self.group[inst], *[f"{v:.2f}" for v in self.target[inst]]])
        with open(out / "eco3_clock.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["clock_net", "new_sink", "distance_um"])
            writer.writerows(self.clock_changes)
        with open(out / "eco3_scan.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["chain", "from", "new_flop", "to", "hop_in_um", "hop_out_um"])
            writer.writerows(self.scan_changes)
        existing = sorted((set(self.existing_gain) | {old for _, _, old, _ in self.moved_pins}) - self.new_nets)
        with open(out / "eco3_changed_nets.txt", "w") as handle:
            for net in sorted(self.new_nets) + existing:
                handle.write(net + "\n")
        # Registers to time before and after: every sink of a clock net that
        # gains a pin and every start register with a rewired input, and
        # after also every new register
        timed = set()
        queue = deque(set(net for net, _, _ in self.clock_changes if net in self.layout.design.nets))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for inst, pin in self.layout.loads(net):
                if inst == "PIN" or inst in self.cells:
                    continue
                master = self.layout.master(inst)
                below = None
                if re.match(r"sg13g2_(buf|inv)_", master):
                    below = self.layout.pin_net.get((inst, "X" if "buf" in master else "Y"))
                elif CLOCK_GATE.match(master):
                    timed.add(inst)
                    below = self.layout.pin_net.get((inst, "GCLK"))
                else:
                    timed.add(inst)
                if below and below not in seen:
                    seen.add(below)
                    queue.append(below)
        for register, _, _, _ in self.moved_pins:
            timed.add(register)

        def entry(inst, master):
            pins = [pin for pin in self.lef.pins.get(master, {}) if pin not in ("VDD", "VSS")]
            clock = [pin for pin in pins if pin in ("CLK", "GATE_N") or pin == "GATE" and "slgcp" not in master]
            data = [pin for pin in pins if pin not in clock and not self.lef.is_output(master, pin)]
            if "slgcp" in master:
                clock, data = ["CLK"], ["GATE", "SCE"]
            if not clock:
                return ""
            return f"{inst}/{clock[0]} " + " ".join(f"{inst}/{pin}" for pin in data) + "\n"

        with open(out / "eco3_changed_clocks_start.txt", "w") as handle:
            for inst in sorted(timed):
                handle.write(entry(inst, self.layout.master(inst)))
        with open(out / "eco3_changed_clocks_after.txt", "w") as handle:
            for inst in sorted(timed):
                handle.write(entry(inst, self.layout.master(inst)))
            for inst in sorted(self.cells):
                master = self.cells[inst]
                if SEQUENTIAL.match(master):
                    handle.write(entry(inst, master))
        say(f"{len(self.cells)} new cells, {len(self.new_nets)} new nets, {len(existing)} layout nets "
            f"gain or lose pins, {out / 'eco3_edits.tcl'}")

    def run(self):
        self.clock_sinks = []
        self.boundary_loads = defaultdict(list)
        self.scan_changes = []
        self.copy_cones()
        self.buffer_gated_clocks()
        self.edit_registers()
        self.scan_enable()
        self.place()
        self.stitch()
        self.connect_boundary()
        self.connect_clocks()
        self.write()


def boxes(text):
    values = [float(value) for value in text.replace(",", " ").split()]
    return [values[index:index + 4] for index in range(0, len(values), 4)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edit", required=True, help="hand-written netlist of the register edit")
    parser.add_argument("--edit-ports", required=True, help="what each port of the edit binds to")
    parser.add_argument("--register-slack", nargs="+", required=True,
                        help="register reports, the slow corner's first: setup, clock arrival and hold")
    parser.add_argument("--area", type=boxes, required=True, help="boxes where new cells may stand, um")
    parser.add_argument("--scan-chains", required=True, help="the start layout's scan chain definition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grid", type=float, default=20.0)
    parser.add_argument("--density", type=float, default=0.7, help="cell area share of a grid square, start cells counted")
    parser.add_argument("--iterations", type=int, default=400)
    parser.add_argument("--kept-iterations", type=int, default=20)
    parser.add_argument("--compact", default=r"counter\d", help="groups kept in one block, a regular expression")
    parser.add_argument("--compact-fill", type=float, default=0.4,
                        help="share of a compact group's block that start cells may fill, since its routes are short only where the rows are open")
    parser.add_argument("--memory-band", type=float, default=150.0,
                        help="height of the band below the memories that compact groups keep out of, um")
    parser.add_argument("--fixed-weight", type=int, default=8, help="pull of a layout pin against a new one")
    parser.add_argument("--tight-ns", type=float, default=0.1)
    parser.add_argument("--leaf-reach", type=float, default=100.0)
    parser.add_argument("--arrival-band", type=float, default=0.15)
    parser.add_argument("--gated-clock-buffer", default="sg13g2_buf_4")
    parser.add_argument("--gate-advance", type=float, default=0.3)
    parser.add_argument("--gate-reach", type=float, default=250.0)
    parser.add_argument("--gated-hold-ns", type=float, default=0.2)
    parser.add_argument("--buffer-delay", type=float, default=0.3)
    parser.add_argument("--direct-reach", type=float, default=25.0)
    parser.add_argument("--cluster-reach", type=float, default=60.0)
    parser.add_argument("--tap-offset", type=float, default=10.0)
    parser.add_argument("--hop-limit", type=float, default=120.0)
    parser.add_argument("--chain-spread", type=float, default=0.02)
    args = parser.parse_args()
    Plan(args).run()


if __name__ == "__main__":
    main()
