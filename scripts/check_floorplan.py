#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import csv
import os
import re
import sys

# Floorplan of the plan (section Floorplan), in um: the specification fixes
# the ratio, the channels and the keep-out, and the plan the rest
WEST_MARGIN = 150.0
FIRST_ROW = 440.0
CHANNEL = 40.0
SOUTH_STRIP = 400.0
KEEPOUT = 300.0
ASPECT = 1.3
OUTPUT_BAND = 180.0
MEMORY_GAP = 10.0
PARTITION_SOUTH_PINS_REACH = 300.0
UTILIZATION_GOAL = 52.0
UTILIZATION_TOLERANCE = 0.5

# Scan targets
CHAINS = {"grouper": 32, "canceller": 8}
BALANCE = 0.02
HOP_LIMIT = 150.0

# Layers
SIGNAL_LAYERS = {
    "grouper": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
    "canceller": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
}
SUPPLY_LAYERS = {
    "grouper": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
    "canceller": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
}
MAX_LAYER = {"grouper": "TopMetal1", "canceller": "Metal5"}

# Tie cells: the fanout limit of the library
TIE_FANOUT = 8
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")

MEMORY_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PARTITION_MEMORIES = ["u_mem_power", "u_mem_corr_re", "u_mem_corr_im", "u_mem_weight"]
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq_\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$|^sg13g2_dlygate\w+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")

TOP_SOUTH_PORTS = re.compile(
    r"^(rst_n|prst_n|trst_n|pclk|tck|test_mode|scan_en|jtag_\w+|ctl_[a-z]+(\[\d+\])?|scan_in\[\d+\]|scan_out\[\d+\])$")
PARTITION_SOUTH_PORTS = re.compile(
    r"^(rst_n|cfg_\w+(\[\d+\])?|stat_frame_err|bist_\w+(\[\d+\])?|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


def unescape(name):
    return name.replace("\\", "")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}        # pin -> list of (layer, x0, y0, x1, y1)
        self.directions = {}
        self.uses = {}
        self.obstruction_layers = set()


def read_lef(paths):
    """Macros and the technology's layers of the given LEF files."""
    macros = {}
    layers = []
    for path in paths:
        print(f"check_floorplan: reading {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        layer = None
        in_obs = False
        index = 0
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            key = words[0]
            if key in ("PROPERTYDEFINITIONS", "UNITS", "SITE", "VIA", "VIARULE", "SPACING", "NONDEFAULTRULE") and macro is None:
                end = ["END", words[1] if key in ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE") else key]
                while index < len(lines) and lines[index].split()[:2] != end:
                    index += 1
                index += 1
                continue
            if key == "LAYER" and macro is None and len(words) >= 2 and words[1] != ";":
                name = words[1]
                kind = ""
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    if inner[:1] == ["END"] and inner[1:2] == [name]:
                        break
                layers.append((name, kind))
            elif key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and not in_obs:
                macro.cls = words[1]
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = []
            elif key == "DIRECTION" and pin is not None:
                macro.directions[pin] = words[1]
            elif key == "USE" and pin is not None:
                macro.uses[pin] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
                if in_obs:
                    macro.obstruction_layers.add(layer)
            elif key == "RECT" and pin is not None and not in_obs:
                values = [float(word) for word in words[1:5] if word != "MASK"]
                macro.pins[pin].append((layer,) + tuple(values[:4]))
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
                pin = None
                in_obs = False
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return macros, layers


# DEF

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.halo = None


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000.0
        self.die = None
        self.rows = []            # (x0, y0, x1, y1)
        self.components = {}
        self.pins = {}            # name -> dict(net, direction, use, special, shapes [(layer, x0, y0, x1, y1)])
        self.blockages = []       # (layer or PLACEMENT, x0, y0, x1, y1)
        self.placement_blockages = []   # (soft, component or None, (x0, y0, x1, y1))
        self.special = {}         # net -> dict(use, shapes [(layer, x0, y0, x1, y1)])
        self.nets = {}            # net -> dict(connections [(inst, pin)], layers set, points [(layer, x, y)])
        self.vias = {}            # via -> list of (layer, x0, y0, x1, y1)
        self.regions = {}
        self.region_types = {}
        self.groups = {}          # instance -> fence


def numbers(tokens):
    return [float(token) for token in tokens]


def read_def(path, macros):
    print(f"check_floorplan: reading {path}")
    design = Design()
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "DESIGN":
            design.name = words[1]
        elif key == "UNITS":
            design.dbu = float(words[3])
        elif key == "DIEAREA":
            values = numbers(re.findall(r"-?\d+", line))
            design.die = tuple(value / design.dbu for value in values[:4])
        elif key == "ROW":
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step = float(words[11])
            site = 0.48 * design.dbu if step == 0 else step
            height = 3.78 * design.dbu
            design.rows.append((x / design.dbu, y / design.dbu, (x + count_x * site) / design.dbu,
                                (y + count_y * height) / design.dbu))
        elif key in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS"):
            index = read_section(key, lines, index, design)
    return design


def read_section(key, lines, index, design):
    buffer = []
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("END " + key):
            break
        buffer.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(buffer)
        buffer = []
        if not text.startswith("- "):
            continue
        parse_statement(key, text, design)
    return index


def parse_statement(key, text, design):
    dbu = design.dbu
    tokens = text.split()
    if key == "VIAS":
        name = tokens[1]
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            layer = match.group(1)
            values = [float(value) / dbu for value in match.groups()[1:]]
            shapes.append((layer,) + tuple(values))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y = float(rule.group(1)), float(rule.group(2))
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            space_x, space_y = float(rule.group(6)), float(rule.group(7))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom = (width / 2 + float(rule.group(8)), height / 2 + float(rule.group(9)))
            top = (width / 2 + float(rule.group(10)), height / 2 + float(rule.group(11)))
            shapes.append((rule.group(3), -bottom[0] / dbu, -bottom[1] / dbu, bottom[0] / dbu, bottom[1] / dbu))
            shapes.append((rule.group(4), -width / 2 / dbu, -height / 2 / dbu, width / 2 / dbu, height / 2 / dbu))
            shapes.append((rule.group(5), -top[0] / dbu, -top[1] / dbu, top[0] / dbu, top[1] / dbu))
        design.vias[name] = shapes
    elif key == "COMPONENTS":
        name = unescape(tokens[1])
        master = tokens[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if placed:
            design.components[name] = Component(name, master, placed.group(1), float(placed.group(2)) / dbu,
                                                float(placed.group(3)) / dbu, placed.group(4))
        else:
            design.components[name] = Component(name, master, "UNPLACED", None, None, None)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
        if halo:
            design.components[name].halo = tuple(float(value) / dbu for value in halo.groups())
    elif key == "PINS":
        name = unescape(tokens[1])
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": "+ SPECIAL" in text, "shapes": []}
        net = re.search(r"\+ NET (\S+)", text)
        pin["net"] = unescape(net.group(1)) if net else name
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        pin["direction"] = direction.group(1) if direction else None
        use = re.search(r"\+ USE (\S+)", text)
        if use:
            pin["use"] = use.group(1)
        # Each port is a LAYER box followed by its placement
        for match in re.finditer(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                 r"(?:.*?)\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
            layer = match.group(1)
            x0, y0, x1, y1, px, py = (float(value) / dbu for value in match.groups()[1:7])
            orient = match.group(8)
            if orient in ("N", "S", "FN", "FS"):
                box = (px + x0, py + y0, px + x1, py + y1) if orient in ("N", "FN") else (px - x1, py - y1, px - x0, py - y0)
            else:
                box = (px - y1, py + x0, px - y0, py + x1) if orient == "W" else (px + y0, py - x1, px + y1, py - x0)
            pin["shapes"].append((layer,) + tuple(min(a, b) for a, b in zip(box[:2], box[2:]))
                                 + tuple(max(a, b) for a, b in zip(box[:2], box[2:])))
        design.pins[name] = pin
    elif key == "BLOCKAGES":
        layer = re.search(r"- LAYER (\S+)", text)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in text else "OTHER")
        owner = re.search(r"\+ COMPONENT (\S+)", text)
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            box = tuple(float(value) / dbu for value in match.groups())
            design.blockages.append((kind,) + box)
            if kind == "PLACEMENT":
                design.placement_blockages.append(("+ SOFT" in text, unescape(owner.group(1)) if owner else None, box))
    elif key == "GROUPS":
        for member in text.split("+")[0].split()[2:]:
            design.groups[unescape(member)] = unescape(tokens[1])
    elif key == "REGIONS":
        boxes = [tuple(float(v) / dbu for v in match.groups())
                 for match in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        design.regions[unescape(tokens[1])] = boxes
        kind = re.search(r"\+ TYPE (\S+)", text)
        design.region_types[unescape(tokens[1])] = kind.group(1) if kind else ""
    elif key == "SPECIALNETS":
        name = unescape(tokens[1])
        use = re.search(r"\+ USE (\S+)", text)
        net = {"use": use.group(1) if use else "SIGNAL", "shapes": []}
        for segment in re.split(r"\+ ROUTED | NEW |\+ FIXED |\+ COVER ", text)[1:]:
            words = segment.split()
            if len(words) < 2:
                continue
            layer = words[0]
            width = float(words[1]) / dbu if re.match(r"^\d+$", words[1]) else 0.0
            points = []
            last = [None, None]
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                x = last[0] if match.group(1) == "*" else float(match.group(1)) / dbu
                y = last[1] if match.group(2) == "*" else float(match.group(2)) / dbu
                last = [x, y]
                points.append((x, y))
            tail = segment.split(")")[-1].split()
            via = tail[0] if tail and tail[0] in design.vias else None
            for first, second in zip(points, points[1:]):
                half = width / 2
                x0, x1 = sorted((first[0], second[0]))
                y0, y1 = sorted((first[1], second[1]))
                if y0 == y1:
                    net["shapes"].append((layer, x0, y0 - half, x1, y1 + half))
                else:
                    net["shapes"].append((layer, x0 - half, y0, x1 + half, y1))
            if via and points:
                x, y = points[-1]
                for via_layer, vx0, vy0, vx1, vy1 in design.vias[via]:
                    net["shapes"].append((via_layer, x + vx0, y + vy0, x + vx1, y + vy1))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", segment)
            if rect:
                net["shapes"].append((layer,) + tuple(float(v) / dbu for v in rect.groups()))
        design.special[name] = net
    elif key == "NETS":
        name = unescape(tokens[1])
        head = text.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        net = {"connections": connections, "layers": set(), "points": []}
        routed = text.split("+ ROUTED", 1)
        if len(routed) > 1:
            for segment in re.split(r" NEW ", routed[1]):
                words = segment.split()
                if not words:
                    continue
                layer = words[0]
                net["layers"].add(layer)
                last = [None, None]
                for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                    x = last[0] if match.group(1) == "*" else float(match.group(1)) / dbu
                    y = last[1] if match.group(2) == "*" else float(match.group(2)) / dbu
                    last = [x, y]
                    net["points"].append((layer, x, y))
        design.nets[name] = net


# Geometry

def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def footprint(component, macros):
    macro = macros.get(component.master)
    if macro is None or component.x is None:
        return None
    width, height = macro.width, macro.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_point(pin):
    if not pin["shapes"]:
        return None
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    return ((x0 + x1) / 2, (y0 + y1) / 2, layer)


def edge_of(point, die, tolerance=1.0):
    x, y = point[0], point[1]
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def on_grid(value, step, tolerance=0.001):
    return abs(value / step - round(value / step)) * step <= tolerance


# Checks

class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.results = []

    def result(self, check, ok, lines):
        key = f"check_floorplan/{self.level}/{check}"
        if ok:
            verdict = "PASS"
        elif key in self.pending:
            verdict = f"FAIL (pending: {self.pending[key]})"
        else:
            verdict = "FAIL"
        print(f"check_floorplan: {key} {verdict}")
        for line in lines:
            print(f"    {line}")
        self.results.append((key, ok, key in self.pending))

    def failed(self):
        return [key for key, ok, pending in self.results if not ok and not pending]


def cell_area(design, macros):
    cells = 0
    area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            unknown.add(component.master)
            continue
        if FILL.match(component.master):
            continue
        if macro.cls == "BLOCK":
            macro_area += macro.width * macro.height
        else:
            cells += 1
            area += macro.width * macro.height
    return cells, area, macro_area, unknown


def core_box(design, settings):
    if "CORE_AREA" in settings:
        values = [float(value) for value in settings["CORE_AREA"].split()]
        return tuple(values[:4])
    if not design.rows:
        return None
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def check_utilization(report, design, macros, settings, partitions):
    lines = []
    ok = True
    core = core_box(design, settings)
    if core is None:
        report.result("utilization", False, ["no core area: neither CORE_AREA nor rows"])
        return
    cells, area, macro_area, unknown = cell_area(design, macros)
    if unknown:
        ok = False
        lines.append(f"masters without a LEF view: {' '.join(sorted(unknown)[:8])}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines.append(f"{design.name}: {cells} cells, {area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
                 f"over a core of {core_area:.0f} um2: {100 * (area + macro_area) / core_area:.1f}%")
    if report.level == "grouper":
        own = core_area - macro_area
        lines.append(f"{design.name}: its own cells over the core outside the macros: {100 * area / own:.1f}%")
    else:
        lines.append(f"goal after routing: {UTILIZATION_GOAL:.0f}% (cells and macros over the core)")
    for name, figure in partitions:
        lines.append(f"{name}: {figure:.1f}% (goal after routing {UTILIZATION_GOAL:.0f}%)")
    report.result("utilization", ok, lines)


def check_die(report, design):
    lines = []
    ok = True
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    if not (on_grid(width, 0.48) and on_grid(height, 3.78)):
        ok = False
        lines.append("die is not a whole number of sites (0.48 um) by rows (3.78 um)")
    if report.level == "grouper" and abs(width / height - ASPECT) > 0.01:
        ok = False
        lines.append(f"ratio is not {ASPECT}:1")
    report.result("die", ok, lines)


def partition_instances(design, macros):
    found = {}
    for component in design.components.values():
        match = re.match(r"^u_if(\d+)$", component.name)
        macro = macros.get(component.master)
        if match and macro is not None and macro.cls == "BLOCK":
            found[int(match.group(1))] = component
    return [found[index] for index in sorted(found)]


def memory_instances(design):
    return [component for component in design.components.values() if component.master == MEMORY_MASTER]


def check_macros_top(report, design, macros):
    lines = []
    ok = True
    partitions = partition_instances(design, macros)
    if len(partitions) != 4:
        report.result("macros", False, [f"found {len(partitions)} partitions u_if0 to u_if3, expected 4"])
        return
    previous_top = None
    for index, component in enumerate(partitions):
        box = footprint(component, macros)
        lines.append(f"u_if{index}: ({box[0]:.2f}, {box[1]:.2f}) {component.orient} {component.status}")
        if component.orient != "N":
            ok = False
            lines.append(f"u_if{index} is {component.orient}, not R0")
        if abs(box[0] - WEST_MARGIN) > 0.48:
            ok = False
            lines.append(f"u_if{index} starts at x {box[0]:.2f}, not at the west margin's {WEST_MARGIN:.0f}")
        if previous_top is None:
            if abs(box[1] - FIRST_ROW) > 3.78:
                ok = False
                lines.append(f"u_if0 starts at y {box[1]:.2f}, not in the first row at {FIRST_ROW:.0f}")
        else:
            channel = box[1] - previous_top
            lines.append(f"channel below u_if{index}: {channel:.2f} um")
            if channel < 0 or channel > CHANNEL + 0.001:
                ok = False
                lines.append(f"channel of {channel:.2f} um is over {CHANNEL:.0f} um or negative")
        if component.status not in ("FIXED", "COVER"):
            lines.append(f"u_if{index} is {component.status}")
        previous_top = box[3]
    memories = memory_instances(design)
    residuals = sorted((component for component in memories if re.match(r"^u_mem_resid\d", component.name)),
                       key=lambda component: component.name)
    if len(residuals) != 4 or len(memories) != 4:
        ok = False
        lines.append(f"found {len(residuals)} residual memories of {len(memories)} memories, expected 4 of 4")
    for component in residuals:
        box = footprint(component, macros)
        lines.append(f"{component.name}: ({box[0]:.2f}, {box[1]:.2f}) {component.orient}, top at {box[3]:.2f}")
        if component.orient != "N":
            ok = False
            lines.append(f"{component.name} is {component.orient}, not R0 with its pins facing south")
        if box[3] > SOUTH_STRIP or box[3] < SOUTH_STRIP - 3.78:
            ok = False
            lines.append(f"{component.name} top at {box[3]:.2f} is not at the top of the south strip ({SOUTH_STRIP:.0f})")
    others = [component.name for component in design.components.values()
              if macros.get(component.master) is not None and macros[component.master].cls == "BLOCK"
              and component not in partitions and component not in memories]
    if others:
        ok = False
        lines.append(f"macros with no place in the floorplan: {' '.join(others[:8])}")
    report.result("macros", ok, lines)


def check_macros_partition(report, design, macros, settings):
    lines = []
    ok = True
    core = core_box(design, settings)
    memories = sorted(memory_instances(design), key=lambda component: component.x if component.x is not None else 0)
    if len(memories) != 4:
        report.result("macros", False, [f"found {len(memories)} memories, expected 4"])
        return
    tops = set()
    for position, component in enumerate(memories):
        box = footprint(component, macros)
        expected = PARTITION_MEMORIES[position]
        lines.append(f"{component.name}: ({box[0]:.2f}, {box[1]:.2f}) {component.orient}, top at {box[3]:.2f}")
        if not component.name.startswith(expected):
            ok = False
            lines.append(f"place {position + 1} from the west holds {component.name}, expected {expected}")
        if component.orient != "N":
            ok = False
            lines.append(f"{component.name} is {component.orient}, not R0 with its pins facing south")
        if core is not None and (box[3] > core[3] + 0.001 or box[3] < core[3] - 3.78):
            ok = False
            lines.append(f"{component.name} top at {box[3]:.2f} is not along the core's north edge at {core[3]:.2f}")
        tops.add(round(box[3], 3))
        if position > 0:
            gap = box[0] - footprint(memories[position - 1], macros)[2]
            if abs(gap - MEMORY_GAP) > 0.5:
                ok = False
                lines.append(f"gap of {gap:.2f} um west of {component.name}, expected {MEMORY_GAP:.0f}")
    if len(tops) != 1:
        ok = False
        lines.append("memories are not in one row")
    report.result("macros", ok, lines)


def check_pins_top(report, design, macros):
    lines = []
    ok = True
    die = design.die
    partitions = partition_instances(design, macros)
    spans = [footprint(component, macros) for component in partitions]
    keepout_bottom = die[3] - KEEPOUT
    counts = {}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        point = pin_point(pin)
        if point is None:
            ok = False
            lines.append(f"{name} is not placed")
            continue
        edge = edge_of(point, die)
        rule = None
        bus = re.match(r"^(bin_main_re|bin_main_im|bin_ref_re|bin_ref_im|bin_valid|bin_first|"
                       r"clean_re|clean_im|clean_valid|clean_first)\[(\d+)\]$", name)
        if name == "clk":
            rule = "west"
            if abs(point[1] - (die[1] + die[3]) / 2) > 0.05 * (die[3] - die[1]):
                ok = False
                lines.append(f"clk at y {point[1]:.2f} is not in the middle of the west edge")
        elif bus:
            base, bit = bus.group(1), int(bus.group(2))
            width = 12 if base.startswith("bin_m") or base.startswith("bin_r") else 16 if base in ("clean_re", "clean_im") else 1
            interface = bit // width
            rule = "west" if base.startswith("bin_") else "east"
            if interface < len(spans):
                span = spans[interface]
                if not span[1] <= point[1] <= span[3]:
                    ok = False
                    lines.append(f"{name} at y {point[1]:.2f} is not beside u_if{interface} ({span[1]:.2f} to {span[3]:.2f})")
            if rule == "east" and point[1] >= keepout_bottom:
                ok = False
                lines.append(f"{name} at y {point[1]:.2f} is not below the keep-out")
        elif TOP_SOUTH_PORTS.match(name):
            rule = "south"
        else:
            ok = False
            lines.append(f"{name} has no side in the floorplan")
            continue
        counts[rule] = counts.get(rule, 0) + 1
        if edge != rule:
            ok = False
            lines.append(f"{name} is on the {edge} side, not the {rule}")
    lines.insert(0, "signal pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))
    report.result("pins", ok, lines)


def check_pins_partition(report, design, macros, name="pins", pins=None, die=None, memory_bottom=None):
    """Sides of the partition's pins, from its DEF or from its abstract."""
    lines = []
    ok = True
    if pins is None:
        die = design.die
        pins = {}
        for pin_name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            point = pin_point(pin)
            pins[pin_name] = point
        memories = memory_instances(design)
        if memories:
            memory_bottom = min(footprint(component, macros)[1] for component in memories)
    counts = {}
    for pin_name, point in sorted(pins.items()):
        if point is None:
            ok = False
            lines.append(f"{pin_name} is not placed")
            continue
        edge = edge_of(point, die)
        if pin_name == "clk":
            rule = "west"
            if abs(point[1] - (die[1] + die[3]) / 2) > 0.05 * (die[3] - die[1]):
                ok = False
                lines.append(f"clk at y {point[1]:.2f} is not in the middle of the west edge")
        elif pin_name.startswith("in_"):
            rule = "west"
            if memory_bottom is not None and point[1] > memory_bottom:
                ok = False
                lines.append(f"{pin_name} at y {point[1]:.2f} is above the logic band (memories from {memory_bottom:.2f})")
        elif pin_name.startswith("out_"):
            rule = "east"
            if point[1] - die[1] > OUTPUT_BAND:
                ok = False
                lines.append(f"{pin_name} at y {point[1]:.2f} is above the lowest {OUTPUT_BAND:.0f} um")
        elif PARTITION_SOUTH_PORTS.match(pin_name):
            rule = "south"
            if die[2] - point[0] > PARTITION_SOUTH_PINS_REACH:
                ok = False
                lines.append(f"{pin_name} at x {point[0]:.2f} is not at the east end of the south edge")
        else:
            ok = False
            lines.append(f"{pin_name} has no side in the floorplan")
            continue
        counts[rule] = counts.get(rule, 0) + 1
        if edge != rule:
            ok = False
            lines.append(f"{pin_name} is on the {edge} side, not the {rule}")
    lines.insert(0, "signal pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))
    report.result(name, ok, lines)


def check_abstract_pins(report, macros):
    macro = macros.get("canceller")
    if macro is None:
        report.result("partition_pins", False, ["no LEF view of canceller given"])
        return
    pins = {}
    for pin, shapes in macro.pins.items():
        if macro.uses.get(pin) in ("POWER", "GROUND"):
            continue
        if not shapes:
            pins[pin] = None
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2, layer)
    memory_bottom = macro.height - macros[MEMORY_MASTER].height if MEMORY_MASTER in macros else None
    check_pins_partition(report, None, macros, "partition_pins", pins, (0.0, 0.0, macro.width, macro.height),
                         memory_bottom)


def check_keepout(report, design, macros, layers):
    die = design.die
    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    lines = [f"keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})"]
    ok = True
    inside = [component.name for component in design.components.values()
              if footprint(component, macros) is not None and overlaps(footprint(component, macros), keepout)]
    if inside:
        ok = False
        lines.append(f"{len(inside)} instances in it, such as {' '.join(inside[:5])}")
    rows = [row for row in design.rows if overlaps(row, keepout)]
    if rows:
        ok = False
        lines.append(f"{len(rows)} rows reach into it")
    for name, pin in design.pins.items():
        for shape in pin["shapes"]:
            if overlaps(shape[1:], keepout):
                ok = False
                lines.append(f"pin {name} lies in it")
    for name, net in design.special.items():
        shapes = [shape for shape in net["shapes"] if overlaps(shape[1:], keepout)]
        if shapes:
            ok = False
            lines.append(f"{len(shapes)} shapes of {name} in it, such as {shapes[0][0]} at "
                         f"({shapes[0][1]:.2f}, {shapes[0][2]:.2f})")
    wired = [name for name, net in design.nets.items()
             if any(keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3] for layer, x, y in net["points"])]
    if wired:
        ok = False
        lines.append(f"{len(wired)} nets routed through it, such as {' '.join(wired[:5])}")
    blocked = {kind for kind, *box in design.blockages if covers(box, keepout)}
    missing = [name for name, kind in layers if kind in ("ROUTING", "CUT") and name not in blocked]
    if "PLACEMENT" not in blocked:
        missing.insert(0, "placement")
    if missing:
        ok = False
        lines.append(f"not blocked on: {' '.join(missing)}")
    else:
        lines.append(f"blocked for placement and on all {len([1 for _, kind in layers if kind in ('ROUTING', 'CUT')])} routing and cut layers")
    report.result("keepout", ok, lines)


def check_grid_top(report, design, macros, sources=None):
    lines = []
    ok = True
    die = design.die
    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    middle = (die[1] + die[3]) / 2
    for rail in ("VDD", "VSS"):
        taps = [shape for name, pin in design.pins.items() if pin["net"] == rail for shape in pin["shapes"]]
        north = [shape for shape in taps if (shape[2] + shape[4]) / 2 > middle]
        south = [shape for shape in taps if (shape[2] + shape[4]) / 2 <= middle]
        lines.append(f"{rail}: {len(north)} taps on the north edge, {len(south)} on the south, on "
                     f"{' '.join(sorted({shape[0] for shape in taps})) or 'no layer'}")
        if len(north) != 3 or len(south) != 3:
            ok = False
            lines.append(f"{rail} needs three taps on each of the north and south edges")
        if any(shape[0] != "TopMetal2" for shape in taps):
            ok = False
            lines.append(f"{rail} has taps off TopMetal2")
        if any(overlaps(shape[1:], keepout) for shape in taps):
            ok = False
            lines.append(f"{rail} has a tap in the keep-out")
        # A tap must be reachable from outside: no shape of the other rail on
        # TopMetal2 between it and its edge
        other = "VSS" if rail == "VDD" else "VDD"
        blockers = [shape for shape in design.special.get(other, {"shapes": []})["shapes"] if shape[0] == "TopMetal2"]
        for side, group in (("north", north), ("south", south)):
            for shape in group:
                _, x0, y0, x1, y1 = shape
                lane = (x0, y1, x1, die[3]) if side == "north" else (x0, die[1], x1, y0)
                if lane[3] > lane[1] and any(overlaps(blocker[1:], lane) for blocker in blockers):
                    ok = False
                    lines.append(f"{rail} tap at x {(x0 + x1) / 2:.2f} on the {side} edge lies behind {other} on TopMetal2")
    # Every partition supply column needs a TopMetal2 strap of its rail above it
    missing = 0
    columns = 0
    for component in partition_instances(design, macros):
        macro = macros[component.master]
        for rail in ("VDD", "VSS"):
            straps = [shape for shape in design.special.get(rail, {"shapes": []})["shapes"] if shape[0] == "TopMetal2"]
            for layer, x0, y0, x1, y1 in macro.pins.get(rail, []):
                if layer != "TopMetal1":
                    continue
                columns += 1
                column = (component.x + x0, component.y + y0, component.x + x1, component.y + y1)
                covered = sum(max(0.0, min(strap[4], column[3]) - max(strap[2], column[1]))
                              for strap in straps if strap[1] <= column[0] + 0.005 and strap[3] >= column[2] - 0.005)
                if covered < 0.9 * (column[3] - column[1]):
                    missing += 1
    lines.append(f"{columns - missing} of {columns} partition supply columns under a TopMetal2 strap of their rail")
    if columns == 0 or missing:
        ok = False
    # The sign-off configuration's supply sources are the taps: each source
    # lies on a tap of its rail and layer, and each tap holds one source
    if sources is None:
        ok = False
        lines.append("no sign-off configuration given for the supply sources (--signoff-config)")
    else:
        for rail in ("VDD", "VSS"):
            taps = [shape for name, pin in design.pins.items() if pin["net"] == rail for shape in pin["shapes"]]
            points = sources.get(rail, [])
            used = set()
            for point in points:
                layer, x, y = point[0], float(point[1]), float(point[2])
                hits = [index for index, shape in enumerate(taps)
                        if shape[0] == layer and shape[1] - 0.005 <= x <= shape[3] + 0.005
                        and shape[2] - 0.005 <= y <= shape[4] + 0.005]
                if not hits:
                    ok = False
                    lines.append(f"{rail} source ({layer}, {x:.2f}, {y:.2f}) lies on no {rail} tap")
                used.update(hits)
            lines.append(f"{rail}: {len(points)} sources in the sign-off configuration, on {len(used)} of {len(taps)} taps")
            if len(used) != len(taps):
                ok = False
                lines.append(f"{rail} has taps with no source in the sign-off configuration")
    report.result("grid", ok, lines)


def check_layers(report, design, macros, settings):
    lines = []
    ok = True
    level = report.level
    if "MAX_ROUTING_LAYER" not in settings:
        ok = False
        lines.append("the flow's MAX_ROUTING_LAYER is not given (--vars)")
    elif settings["MAX_ROUTING_LAYER"] != MAX_LAYER[level]:
        ok = False
        lines.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not {MAX_LAYER[level]}")
    else:
        lines.append(f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    used = {}
    for name, net in design.nets.items():
        for layer in net["layers"]:
            used.setdefault(layer, 0)
            used[layer] += 1
    wrong = {layer: count for layer, count in used.items() if layer not in SIGNAL_LAYERS[level]}
    if wrong:
        ok = False
        lines.append("signal wires on " + ", ".join(f"{layer} ({count} nets)" for layer, count in sorted(wrong.items())))
    lines.append("signal wiring on " + (", ".join(sorted(used)) if used else "no layer yet (not routed)"))
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            if shape[0] not in SIGNAL_LAYERS[level]:
                ok = False
                lines.append(f"pin {name} on {shape[0]}")
    for name, net in design.special.items():
        layers = {shape[0] for shape in net["shapes"]}
        if net["use"] not in ("POWER", "GROUND"):
            top = [layer for layer in layers if layer not in SIGNAL_LAYERS[level]]
            if top:
                ok = False
                lines.append(f"special net {name} ({net['use']}) on {' '.join(sorted(top))}")
        else:
            extra = [layer for layer in layers if layer not in SUPPLY_LAYERS[level] and not layer.startswith("Via")
                     and not layer.startswith("TopVia") and layer != "Cont"]
            if extra:
                ok = False
                lines.append(f"supply net {name} on {' '.join(sorted(extra))}")
    if level == "grouper":
        macro = macros.get("canceller")
        if macro is not None:
            above = sorted(layer for layer in macro.obstruction_layers | {shape[0] for shapes in macro.pins.values()
                                                                          for shape in shapes}
                           if layer not in SUPPLY_LAYERS["canceller"])
            if above:
                ok = False
                lines.append(f"the partition's abstract reaches {' '.join(above)}")
            else:
                lines.append("the partition's abstract stays on Metal1 to TopMetal1")
    report.result("layers", ok, lines)


def center(component, macros):
    box = footprint(component, macros)
    if box is None:
        return None
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_ties(report, design, macros):
    ties = 0
    spare_ties = 0
    pins = 0
    distances = []
    faults = []
    for name, net in sorted(design.nets.items()):
        drivers = [inst for inst, pin in net["connections"]
                   if inst in design.components and TIE_CELL.match(design.components[inst].master)]
        if not drivers:
            continue
        # Leave the clusters' own ties to the spare check
        if is_spare(drivers[0]):
            spare_ties += 1
            continue
        ties += 1
        tie = drivers[0]
        loads = [(inst, pin) for inst, pin in net["connections"] if inst != tie]
        pins += len(loads)
        if len(loads) > TIE_FANOUT:
            faults.append(f"{tie} drives {len(loads)} pins")
        fences = {design.groups.get(inst) for inst, pin in loads if inst != "PIN"}
        if len(fences) > 1:
            named = ", ".join(sorted(fence or "no fence" for fence in fences))
            faults.append(f"{tie} drives pins of {named}")
        elif fences and design.groups.get(tie) != next(iter(fences)):
            faults.append(f"{tie} stands in {design.groups.get(tie) or 'no fence'}, its pins in "
                          f"{next(iter(fences)) or 'no fence'}")
        origin = center(design.components[tie], macros)
        for inst, pin in loads:
            component = design.components.get(inst)
            macro = macros.get(component.master) if component else None
            if origin is None or macro is None or macro.cls != "CORE":
                continue
            point = center(component, macros)
            distances.append(abs(point[0] - origin[0]) + abs(point[1] - origin[1]))
    distances.sort()
    lines = [f"{ties} tie cells drive {pins} pins, at most {TIE_FANOUT} each",
             f"{spare_ties} spare ties left to the spare check"]
    if distances:
        lines.append(f"cell pins from their tie: median {distances[len(distances) // 2]:.1f} um, "
                     f"largest {distances[-1]:.1f} um")
    lines += faults[:10]
    if len(faults) > 10:
        lines.append(f"and {len(faults) - 10} more")
    report.result("ties", ties > 0 and not faults, lines if ties else ["no tie cells: FAIL/NOT RUN"])


# Spare cells

SPARE_SETTINGS = ("SPARE_CELLS", "SPARE_TIE_CELL", "SPARE_TIES", "SPARE_TIE_FANOUT", "SPARE_REACH", "SPARE_REGIONS")
SPARE_TABLE_FIELDS = ["name", "master", "x_um", "y_um", "orient", "region", "cluster"]
ANTENNA_CELL = "sg13g2_antennanp"
SCAN_PINS = ("SCD", "SCE", "SI", "SE")
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


def is_spare(name):
    return name.startswith("spare_")


def spare_grid(box, reach):
    """Columns and rows of a region's cluster grid: the fewest clusters whose
    tiles keep a cell centre within reach of the tile centre."""
    width = box[2] - box[0]
    height = max(0.0, box[3] - box[1] - ROW_HEIGHT)
    best = None
    for rows in range(1, 200):
        for columns in range(1, 1000):
            spread = width / columns + height / rows
            if spread / 2 <= reach:
                key = (columns * rows, spread)
                if best is None or key < best[0]:
                    best = (key, columns, rows)
                break
    if best is None:
        raise ValueError(f"no grid of clusters reaches {reach} um over a region of {width:.1f} by {height:.1f} um")
    return best[1], best[2]


def spare_tile(box, columns, rows, index):
    column, row = index % columns, index // columns
    width = (box[2] - box[0]) / columns
    height = (box[3] - box[1]) / rows
    return (box[0] + column * width, box[1] + row * height, box[0] + (column + 1) * width,
            box[1] + (row + 1) * height)


class SparePlan:
    """Spare settings of a level: the cluster's mix, its ties, the reach and
    the regions, each with its grid."""

    def __init__(self, settings, level, floorplan):
        missing = [name for name in SPARE_SETTINGS if not settings.get(name)]
        if level == "grouper" and not settings.get("SPARE_FENCES"):
            missing.append("SPARE_FENCES")
        if missing:
            raise ValueError(f"the flow's settings lack {' '.join(missing)}")
        self.cells = []
        for entry in settings["SPARE_CELLS"].split():
            parts = entry.split(":")
            if len(parts) != 2:
                raise ValueError(f"SPARE_CELLS entry {entry} is not cell:master")
            self.cells.append((parts[0], parts[1]))
        self.tie_cell = settings["SPARE_TIE_CELL"]
        self.ties = int(settings["SPARE_TIES"])
        self.fanout = int(settings["SPARE_TIE_FANOUT"])
        self.reach = float(settings["SPARE_REACH"])
        words = settings["SPARE_REGIONS"].replace("{", " ").replace("}", " ").split()
        if not words or len(words) % 5:
            raise ValueError(f"SPARE_REGIONS is not a list of 'name xmin ymin xmax ymax': {settings['SPARE_REGIONS']}")
        self.regions = {}
        for start in range(0, len(words), 5):
            self.regions[words[start]] = (tuple(float(value) for value in words[start + 1:start + 5]), False)
        if settings.get("SPARE_FENCES", "").strip() not in ("", "0"):
            fences = [name for name, kind in floorplan.region_types.items() if kind == "FENCE"]
            if not fences:
                raise ValueError("SPARE_FENCES is set, but the floorplan DEF has no fence")
            for name in fences:
                self.regions[name] = (floorplan.regions[name][0], True)
        self.grids = {name: spare_grid(box, self.reach) for name, (box, fenced) in self.regions.items()}

    def members(self, region, cluster):
        """Names and masters of a cluster: its cells, then its ties."""
        prefix = f"spare_{region}_{cluster:02d}_"
        return ([(prefix + cell, master) for cell, master in self.cells]
                + [(prefix + f"tie{index}", self.tie_cell) for index in range(self.ties)])

    def tie_nets(self, region, cluster):
        return [f"spare_{region}_{cluster:02d}_low{index}" for index in range(self.ties)]


class SpareSources:
    """What the spare check reads beside the level's DEF."""

    def __init__(self):
        self.floorplan = None
        self.table = None
        self.chain_names = None
        self.problems = []


def read_spare_table(path):
    rows = []
    with open(path, newline="") as handle:
        for number, fields in enumerate(csv.reader(handle), 1):
            fields = [field.strip() for field in fields]
            if not fields or fields[0].startswith("#") or fields[0] == "name":
                continue
            if len(fields) != len(SPARE_TABLE_FIELDS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(SPARE_TABLE_FIELDS)}")
            row = dict(zip(SPARE_TABLE_FIELDS, fields))
            row["orient"] = DEF_ORIENTS.get(row["orient"], row["orient"])
            try:
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
                row["cluster"] = int(row["cluster"], 10)
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable line: {','.join(fields)}")
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no spares listed")
    return rows


def read_spare_sources(def_file, design, macros, floorplan_def=None, table=None):
    """The floorplan DEF and spare table of the same build, by default beside
    the level's DEF."""
    sources = SpareSources()
    floorplan_def = floorplan_def or os.path.join(os.path.dirname(def_file), "2_floorplan.def")
    table = table or os.path.join(os.path.dirname(def_file), "spares.csv")
    for path in (floorplan_def, table):
        if not os.path.exists(path):
            sources.problems.append(f"{path} is missing")
    if sources.problems:
        return sources
    print(f"check_floorplan: reading {table}")
    try:
        sources.table = read_spare_table(table)
    except ValueError as error:
        sources.problems.append(str(error))
    if os.path.realpath(floorplan_def) == os.path.realpath(def_file):
        sources.floorplan = design
    else:
        sources.floorplan = read_def(floorplan_def, macros)
    return sources


def signal_pins(macro, direction):
    return [pin for pin in macro.pins if macro.directions.get(pin) == direction
            and macro.uses.get(pin, "SIGNAL") not in ("POWER", "GROUND")]


def on_site(component, design):
    for row in design.rows:
        if abs(component.y - row[1]) < 0.001 and row[0] - 0.001 <= component.x <= row[2]:
            return on_grid(component.x - row[0], SITE_WIDTH)
    return False


def spare_obstacles(design, macros, settings, level):
    """What an unfenced spare must keep clear of: fences, the keep-out,
    placement blockages, and macros with their halos."""
    obstacles = [(f"fence {name}", boxes[0]) for name, boxes in sorted(design.regions.items())
                 if design.region_types.get(name) == "FENCE"]
    if level == "grouper":
        die = design.die
        obstacles.append(("the keep-out", (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])))
    for soft, owner, box in design.placement_blockages:
        obstacles.append(("a soft placement blockage" if soft else "a placement blockage", box))
    default = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()[:2]]
    for component in design.components.values():
        macro = macros.get(component.master)
        box = footprint(component, macros)
        if macro is None or macro.cls != "BLOCK" or box is None:
            continue
        halo = component.halo or (default[0], default[1], default[0], default[1])
        obstacles.append((f"{component.name} and its halo",
                          (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    return obstacles


def within(inner, outer, tolerance=0.005):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def check_spares(report, design, macros, settings, sources):
    """Spare clusters against the plan: present, fixed where the floorplan put
    them, in their tile and region, tied and open as planned, out of the scan
    chains, and within reach of every logic cell of their region."""
    level = report.level
    problems = list(sources.problems) if sources is not None else ["no spare table or floorplan DEF given"]
    plan = None
    if not problems:
        try:
            plan = SparePlan(settings, level, sources.floorplan)
        except ValueError as error:
            problems.append(str(error))
    if problems:
        report.result("spares", False, problems + ["FAIL/NOT RUN"])
        report.result("spare_reach", False, ["the spare check did not run: FAIL/NOT RUN"])
        return
    faults = []
    lines = []

    # Hold the table to the plan's regions, grids and mix
    clusters = {}
    for row in sources.table:
        region, index = row["region"], row["cluster"]
        if region not in plan.regions:
            faults.append(f"{row['name']}: region {region} is not in the plan")
            continue
        columns, rows = plan.grids[region]
        if not 0 <= index < columns * rows:
            faults.append(f"{row['name']}: cluster {index} is outside the {columns} by {rows} grid of {region}")
            continue
        clusters.setdefault((region, index), {})[row["name"]] = row
    expected = {}
    for (region, index), listed in sorted(clusters.items()):
        members = plan.members(region, index)
        for name, master in members:
            if name not in listed:
                faults.append(f"{name} is missing from the spare table")
            elif listed[name]["master"] != master:
                faults.append(f"{name} is listed as {listed[name]['master']}, the plan has {master}")
            else:
                expected[name] = (master, region, index, listed[name])
        for name in sorted(set(listed) - {name for name, master in members}):
            faults.append(f"{name} is listed in cluster {region} {index:02d}, but is no cell of the mix")
    for region, (box, fenced) in sorted(plan.regions.items()):
        columns, rows = plan.grids[region]
        absent = [index for index in range(columns * rows) if (region, index) not in clusters]
        if absent and (fenced or level != "grouper"):
            faults.append(f"{region}: no cluster in tiles {' '.join(f'{index:02d}' for index in absent)}")
        elif absent:
            lines.append(f"{region}: tiles {' '.join(f'{index:02d}' for index in absent)} hold no cluster "
                         "(no legal room, as the table gives)")

    # Hold the table to the floorplan DEF, where the clusters were placed
    floorplan = sources.floorplan
    for name, (master, region, index, row) in sorted(expected.items()):
        first = floorplan.components.get(name)
        if first is None or first.x is None:
            faults.append(f"{name} is not placed in the floorplan DEF")
        elif (abs(first.x - row["x_um"]) > 0.001 or abs(first.y - row["y_um"]) > 0.001
              or first.orient != row["orient"]):
            faults.append(f"{name}: the table places it at ({row['x_um']:.2f}, {row['y_um']:.2f}) {row['orient']}, "
                          f"the floorplan at ({first.x:.2f}, {first.y:.2f}) {first.orient}")
    for name in sorted(name for name in floorplan.components if is_spare(name) and name not in expected):
        faults.append(f"{name} stands in the floorplan DEF but not in the spare table")

    # Each spare of the level: present, fixed, unmoved, in its tile and region
    obstacles = spare_obstacles(design, macros, settings, level)
    present = {}
    missing = []
    for name, (master, region, index, row) in sorted(expected.items()):
        component = design.components.get(name)
        if component is None or component.x is None:
            missing.append(name)
            continue
        present[name] = component
        if component.master != master:
            faults.append(f"{name} is {component.master}, the plan has {master}")
        if component.status != "FIXED":
            faults.append(f"{name} is {component.status}, not FIXED")
        first = floorplan.components.get(name)
        if first is not None and first.x is not None and (
                abs(component.x - first.x) > 0.001 or abs(component.y - first.y) > 0.001
                or component.orient != first.orient):
            faults.append(f"{name} moved from ({first.x:.2f}, {first.y:.2f}) {first.orient} in the floorplan "
                          f"to ({component.x:.2f}, {component.y:.2f}) {component.orient}")
        if not on_site(component, design):
            faults.append(f"{name} at ({component.x:.2f}, {component.y:.2f}) is on no row site")
        box = footprint(component, macros)
        if box is None:
            faults.append(f"{name}: no LEF view of {component.master}")
            continue
        region_box, fenced = plan.regions[region]
        columns, rows = plan.grids[region]
        tile = spare_tile(region_box, columns, rows, index)
        if not within(box, tile):
            faults.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) lies outside its tile "
                          f"({tile[0]:.2f}, {tile[1]:.2f}) to ({tile[2]:.2f}, {tile[3]:.2f})")
        if not within(box, region_box):
            faults.append(f"{name} lies outside its region {region}")
        group = design.groups.get(name)
        if fenced and group != region:
            faults.append(f"{name} is a member of {group or 'no fence'}, not of its fence {region}")
        if not fenced:
            if group is not None:
                faults.append(f"{name} of the unfenced region {region} is a member of fence {group}")
            hits = [label for label, obstacle in obstacles if overlaps(box, obstacle)]
            if hits:
                faults.append(f"{name} overlaps {hits[0]}")
    if missing:
        faults.insert(0, f"{len(missing)} spares of the plan are not in the DEF: {' '.join(missing[:6])}"
                         + (" ..." if len(missing) > 6 else ""))
    for name in sorted(name for name in design.components if is_spare(name) and name not in expected):
        faults.append(f"{name} is in the DEF but not in the spare table")

    # Ties: each input pin on its cluster's own tie, in the plan's order, and
    # nothing else on a tie net
    pin_net = {}
    for net_name, net in design.nets.items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = net_name
    tie_macro = macros.get(plan.tie_cell)
    tie_output = signal_pins(tie_macro, "OUTPUT")[0] if tie_macro is not None else None
    tie_pins = []
    outputs = 0
    connected = []
    scan_faults = []
    for (region, index) in sorted(clusters):
        members = plan.members(region, index)
        names = {name for name, master in members}
        ties = [name for name, master in members[len(plan.cells):]]
        tie_nets = plan.tie_nets(region, index)
        position = 0
        for name, master in members[:len(plan.cells)]:
            macro = macros.get(master)
            if macro is None:
                faults.append(f"no LEF view of {master}")
                continue
            for pin in signal_pins(macro, "INPUT"):
                tie_net = tie_nets[position % plan.ties]
                position += 1
                if name not in present:
                    continue
                net = pin_net.get((name, pin))
                if net != tie_net:
                    faults.append(f"{name} {pin} is on {net or 'no net'}, not on {tie_net}")
            for pin in signal_pins(macro, "OUTPUT"):
                if name not in present:
                    continue
                outputs += 1
                net = pin_net.get((name, pin))
                if net is not None and len(design.nets[net]["connections"]) > 1:
                    others = [f"{inst} {other}" for inst, other in design.nets[net]["connections"]
                              if (inst, other) != (name, pin)]
                    connected.append(f"{name} {pin} drives net {net} ({', '.join(others[:3])})")
        if position > plan.ties * plan.fanout:
            faults.append(f"the mix has {position} inputs, over {plan.ties} ties of {plan.fanout} pins")
        for tie, tie_net in zip(ties, tie_nets):
            if tie not in present:
                continue
            net = design.nets.get(tie_net)
            if net is None:
                faults.append(f"{tie} has no net {tie_net}")
                continue
            if pin_net.get((tie, tie_output)) != tie_net:
                faults.append(f"{tie} {tie_output} is on {pin_net.get((tie, tie_output)) or 'no net'}, not on {tie_net}")
            loads = [(inst, pin) for inst, pin in net["connections"] if (inst, pin) != (tie, tie_output)]
            strangers = [f"{inst} {pin}" for inst, pin in loads if inst not in names]
            if strangers:
                faults.append(f"net {tie_net} also carries {', '.join(strangers[:3])}")
            if len(loads) > plan.fanout:
                faults.append(f"{tie} drives {len(loads)} pins, over {plan.fanout}")
            tie_pins.append(len(loads))

    # Scan: no spare is a scan flop, on a scan net, or in a chain
    for name, component in sorted(present.items()):
        if SCAN_FLOP.match(component.master):
            scan_faults.append(f"{name} is a scan flop ({component.master})")
    spare_nets = {net for (inst, pin), net in pin_net.items() if is_spare(inst)}
    for net in sorted(spare_nets):
        scan = [f"{inst} {pin}" for inst, pin in design.nets[net]["connections"]
                if pin in SCAN_PINS or (inst == "PIN" and pin.startswith("scan_"))]
        if scan:
            scan_faults.append(f"net {net} of a spare carries scan pins: {', '.join(scan[:3])}")
    if sources.chain_names is not None:
        chained = sorted(name for name in sources.chain_names if is_spare(name))
        if chained:
            scan_faults.append(f"the scan chain definition lists {len(chained)} spares: {' '.join(chained[:5])}")
    faults += connected + scan_faults

    # Figures of the level
    by_region = {}
    for region, index in clusters:
        by_region[region] = by_region.get(region, 0) + 1
    masters = {}
    area = 0.0
    for name, (master, region, index, row) in expected.items():
        masters[master] = masters.get(master, 0) + 1
        if master in macros:
            area += macros[master].width * macros[master].height
    lines.insert(0, f"{len(clusters)} clusters, {len(expected)} cells of {area:.0f} um2 in the table, "
                    f"{len(present)} in the DEF")
    lines.insert(1, "clusters by region: " + ", ".join(
        f"{region} {count} ({plan.grids[region][0]} x {plan.grids[region][1]})"
        for region, count in sorted(by_region.items())))
    lines.insert(2, "cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if tie_pins:
        lines.append(f"{len(tie_pins)} ties drive {sum(tie_pins)} pins, {min(tie_pins)} to {max(tie_pins)} each "
                     f"(limit {plan.fanout})")
    lines.append(f"{outputs} output pins, {len(connected)} connected")
    lines.append("scan: " + ("no spare is a scan flop or on a scan net" if not scan_faults else
                             f"{len(scan_faults)} faults")
                 + ("" if sources.chain_names is None else
                    f", {len(sources.chain_names)} chain elements of the definition checked"))
    lines += faults[:12]
    if len(faults) > 12:
        lines.append(f"and {len(faults) - 12} more")
    report.result("spares", not faults and bool(present), lines)
    check_spare_reach(report, design, macros, plan, clusters, present)


def check_spare_reach(report, design, macros, plan, clusters, present):
    """Every logic cell within reach of a cluster of its own region; cells in
    the channels are counted apart."""
    centres = {}
    for region, index in clusters:
        boxes = [footprint(present[name], macros) for name, master in plan.members(region, index) if name in present]
        if not boxes:
            continue
        fenced = plan.regions[region][1]
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        centres.setdefault(region if fenced else None, []).append((f"spare_{region}_{index:02d}", centre))
    channels = [box for soft, owner, box in design.placement_blockages if soft and owner is None]
    illegal = [box for soft, owner, box in design.placement_blockages if not soft]
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is not None and macro.cls == "BLOCK" and component.x is not None:
            box = footprint(component, macros)
            halo = component.halo or (0.0, 0.0, 0.0, 0.0)
            illegal.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    counts = {}
    worst = {}
    channel = [0, 0.0, None, None]
    stray = [0, 0.0, None, None]
    over = []
    unplaced = 0
    lonely = set()
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if (macro is None or macro.cls != "CORE" or FILL.match(component.master)
                or component.master == ANTENNA_CELL or is_spare(name)):
            continue
        point = center(component, macros)
        if point is None:
            unplaced += 1
            continue
        fence = design.groups.get(name)
        candidates = centres.get(fence, [])
        if not candidates:
            lonely.add(fence or "the unfenced area")
            continue
        distance, cluster = min((manhattan(point, centre), cluster) for cluster, centre in candidates)

        # Global placement leaves some cells on a macro, its halo or a hard
        # blockage, where legalization must move them, so they are counted
        # apart, as are the cells in channels
        if any(box[0] < point[0] < box[2] and box[1] < point[1] < box[3] for box in illegal):
            stray[0] += 1
            if distance > stray[1]:
                stray[1:] = [distance, name, cluster]
            continue
        if any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in channels):
            channel[0] += 1
            if distance > channel[1]:
                channel[1:] = [distance, name, cluster]
            continue
        key = fence or "unfenced"
        counts[key] = counts.get(key, 0) + 1
        if distance > worst.get(key, (-1.0,))[0]:
            worst[key] = (distance, name, cluster)
        if distance > plan.reach:
            over.append((distance, name, cluster))
    lines = []
    held = sum(counts.values())
    if worst:
        largest = max(worst.values())
        lines.append(f"{held} logic cells held to {plan.reach:.0f} um (Manhattan, centre to cluster centre): "
                     f"largest {largest[0]:.1f} um, {largest[1]} to {largest[2]}")
        for key, (distance, name, cluster) in sorted(worst.items()):
            lines.append(f"{key}: {counts[key]} cells, largest {distance:.1f} um, {name} to {cluster}")
    if channel[0]:
        lines.append(f"{channel[0]} cells in channels, not held to the reach: largest {channel[1]:.1f} um, "
                     f"{channel[2]} to {channel[3]}")
    else:
        lines.append("no cells in channels")
    if stray[0]:
        lines.append(f"{stray[0]} cells on a macro, its halo or a hard placement blockage, not yet legalized and not held "
                     f"to the reach: largest {stray[1]:.1f} um, {stray[2]} to {stray[3]}")
    ok = held > 0 and not over and not lonely and not unplaced
    for region in sorted(lonely):
        lines.append(f"cells of {region} have no cluster of their region")
    if unplaced:
        lines.append(f"{unplaced} logic cells are not placed")
    if over:
        over.sort(reverse=True)
        lines.append(f"{len(over)} cells over {plan.reach:.0f} um from a cluster of their region, such as "
                     + ", ".join(f"{name} {distance:.1f} um" for distance, name, cluster in over[:4]))
    report.result("spare_reach", ok, lines)


class Chains:
    """Scan elements of a level and the way from each to the next."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.drivers = {}
        self.pin_net = {}
        self.inverted = set()
        self.unresolved = set()
        for name, net in design.nets.items():
            for inst, pin in net["connections"]:
                self.pin_net[(inst, pin)] = name
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.drivers[name] = ("PIN", pin)
                    continue
                component = design.components.get(inst)
                macro = macros.get(component.master) if component else None
                if macro is not None and macro.directions.get(pin) == "OUTPUT":
                    self.drivers[name] = (inst, pin)

    # Repair can string a long scan hop from a lockup latch through a few
    # dozen inverters, so the search allows far more than it meets
    PASS_LIMIT = 256

    def source(self, inst, pin):
        """The element that drives a pin, through buffers, inverters and delay
        cells. A connection through an odd number of inverters is recorded in
        self.inverted, since it would shift the complement."""
        net = self.pin_net.get((inst, pin))
        inverters = 0
        for _ in range(self.PASS_LIMIT):
            if net is None or net not in self.drivers:
                return None
            driver = self.drivers[net]
            if driver[0] != "PIN":
                component = self.design.components[driver[0]]
                if PASS_THROUGH.match(component.master):
                    inverters += component.master.startswith("sg13g2_inv_")
                    net = self.pin_net.get((driver[0], "A"))
                    continue
            if inverters % 2:
                self.inverted.add((inst, pin, inverters))
            return driver
        self.unresolved.add((inst, pin))
        return None

    def loads(self):
        """Chain inputs: scan data of scan flops, data of lockup latches, scan
        inputs of partitions and the level's scan outputs, by their source."""
        followers = {}
        unstitched = 0
        flops = 0
        for component in self.design.components.values():
            macro = self.macros.get(component.master)
            if SCAN_FLOP.match(component.master):
                flops += 1
                if self.pin_net.get((component.name, "SCD")) == self.pin_net.get((component.name, "D")):
                    unstitched += 1
                    continue
                entry = (component.name, "SCD")
            elif LOCKUP_LATCH.match(component.master):
                entry = (component.name, "D")
            elif macro is not None and macro.cls == "BLOCK":
                for pin in macro.pins:
                    if pin.startswith("scan_in["):
                        source = self.source(component.name, pin)
                        if source is not None:
                            followers.setdefault(source, []).append((component.name, pin))
                continue
            else:
                continue
            source = self.source(*entry)
            if source is not None:
                followers.setdefault(source, []).append(entry)
        for name, pin in self.design.pins.items():
            if name.startswith("scan_out["):
                source = self.source("PIN", name)
                if source is not None:
                    followers.setdefault(source, []).append(("PIN", name))
        return followers, flops, unstitched

    def location(self, inst, pin):
        if inst == "PIN":
            point = pin_point(self.design.pins[pin])
            return point[:2] if point else None
        component = self.design.components[inst]
        macro = self.macros.get(component.master)
        if macro is not None and macro.cls == "BLOCK" and macro.pins.get(pin):
            layer, x0, y0, x1, y1 = macro.pins[pin][0]
            return (component.x + (x0 + x1) / 2, component.y + (y0 + y1) / 2)
        return center(component, self.macros)

    def walk(self, start, end_port, segments, level):
        """Length of the chain from a scan input port, and its long hops.

        A segment that leaves its level ends at a lockup latch, and a chain of
        the top ends at a flop beside its scan output."""
        followers, flops, unstitched = self.loads()
        length = 0
        hops = []
        current = ("PIN", start)
        where = self.location(*current)
        visited = set()
        while True:
            nexts = followers.get(current, [])
            if not nexts:
                return length, hops, f"ends at {current[0]} {current[1]} with no next element"
            inst, pin = nexts[0]
            if (inst, pin) in visited:
                return length, hops, f"loops at {inst}"
            visited.add((inst, pin))
            here = self.location(inst, pin)
            from_latch = current[0] != "PIN" and (
                LOCKUP_LATCH.match(self.design.components[current[0]].master)
                or current[1].startswith("scan_out["))
            if where is not None and here is not None:
                hop = abs(here[0] - where[0]) + abs(here[1] - where[1])
                if hop > HOP_LIMIT and not from_latch:
                    hops.append((current[0] if current[0] != "PIN" else current[1], inst, hop))
            leaves = inst == "PIN" and level == "canceller" or pin.startswith("scan_in[")
            if leaves and not from_latch:
                return length, hops, f"leaves its level at {inst} {pin} from {current[0]}, not from a lockup latch"
            if inst == "PIN" and level == "grouper" and (current[0] == "PIN" or from_latch):
                return length, hops, f"ends at {end_port} from {current[0]}, not from a flop"
            if inst == "PIN":
                if pin != end_port:
                    return length, hops, f"reaches {pin}, not {end_port}"
                return length, hops, None
            component = self.design.components[inst]
            if pin.startswith("scan_in["):
                index = int(pin[len("scan_in["):-1])
                if index not in segments:
                    return length, hops, f"enters {inst} {pin}, whose segment length is not known (--partition-def)"
                length += segments[index]
                current = (inst, f"scan_out[{index}]")
                where = self.location(*current)
                continue
            if SCAN_FLOP.match(component.master):
                length += 1
            current = (inst, "Q")
            where = here


def partition_segments(design, macros):
    chains = Chains(design, macros)
    segments = {}
    for index in range(CHAINS["canceller"]):
        length, hops, problem = chains.walk(f"scan_in[{index}]", f"scan_out[{index}]", {}, "canceller")
        if problem is None:
            segments[index] = length
    return segments


def check_scan(report, design, macros, segments):
    level = report.level
    chains = Chains(design, macros)
    followers, flops, unstitched = chains.loads()
    if flops == 0:
        report.result("scan", False, ["no scan flops yet: not stitched yet: FAIL/NOT RUN"])
        return
    if unstitched > 0.1 * flops:
        report.result("scan", False, [f"{unstitched} of {flops} scan flops take their scan data from their own data "
                                      "input: not stitched yet: FAIL/NOT RUN"])
        return
    lines = []
    ok = True
    lengths = []
    long_hops = []
    for index in range(CHAINS[level]):
        length, hops, problem = chains.walk(f"scan_in[{index}]", f"scan_out[{index}]", segments, level)
        if problem is not None:
            ok = False
            lines.append(f"chain {index} {problem}")
        lengths.append(length)
        long_hops += [(index,) + hop for hop in hops]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean if mean else 1.0
    lines.insert(0, f"{CHAINS[level]} chains, {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, "
                    f"largest departure {100 * spread:.2f}% (limit {100 * BALANCE:.0f}%)")
    if spread > BALANCE:
        ok = False
    for inst, pin, count in sorted(chains.inverted)[:10]:
        ok = False
        lines.append(f"{inst} {pin} takes its scan data through {count} inverters, an odd number")
    for inst, pin in sorted(chains.unresolved)[:10]:
        ok = False
        lines.append(f"{inst} {pin}: no scan element within {chains.PASS_LIMIT} buffers and inverters")
    lines.append(f"{len(long_hops)} connections over {HOP_LIMIT:.0f} um that start at no lockup latch")
    for chain, start, end, hop in long_hops[:10]:
        lines.append(f"chain {chain}: {start} to {end}, {hop:.1f} um")
    if long_hops:
        ok = False
    report.result("scan", ok, lines)


# Runs

def read_settings(paths):
    settings = {}
    for path in paths:
        print(f"check_floorplan: reading {path}")
        with open(path) as handle:
            for line in handle:
                if ":" in line:
                    name, value = line.split(":", 1)
                    settings[name.strip()] = value.strip()
    return settings


def read_pending(path):
    pending = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not line.startswith("#") and ":" not in words[0]:
                    pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def run_checks(level, design, macros, layers, settings, pending, partition_design=None, partition_settings=None,
               sources=None, spares=None):
    report = Report(level, pending)
    partitions = []
    if partition_design is not None:
        core = core_box(partition_design, partition_settings or {})
        cells, area, macro_area, unknown = cell_area(partition_design, macros)
        figure = 100 * (area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
        partitions = [(f"canceller ({len(partition_instances(design, macros))} alike)", figure)]
    check_utilization(report, design, macros, settings, partitions)
    check_die(report, design)
    if level == "grouper":
        check_macros_top(report, design, macros)
        check_pins_top(report, design, macros)
        check_abstract_pins(report, macros)
        check_keepout(report, design, macros, layers)
        check_grid_top(report, design, macros, sources)
    else:
        check_macros_partition(report, design, macros, settings)
        check_pins_partition(report, design, macros)
    check_layers(report, design, macros, settings)
    segments = partition_segments(partition_design, macros) if partition_design is not None else {}
    check_scan(report, design, macros, segments)
    check_ties(report, design, macros)
    check_spares(report, design, macros, settings, spares)
    return report


def self_test(level, design, macros, layers, settings, sources=None, spares=None):
    """Faulty copies of the design, each of which a check must catch."""
    import copy
    faults = []

    def first_spare(copy_design):
        names = sorted(name for name in copy_design.components if is_spare(name) and not re.search(r"_tie\d+$", name))
        return names[0] if names else None

    def remove_spare(copy_design):
        name = first_spare(copy_design)
        if name is not None:
            del copy_design.components[name]
            for net in copy_design.nets.values():
                net["connections"] = [(inst, pin) for inst, pin in net["connections"] if inst != name]

    # Move one load of a logic net onto the spare's output, as an ECO would
    def connect_spare(copy_design):
        name = first_spare(copy_design)
        if name is None:
            return
        output = signal_pins(macros[copy_design.components[name].master], "OUTPUT")[0]
        for net_name, net in sorted(copy_design.nets.items()):
            loads = [(inst, pin) for inst, pin in net["connections"] if inst in copy_design.components
                     and not is_spare(inst) and pin not in SCAN_PINS
                     and macros.get(copy_design.components[inst].master) is not None
                     and macros[copy_design.components[inst].master].directions.get(pin) == "INPUT"]
            if len(loads) >= 2:
                net["connections"].remove(loads[-1])
                copy_design.nets["eco_spare_output"] = {"connections": [(name, output), loads[-1]],
                                                        "layers": set(), "points": []}
                return
    if level == "grouper":
        def flip(copy_design):
            copy_design.components["u_if2"].orient = "FS"
        def move_pin(copy_design):
            pin = copy_design.pins["bin_main_re[0]"]
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            die = copy_design.die
            pin["shapes"][0] = (layer, die[2] - (x1 - x0), y0, die[2], y1)
        def intrude(copy_design):
            die = copy_design.die
            name = next(name for name, component in copy_design.components.items()
                        if macros.get(component.master) is not None and macros[component.master].cls == "CORE")
            copy_design.components[name].x = die[2] - 100.0
            copy_design.components[name].y = die[3] - 100.0
        def move_tap(copy_design):
            pin = next(pin for name, pin in sorted(copy_design.pins.items()) if pin["net"] == "VDD")
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            pin["shapes"][0] = (layer, x0 + 40.0, y0, x1 + 40.0, y1)
        def unfence(copy_design):
            for net in copy_design.nets.values():
                loads = [inst for inst, pin in net["connections"] if inst in copy_design.groups
                         and copy_design.components.get(inst) is not None and not is_spare(inst)
                         and not TIE_CELL.match(copy_design.components[inst].master)]
                ties = [inst for inst, pin in net["connections"] if inst in copy_design.components
                        and TIE_CELL.match(copy_design.components[inst].master)]
                if ties and len(loads) > 1:
                    del copy_design.groups[loads[0]]
                    return
        faults = [("u_if2 flipped to MX", flip, "macros"), ("bin_main_re[0] moved to the east edge", move_pin, "pins"),
                  ("a cell moved into the keep-out", intrude, "keepout"),
                  ("a VDD tap moved 40 um east of its source", move_tap, "grid"),
                  ("a flop on a shared tie taken out of its fence", unfence, "ties")]
    else:
        def flip(copy_design):
            memory = sorted(memory_instances(copy_design), key=lambda component: component.x)[1]
            memory.orient = "FS"
        def move_pin(copy_design):
            pin = copy_design.pins["out_re[0]"]
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            pin["shapes"][0] = (layer, x0, y0 + 300.0, x1, y1 + 300.0)
        def overload(copy_design):
            nets = [net for name, net in copy_design.nets.items() if not is_spare(name)
                    and any(inst in copy_design.components and TIE_CELL.match(copy_design.components[inst].master)
                           for inst, pin in net["connections"])]
            nets[0]["connections"] += [(f"extra_flop{index}", "RESET_B") for index in range(TIE_FANOUT)]
        faults = [("second memory flipped to MX", flip, "macros"), ("out_re[0] moved 300 um north", move_pin, "pins"),
                  ("a tie given 8 more pins", overload, "ties")]
    faults += [("a spare removed", remove_spare, "spares"), ("a spare's output connected", connect_spare, "spares")]
    caught = 0
    for label, mutate, check in faults:
        faulty = copy.deepcopy(design)
        mutate(faulty)
        print(f"check_floorplan: self-test with {label}")
        report = run_checks(level, faulty, macros, layers, settings, {}, sources=sources, spares=spares)
        failed = [key for key, ok, pending in report.results if not ok]
        expected = f"check_floorplan/{level}/{check}"
        if expected in failed:
            caught += 1
            print(f"check_floorplan: self-test caught {label} in {check}")
        else:
            print(f"check_floorplan: self-test MISSED {label}: {check} passed")
    print(f"check_floorplan: self-test caught {caught} of {len(faults)} faults")
    return caught == len(faults)


def synthetic_chains(macros, lengths, far=None, inverters=None):
    """A partition-sized design of stitched chains: scan_in, flops 10 um apart,
    a lockup latch, scan_out. inverters=(chain, flop, count) puts a string of
    inverters ahead of one flop's scan input."""
    design = Design()
    design.name = "chains"
    design.die = (0.0, 0.0, 2870.4, 514.08)
    for index, length in enumerate(lengths):
        y = 20.0 + 20.0 * index
        design.pins[f"scan_in[{index}]"] = {"net": f"in{index}", "direction": "INPUT", "use": "SIGNAL",
                                            "special": False, "shapes": [("Metal3", 0.0, y, 0.5, y + 0.2)]}
        design.pins[f"scan_out[{index}]"] = {"net": f"out{index}", "direction": "OUTPUT", "use": "SIGNAL",
                                             "special": False, "shapes": [("Metal3", 2869.9, y, 2870.4, y + 0.2)]}
        previous = ("PIN", f"scan_in[{index}]")
        for position in range(length):
            name = f"chain{index}_flop{position}"
            x = 10.0 + 10.0 * position
            if far == (index, position):
                x += 400.0
            design.components[name] = Component(name, "sg13g2_sdfrbpq_1", "PLACED", x, y, "N")
            design.nets[f"{name}_d"] = {"connections": [(name, "D")], "layers": set(), "points": []}
            if inverters is not None and inverters[:2] == (index, position):
                for step in range(inverters[2]):
                    inverter = f"{name}_inverter{step}"
                    design.components[inverter] = Component(inverter, "sg13g2_inv_8", "PLACED", x, y, "N")
                    design.nets[f"{inverter}_a"] = {"connections": [previous, (inverter, "A")], "layers": set(),
                                                    "points": []}
                    previous = (inverter, "Y")
            design.nets[f"{name}_scan"] = {"connections": [previous, (name, "SCD")], "layers": set(), "points": []}
            previous = (name, "Q")
        latch = f"chain{index}_lockup"
        design.components[latch] = Component(latch, "sg13g2_dllrq_1", "PLACED", 10.0 + 10.0 * length, y, "N")
        design.nets[f"{latch}_d"] = {"connections": [previous, (latch, "D")], "layers": set(), "points": []}
        design.nets[f"out{index}"] = {"connections": [(latch, "Q"), ("PIN", f"scan_out[{index}]")],
                                      "layers": set(), "points": []}
    return design


def scan_self_test(macros):
    """The scan check on stitched chains made up for the purpose."""
    cases = [("balanced chains", [10] * 8, None, None, True),
             ("one chain a flop short", [10] * 7 + [9], None, None, False),
             ("a flop 400 um off its chain", [10] * 8, (3, 4), None, False),
             ("a hop through 20 inverters", [10] * 8, None, (2, 5, 20), True),
             ("a hop through 3 inverters", [10] * 8, None, (2, 5, 3), False)]
    good = 0
    for label, lengths, far, inverters, expected in cases:
        print(f"check_floorplan: self-test of the scan check with {label}")
        report = Report("canceller", {})
        check_scan(report, synthetic_chains(macros, lengths, far, inverters), macros, {})
        ok = report.results[0][1]
        if ok == expected:
            good += 1
        else:
            print(f"check_floorplan: self-test MISSED: {label} gave {'PASS' if ok else 'FAIL'}")
    print(f"check_floorplan: self-test of the scan check right in {good} of {len(cases)} cases")
    return good == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views beyond the kit's (the partition's abstract)")
    parser.add_argument("--vars", nargs="*", default=[], help="the flow's settings as 'NAME: value' lines")
    parser.add_argument("--partition-def", help="the partition's DEF, for its utilization at the top")
    parser.add_argument("--partition-vars", nargs="*", default=[], help="the partition flow's settings")
    parser.add_argument("--pending", default="signoff/pending", help="open items, by key")
    parser.add_argument("--signoff-config", help="the level's sign-off configuration, whose [power] sources "
                        "the top's taps must hold")
    parser.add_argument("--floorplan-def", help="the floorplan DEF of the same build, where the spares were placed "
                        "(default: 2_floorplan.def beside --def)")
    parser.add_argument("--spares", help="the spare table of the same build (default: spares.csv beside --def)")
    parser.add_argument("--self-test", action="store_true", help="also check faulty copies of the DEF")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        MEMORY_MASTER + ".lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"), sram] + args.lef
    for path in [args.def_file] + lefs + args.vars:
        if not os.path.exists(path):
            print(f"check_floorplan: {path} is missing: FAIL")
            return 1
    macros, layers = read_lef(lefs)
    settings = read_settings(args.vars)
    design = read_def(args.def_file, macros)
    partition_design = None
    partition_settings = read_settings(args.partition_vars)
    if args.partition_def:
        if not os.path.exists(args.partition_def):
            print(f"check_floorplan: {args.partition_def} is missing: FAIL")
            return 1
        partition_design = read_def(args.partition_def, macros)
    sources = None
    if args.signoff_config:
        import tomllib
        if not os.path.exists(args.signoff_config):
            print(f"check_floorplan: {args.signoff_config} is missing: FAIL")
            return 1
        with open(args.signoff_config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    spares = read_spare_sources(args.def_file, design, macros, args.floorplan_def, args.spares)
    report = run_checks(args.level, design, macros, layers, settings, read_pending(args.pending),
                        partition_design, partition_settings, sources, spares)
    failed = report.failed()
    pending = [key for key, ok, listed in report.results if not ok and listed]
    status = 0
    if failed:
        print(f"check_floorplan: FAIL ({len(failed)} of {len(report.results)} checks: {' '.join(failed)})")
        status = 1
    elif pending:
        print(f"check_floorplan: OPEN ({len(pending)} of {len(report.results)} checks failed and pending: {' '.join(pending)})")
    else:
        print(f"check_floorplan: PASS ({len(report.results)} checks)")
    if args.self_test:
        if not self_test(args.level, design, macros, layers, settings, sources, spares):
            status = 1
        if not scan_self_test(macros):
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
