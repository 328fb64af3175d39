#!/usr/bin/env python3
"""Clock gates of a netlist and their activity."""

import argparse
import collections
import re
import sys


class Failure(Exception):
    pass


# Liberty

def liberty_groups(path):
    """Top-level cell groups of a Liberty file, each as nested dictionaries."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    tokens = []
    while True:
        match = token.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                raise Failure(f"{path}: cannot read the Liberty text at offset {position}")
            break
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()

    def group(index):
        # read the body of a group after its "{"
        node = {"attributes": {}, "groups": []}
        while index < len(tokens):
            word = tokens[index]
            if word == "}":
                return node, index + 1
            if word == ";":
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == ":":
                end = index + 2
                while end < len(tokens) and tokens[end] != ";" and tokens[end] != "}":
                    end += 1
                node["attributes"][word] = " ".join(tokens[index + 2:end]).strip('"')
                index = end
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "(":
                end = index + 2
                while tokens[end] != ")":
                    end += 1
                arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    child, index = group(index + 1)
                    child["kind"] = word
                    child["arguments"] = arguments
                    node["groups"].append(child)
                continue
            raise Failure(f"{path}: unexpected Liberty token {word!r}")
        raise Failure(f"{path}: a Liberty group is not closed")

    start = tokens.index("{")
    library, _ = group(start + 1)
    return [child for child in library["groups"] if child["kind"] == "cell"]


def read_cells(paths):
    """Kind and pins of every cell: flop, latch, gate, buffer, inverter, macro or logic."""
    cells = {}
    for path in paths:
        for cell in liberty_groups(path):
            name = cell["arguments"][0]
            pins = {}
            for child in cell["groups"]:
                if child["kind"] == "pin":
                    for pin in child["arguments"]:
                        pins[pin] = child["attributes"]
                elif child["kind"] == "bus":
                    for sub in child["groups"]:
                        if sub["kind"] == "pin":
                            pins[sub["arguments"][0]] = sub["attributes"]
            kinds = {child["kind"] for child in cell["groups"]}
            inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
            outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
            clocks = [pin for pin, data in pins.items() if data.get("clock") == "true"]
            entry = {"outputs": set(outputs), "clock": clocks[0] if clocks else None}
            if "clock_gating_integrated_cell" in cell["attributes"]:
                entry["kind"] = "gate"
                entry["enable"] = [pin for pin, data in pins.items() if data.get("clock_gate_enable_pin") == "true"][0]
                tests = [pin for pin, data in pins.items() if data.get("clock_gate_test_pin") == "true"]
                entry["test"] = tests[0] if tests else None
                entry["clock"] = [pin for pin, data in pins.items() if data.get("clock_gate_clock_pin") == "true"][0]
            elif "ff" in kinds:
                entry["kind"] = "flop"
            elif "latch" in kinds:
                entry["kind"] = "latch"
            elif clocks:
                entry["kind"] = "macro"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = pins[outputs[0]].get("function", "").replace(" ", "").replace(f"({inputs[0]})", inputs[0])
                if function == inputs[0]:
                    entry["kind"] = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"(!{inputs[0]})"):
                    entry["kind"] = "inverter"
                else:
                    entry["kind"] = "logic"
                entry["input"] = inputs[0]
            else:
                entry["kind"] = "logic"
            cells[name] = entry
    if not cells:
        raise Failure("no cells in the Liberty files")
    return cells


# Netlist

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|"
                   r"([A-Za-z_][\w$]*)|(\d+)|([()\[\]{}.,;:=#]))", re.S)


def netlist_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: cannot read {text[position:position + 40].strip()!r}")
            break
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            tokens.append(("name", match.group(2)))
        elif match.group(3):
            tokens.append(("constant", match.group(3)))
        elif match.group(4):
            tokens.append(("name", match.group(4)))
        elif match.group(5):
            tokens.append(("number", match.group(5)))
        else:
            tokens.append(("symbol", match.group(6)))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    """Modules of a structural netlist: ports, net ranges, instances and assignments."""
    tokens = netlist_tokens(path)
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "the end"
            raise Failure(f"{path}: expected {value!r}, found {found!r}")
        index += 1

    def take():
        nonlocal index
        if index >= len(tokens):
            raise Failure(f"{path}: the netlist ends early")
        index += 1
        return tokens[index - 1]

    def expression():
        # one net, a part of a bus, a constant or a concatenation
        kind, value = take()
        if kind == "constant":
            return [("constant", value)]
        if value == "{":
            parts = []
            while True:
                parts.extend(expression())
                kind, value = take()
                if value == "}":
                    return parts
                if value != ",":
                    raise Failure(f"{path}: unexpected {value!r} in a concatenation")
        if kind != "name":
            raise Failure(f"{path}: unexpected {value!r} in an expression")
        if index < len(tokens) and tokens[index][1] == "[":
            take()
            high = int(take()[1])
            low = high
            if tokens[index][1] == ":":
                take()
                low = int(take()[1])
            expect("]")
            return [("select", value, high, low)]
        return [("net", value)]

    while index < len(tokens):
        kind, value = take()
        if value != "module":
            raise Failure(f"{path}: expected a module, found {value!r}")
        module = Module(take()[1])
        modules[module.name] = module
        expect("(")
        while tokens[index][1] != ")":
            take()
        take()
        expect(";")
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                bounds = None
                if tokens[index][1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    bounds = (high, low)
                while True:
                    name = take()[1]
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.ports[name] = value
                    kind, separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise Failure(f"{path}: unexpected {separator!r} in a declaration of {module.name}")
                continue
            if value == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
                continue
            if kind != "name":
                raise Failure(f"{path}: unexpected {value!r} in module {module.name}")
            cell = value
            if tokens[index][1] == "#":
                take()
                expect("(")
                depth = 1
                while depth:
                    symbol = take()[1]
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            name = take()[1]
            expect("(")
            pins = {}
            while tokens[index][1] != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                pins[pin] = expression() if tokens[index][1] != ")" else []
                expect(")")
                if tokens[index][1] == ",":
                    take()
            take()
            expect(";")
            module.instances.append((cell, name, pins))
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


def net_name(name):
    return name[1:] if name.startswith("\\") else name


def bits(module, parts):
    """Single-bit net names of an expression, most significant first."""
    result = []
    for part in parts:
        if part[0] == "constant":
            result.extend(constant_bits(part[1]))
        elif part[0] == "select":
            _, name, high, low = part
            step = -1 if high >= low else 1
            result.extend(f"{net_name(name)}[{bit}]" for bit in range(high, low + step, step))
        elif part[1] in module.ranges:
            high, low = module.ranges[part[1]]
            step = -1 if high >= low else 1
            result.extend(f"{net_name(part[1])}[{bit}]" for bit in range(high, low + step, step))
        else:
            result.append(net_name(part[1]))
    return result


# Clock tracing

class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.flops = []
        self.spares = []
        self.gates = []
        self.inputs = set()
        for port, direction in module.ports.items():
            if direction == "input":
                self.inputs.update(bits(module, [("net", port)]))
        for left, right in module.assigns:
            left_bits = bits(module, left)
            right_bits = bits(module, right)
            if len(left_bits) != len(right_bits):
                raise Failure(f"{module.name}: an assignment to {left_bits[0]} joins nets of different widths")
            for target, source in zip(left_bits, right_bits):
                self.driver[target] = ("assign", source)
        for cell, name, pins in module.instances:
            if cell in blocks:
                continue
            if cell not in cells:
                raise Failure(f"{module.name}: instance {net_name(name)} is of cell {cell}, which no Liberty "
                              "file or block name gives")
            data = cells[cell]
            connection = {}
            for pin, parts in pins.items():
                pin_bits = bits(module, parts)
                if len(pin_bits) == 1:
                    connection[pin] = pin_bits[0]
            for pin in data["outputs"]:
                if pin in connection:
                    self.driver[connection[pin]] = ("cell", net_name(name), cell, connection)
            entry = (net_name(name), cell, connection)

            # A spare flop holds its clock pin low, so it is no register of
            # any clock and is only counted
            if data["kind"] in ("flop", "latch") and net_name(name).startswith("spare_"):
                self.spares.append(entry)
            elif data["kind"] in ("flop", "latch"):
                if data["clock"] not in connection:
                    raise Failure(f"{module.name}: register {net_name(name)} has no clock connection")
                self.flops.append(entry)
            elif data["kind"] == "gate":
                self.gates.append(entry)
        self.memo = {}

    def trace(self, net):
        """Root port of a clock net, and the clock gate it passes, if any."""
        path = []
        gate = None
        below = 0
        while True:
            if net in self.memo:
                root, upper = self.memo[net]
                break
            path.append(net)
            if net in self.inputs:
                root, upper = net, None
                break
            source = self.driver.get(net)
            if source is None:
                raise Failure(f"{self.module.name}: clock net {net} has no driver")
            if source[0] == "assign":
                if source[1].startswith("'"):
                    raise Failure(f"{self.module.name}: clock net {net} is tied to a constant")
                net = source[1]
                continue
            _, name, cell, connection = source
            data = self.cells[cell]
            if data["kind"] in ("buffer", "inverter"):
                net = connection[data["input"]]
            elif data["kind"] == "gate":
                if gate is not None:
                    raise Failure(f"{self.module.name}: clock gate {name} drives clock gate {gate}")
                gate = name
                below = len(path)
                net = connection[data["clock"]]
            else:
                raise Failure(f"{self.module.name}: clock net {net} is driven by {name} ({cell}), "
                              "which is neither a buffer, an inverter nor a clock gate")
        if gate is not None and upper is not None:
            raise Failure(f"{self.module.name}: clock gate {upper} drives clock gate {gate}")

        # remember every net on the way, with the gate above it
        for position, step in enumerate(path):
            self.memo[step] = (root, gate if position < below else upper)
        return root, gate or upper


def bank_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def analyse(design, clocks):
    gates = {}
    for name, cell, connection in design.gates:
        data = design.cells[cell]
        root, above = design.trace(connection[data["clock"]])
        if above is not None:
            raise Failure(f"clock gate {name} is clocked through clock gate {above}")
        if root not in clocks:
            raise Failure(f"clock gate {name} is clocked from {root}, which is not one of the clocks {' '.join(clocks)}")
        gates[name] = {"root": root, "enable": connection.get(data["enable"]),
                       "test": connection.get(data["test"], "-"),
                       "flops": 0, "latches": 0, "banks": collections.Counter()}
        if gates[name]["enable"] is None:
            raise Failure(f"clock gate {name} has no enable connection")
    flops = []
    for name, cell, connection in design.flops:
        data = design.cells[cell]
        root, gate = design.trace(connection[data["clock"]])
        if root not in clocks:
            raise Failure(f"register {name} is clocked from {root}, which is not one of the clocks {' '.join(clocks)}")
        flops.append({"name": name, "kind": data["kind"], "root": root, "gate": gate, "bank": bank_name(name),
                      "output": connection.get("Q")})
        if gate is not None:
            key = "flops" if data["kind"] == "flop" else "latches"
            gates[gate][key] += 1
            if data["kind"] == "flop":
                gates[gate]["banks"][bank_name(name)] += 1
    return gates, flops


# Activity

def bench_window(log):
    found = {}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in ("workload_from_ns", "workload_to_ns"):
                found[words[1]] = float(words[2])
    if len(found) != 2:
        raise Failure(f"{log}: no FIGURE workload_from_ns and workload_to_ns lines")
    return found["workload_from_ns"], found["workload_to_ns"]


def read_dump_header(handle, path, scope):
    """Signals declared directly under a scope, and the time unit in ns."""
    wanted = scope.split("/")
    declared = {}
    widths = {}
    stack = []
    timescale = None
    header = []
    for line in handle:
        header.append(line)
        if "$enddefinitions" in line:
            break
    words = " ".join(header).split()
    position = 0
    while position < len(words):
        word = words[position]
        if word == "$timescale":
            end = words.index("$end", position)
            timescale = "".join(words[position + 1:end])
            position = end
        elif word == "$scope":
            stack.append(words[position + 2])
            position += 3
            continue
        elif word == "$upscope":
            stack.pop()
        elif word == "$var":
            width, code, name = int(words[position + 2]), words[position + 3], words[position + 4]
            end = words.index("$end", position)
            select = "".join(words[position + 5:end])
            widths[code] = width
            if stack == wanted:
                declared[name.lstrip("\\")] = (code, width, select)
            position = end
        position += 1
    if not declared:
        raise Failure(f"{path}: no signals under the scope {scope}")
    match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", timescale or "")
    if match is None:
        raise Failure(f"{path}: cannot read the timescale {timescale!r}")
    unit = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return declared, widths, unit


def locate(declared, net):
    """Dump code and bit offset of a netlist net."""
    if net in declared and declared[net][1] == 1:
        return declared[net][0], 0
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and match.group(1) in declared:
        code, width, select = declared[match.group(1)]
        bounds = re.fullmatch(r"\[(\d+):(\d+)\]", select)
        if bounds:
            high, low = int(bounds.group(1)), int(bounds.group(2))
            bit = int(match.group(2))
            offset = high - bit if high >= low else bit - high
            if 0 <= offset < width:
                return code, offset
    return None


def read_activity(path, scope, clocks, enables, banks, start, stop):
    """Rising edges of each clock in the window, the edges at which each
    enable was 1, and the edges after which each bank changed."""
    with open(path) as handle:
        declared, widths, unit = read_dump_header(handle, path, scope)
        listeners = collections.defaultdict(list)
        value = {}

        def listen(key, net):
            if net.startswith("'"):
                value[key] = net[1]
                return
            place = locate(declared, net)
            if place is None:
                raise Failure(f"{path}: net {net} is not dumped under {scope}")
            listeners[place[0]].append((key, place[1]))
            value[key] = "x"

        for clock in clocks:
            listen(("clock", clock), clock)
        for net in enables:
            listen(("enable", net), net)
        for bank, outputs in banks.items():
            for output in outputs:
                listen(("bank", bank, output), output)

        edges = collections.Counter()
        high = collections.Counter()
        changes = collections.Counter()
        pending = []
        now = 0.0

        def settle():
            # An edge samples the values from before its own time step
            if start <= now <= stop:
                for key, new in pending:
                    if key[0] == "clock" and value[key] == "0" and new == "1":
                        edges[key[1]] += 1
                        for net in enables:
                            if value[("enable", net)] == "1":
                                high[(key[1], net)] += 1
                changed = {key[1] for key, new in pending if key[0] == "bank" and value[key] != new}
                for bank in changed:
                    changes[bank] += 1
            for key, new in pending:
                value[key] = new
            pending.clear()

        for line in handle:
            head = line[:1]
            if head == "#":
                settle()
                now = int(line[1:]) * unit
                if now > stop:
                    break
            elif head in ("0", "1", "x", "z", "X", "Z"):
                for key, offset in listeners.get(line[1:].strip(), ()):
                    pending.append((key, head.lower()))
            elif head in ("b", "B"):
                digits, code = line[1:].split()
                if code in listeners:
                    width = widths[code]
                    digits = digits.lower().rjust(width, digits[0].lower() if digits[0] in "xXzZ" else "0")
                    for key, offset in listeners[code]:
                        pending.append((key, digits[offset]))
        settle()
    return edges, high, changes


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports of the level")
    parser.add_argument("--blocks", nargs="*", default=[], help="cells of hardened levels below")
    parser.add_argument("--vcd", help="dump of the bench's workload run on the netlist")
    parser.add_argument("--scope", help="scope of the level in the dump, parts separated by /")
    parser.add_argument("--log", help="bench log with the workload window")
    parser.add_argument("--no-gates-in", nargs="*", default=[], metavar="CLOCK",
                        help="fail on a clock gate that drives a register of these clocks")
    parser.add_argument("--banks", help="write the registers by bank to this file")
    parser.add_argument("--out", help="write the report to this file too")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        print(f"clock gating: reading {len(args.liberty)} Liberty files", flush=True)
        cells = read_cells(args.liberty)
        print(f"clock gating: reading {args.netlist}", flush=True)
        modules = read_netlist(args.netlist)
        if args.module not in modules:
            raise Failure(f"{args.netlist}: no module {args.module}")
        blocks = set(args.blocks) | (set(modules) - {args.module})
        design = Design(modules[args.module], cells, blocks)
        for clock in args.clocks:
            if clock not in design.inputs:
                raise Failure(f"{args.module}: no input port {clock}")
        gates, flops = analyse(design, args.clocks)
        if not flops:
            raise Failure(f"{args.module}: no registers")

        activity = None
        if args.vcd:
            if not args.scope or not args.log:
                raise Failure("--vcd needs --scope and --log")
            start, stop = bench_window(args.log)
            print(f"clock gating: reading {args.vcd}, window {start:.0f} to {stop:.0f} ns", flush=True)
            enables = sorted({gate["enable"] for gate in gates.values()})
            banks = collections.defaultdict(list)
            for flop in flops:
                if flop["kind"] == "flop" and flop["output"] is not None:
                    banks[flop["bank"]].append(flop["output"])
            used = sorted({gate["root"] for gate in gates.values()} | {flop["root"] for flop in flops})
            activity = read_activity(args.vcd, args.scope, used, enables, banks if args.banks else {}, start, stop)
            for clock in used:
                if activity[0][clock] == 0 and any(flop["root"] == clock and flop["gate"] for flop in flops):
                    raise Failure(f"{args.vcd}: no rising edge of {clock} in the window")

        # registers and their gates by clock
        say(f"clock gating: {args.module}, netlist {args.netlist}")
        if activity:
            say(f"clock gating: workload window {start:.0f} to {stop:.0f} ns, "
                + ", ".join(f"{clock} {activity[0][clock]} rising edges" for clock in sorted(activity[0])))
        say()
        say(f"{'clock':8} {'flops':>7} {'gated':>7} {'share':>7} {'gates':>6} {'latches':>8}")
        totals = [0, 0, 0, 0]
        for clock in args.clocks:
            domain = [flop for flop in flops if flop["root"] == clock and flop["kind"] == "flop"]
            gated = [flop for flop in domain if flop["gate"]]
            count = sum(1 for gate in gates.values() if gate["root"] == clock)
            latches = sum(1 for flop in flops if flop["root"] == clock and flop["kind"] == "latch")
            share = len(gated) / len(domain) if domain else 0.0
            say(f"{clock:8} {len(domain):7d} {len(gated):7d} {share:7.1%} {count:6d} {latches:8d}")
            for position, value in enumerate((len(domain), len(gated), count, latches)):
                totals[position] += value
        share = totals[1] / totals[0] if totals[0] else 0.0
        say(f"{'all':8} {totals[0]:7d} {totals[1]:7d} {share:7.1%} {totals[2]:6d} {totals[3]:8d}")
        say(f"clock gating: {len(design.spares)} spare flops with their clock held low, in no clock's count")
        say()

        # each gate
        header = f"{'gate':58} {'clock':6} {'flops':>6} {'enable':>8}  enable net, test enable net"
        say(header)
        weighted = 0.0
        for name in sorted(gates):
            gate = gates[name]
            enable = ""
            if activity:
                edges = activity[0][gate["root"]]
                if edges:
                    fraction = activity[1][(gate["root"], gate["enable"])] / edges
                    weighted += fraction * gate["flops"]
                    enable = f"{fraction:8.2%}"
            say(f"{name:58} {gate['root']:6} {gate['flops']:6d} {enable:>8}  {gate['enable']}, {gate['test']}")
        empty = [name for name, gate in gates.items() if gate["flops"] == 0 and gate["latches"] == 0]
        if activity and totals[0]:
            timed = [flop for flop in flops if flop["kind"] == "flop" and activity[0][flop["root"]]]
            ungated = sum(1 for flop in timed if not flop["gate"])
            clocked = (ungated + weighted) / len(timed) if timed else 0.0
            say()
            say(f"clock gating: flops behind a gate {share:.1%} ({totals[1]} of {totals[0]}), "
                f"clock edges reaching flops {clocked:.1%} of the ungated count")
        else:
            say()
            say(f"clock gating: flops behind a gate {share:.1%} ({totals[1]} of {totals[0]})")

        # registers by bank
        if args.banks:
            banks = collections.OrderedDict()
            for flop in flops:
                if flop["kind"] != "flop":
                    continue
                entry = banks.setdefault(flop["bank"], {"root": flop["root"], "gates": set(), "width": 0, "outputs": []})
                entry["width"] += 1
                entry["gates"].add(flop["gate"] or "-")
                entry["outputs"].append(flop["output"])
            with open(args.banks, "w") as handle:
                handle.write(f"# registers of {args.module} by bank: clock, width, gate, "
                             "share of edges after which a bit changed\n")
                for name in sorted(banks):
                    entry = banks[name]
                    changed = ""
                    if activity and activity[0][entry["root"]]:
                        changed = f"{activity[2][name] / activity[0][entry['root']]:.3f}"
                    handle.write(f"{name} {entry['root']} {entry['width']} {','.join(sorted(entry['gates']))} {changed}\n")
            print(f"clock gating: wrote {args.banks}", flush=True)

        # gates that no clock gate may have
        failures = []
        for name in empty:
            failures.append(f"clock gate {name} drives no register")
        for clock in args.no_gates_in:
            if clock not in args.clocks:
                raise Failure(f"--no-gates-in names {clock}, which is not one of the clocks")
            domain = [flop for flop in flops if flop["root"] == clock]
            for flop in domain:
                if flop["gate"]:
                    failures.append(f"clock gate {flop['gate']} drives {flop['name']} of the {clock} domain")
            if not any(flop["gate"] for flop in domain):
                say(f"clock gating: {clock}: {len(domain)} registers, none behind a clock gate")
        for failure in failures:
            say(f"clock gating: {failure}")
        if args.out:
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        if failures:
            print(f"CLOCK GATING FAIL: {len(failures)} faults")
            return 1
        print("CLOCK GATING PASS")
        return 0
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock gating: {error}")
        print("CLOCK GATING FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
