"""Readers of the layout's DEF and LEF and of a gate-level netlist"""

import re
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


class Lef:
    """Cell sizes and pin directions"""

    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        self.kind = {}
        for path in paths:
            macro = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def is_output(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = self.pins.get(master, {}).get(pin) or self.pins.get(master, {}).get(base)
        if direction is not None:
            return direction == "OUTPUT"
        return pin in OUTPUT_PINS


class Def:
    """Components, ports, nets and fences of a placed or routed DEF"""

    component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

    def __init__(self, path):
        self.units = 1000
        self.components = {}
        self.ports = {}
        self.port_direction = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.die = None
        section = None
        current = None
        text = []
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif line.startswith(("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS")):
                        section = line.split()[0]
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = self.component.match(line)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units,
                                                           orient, status)
                elif section in ("PINS", "NETS", "REGIONS", "GROUPS"):
                    text.append(line)
                    if line.rstrip().endswith(";"):
                        self.statement(section, " ".join(text))
                        text = []

    def statement(self, section, text):
        words = text.split()
        if not words or words[0] != "-":
            return
        name = unescape(words[1])
        if section == "PINS":
            net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
            self.ports[name] = net
            if "DIRECTION" in words:
                self.port_direction[name] = words[words.index("DIRECTION") + 1]
        elif section == "NETS":
            head = text.split("+")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in pins]
        elif section == "REGIONS":
            boxes = [[int(value) / self.units for value in box]
                     for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            self.regions[name] = boxes
        elif section == "GROUPS":
            members = [unescape(word) for word in words[2:] if word not in ("+", ";", "REGION")]
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            self.groups[name] = (region, [member for member in members if member != region])

    def pin_map(self):
        """(instance, pin) to net"""
        result = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                result[(inst, pin)] = net
        return result


class Netlist:
    """Instances of a flat gate-level Verilog module"""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(value) for value in width[1:-1].split(":")]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, body in instance.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, re.S):
                if nets.startswith("{"):
                    items = [item.strip() for item in nets[1:-1].split(",")]
                    # the first item of a concatenation is the highest bit
                    for bit, item in enumerate(reversed(items)):
                        connections[f"{pin}[{bit}]"] = self.net_name(item)
                elif nets:
                    connections[pin] = self.net_name(nets)
            self.instances[self.net_name(name)] = (cell, connections)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return text
