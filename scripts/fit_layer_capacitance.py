#!/usr/bin/env python3
"""Layer capacitance fitted to an extraction."""

import argparse
import math
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


def net_wires(path):
    """Routed length per layer (um), use and via count of each net."""
    nets = {}
    units = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            if not inside:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, wires = parse_net(" ".join(statement), units)
                nets[name] = wires
                statement = []
                if len(nets) % 5000 == 0:
                    print(f"fit: read {len(nets)} nets of {path}", flush=True)
    if units is None:
        sys.exit(f"fit: {path} has no UNITS DISTANCE MICRONS line")
    if not nets:
        sys.exit(f"fit: {path} has no NETS section")
    return nets


def parse_net(text, units):
    head = re.match(r"\s*-\s+(\S+)", text)
    if not head:
        sys.exit(f"fit: cannot read the net statement '{text[:80]}'")
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    wires = {"use": use.group(1) if use else "SIGNAL", "vias": 0, "length": {}}
    for wire in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", text)[1:]:
        words = wire.split()
        layer = words[0]
        body = wire[len(layer):].split("+")[0].rstrip(" ;\n")
        points = []
        for x, y in POINT.findall(re.sub(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)", "", body)):
            last = points[-1] if points else (None, None)
            points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / units
        if length > 0:
            wires["length"][layer] = wires["length"].get(layer, 0.0) + length
        tail = POINT.sub("", body).split()
        if tail and not tail[-1].startswith(("RECT", "MASK", "STYLE", "TAPER")) and tail[-1] != ")":
            wires["vias"] += 1
    return plain(head.group(1)), wires


def net_capacitance(path):
    """Total capacitance of each net (pF) and the file's C_UNIT."""
    names = {}
    capacitance = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if scale is None:
                    sys.exit(f"fit: unknown capacitance unit in '{line.strip()}'")
                unit = float(words[1]) * scale
            elif line.startswith("*D_NET"):
                words = line.split()
                capacitance[plain(names.get(words[1], words[1]))] = float(words[2])
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None:
        sys.exit(f"fit: {path} has no *C_UNIT line")
    if not capacitance:
        sys.exit(f"fit: {path} has no *D_NET")
    return {name: value * unit for name, value in capacitance.items()}, unit


def fit(rows, layers, title):
    """Least squares of capacitance against length per layer, no constant."""
    lengths = numpy.array([[row[0].get(layer, 0.0) for layer in layers] for row in rows])
    extracted = numpy.array([row[1] for row in rows])
    for column, layer in enumerate(layers):
        if numpy.count_nonzero(lengths[:, column]) < 10:
            sys.exit(f"fit: {title}: fewer than 10 nets on {layer}")
    values, _, rank, _ = numpy.linalg.lstsq(lengths, extracted, rcond=None)
    if rank < len(layers):
        sys.exit(f"fit: {title}: the lengths do not separate the layers")
    predicted = lengths @ values
    residual = extracted - predicted
    total = numpy.sum((extracted - extracted.mean()) ** 2)
    large = extracted > 0.05
    ratio = extracted[large] / predicted[large]
    print(f"\n{title}: {len(rows)} nets")
    print(f"  {'layer':8s} {'pF/um':>10s} {'nets':>7s} {'length um':>11s}")
    for column, layer in enumerate(layers):
        print(f"  {layer:8s} {values[column]:10.3e} {numpy.count_nonzero(lengths[:, column]):7d} "
              f"{lengths[:, column].sum():11.0f}")
    print(f"  residual rms {1e3 * math.sqrt(numpy.mean(residual ** 2)):.2f} fF, "
          f"largest {1e3 * numpy.max(numpy.abs(residual)):.1f} fF, "
          f"r2 {1 - numpy.sum(residual ** 2) / total:.4f}")
    if numpy.count_nonzero(large):
        print(f"  nets over 50 fF ({numpy.count_nonzero(large)}): extracted / fitted median "
              f"{numpy.median(ratio):.3f}, 10th percentile {numpy.percentile(ratio, 10):.3f}, "
              f"90th percentile {numpy.percentile(ratio, 90):.3f}")
    return dict(zip(layers, values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of the same layout at nominal RC")
    parser.add_argument("--layers", nargs="+", default=LAYERS, help="layers to fit")
    arguments = parser.parse_args()

    wires = net_wires(arguments.def_file)
    print(f"fit: {len(wires)} nets in {arguments.def_file}", flush=True)
    capacitance, unit = net_capacitance(arguments.spef)
    print(f"fit: {len(capacitance)} nets in {arguments.spef}, C_UNIT {unit:g} pF", flush=True)
    missing = [name for name in wires if name not in capacitance]
    if len(missing) > 0.01 * len(wires):
        sys.exit(f"fit: {len(missing)} of {len(wires)} DEF nets have no extraction "
                 f"(first {missing[0]}); the DEF and SPEF are not of one layout")

    # Sort the nets: supply out, clock apart, and only nets routed on the fitted layers
    signal = []
    clock = []
    skipped = {"supply": 0, "no extraction": len(missing), "unrouted": 0, "other layers": 0}
    for name, net in wires.items():
        if net["use"] in ("POWER", "GROUND"):
            skipped["supply"] += 1
        elif name not in capacitance:
            continue
        elif not net["length"]:
            skipped["unrouted"] += 1
        elif set(net["length"]) - set(arguments.layers):
            skipped["other layers"] += 1
        elif net["use"] == "CLOCK":
            clock.append((net["length"], capacitance[name]))
        else:
            signal.append((net["length"], capacitance[name]))
    print("fit: left out " + ", ".join(f"{count} {reason}" for reason, count in skipped.items()))

    values = fit(signal, arguments.layers, "signal nets")

    # Fit alternate halves of the nets to show how far the values move
    halves = [fit(signal[start::2], arguments.layers, f"signal nets, half {start + 1}") for start in (0, 1)]
    print("\nhalves differ by " + ", ".join(
        f"{layer} {100 * abs(halves[0][layer] - halves[1][layer]) / values[layer]:.1f}%" for layer in arguments.layers))
    if len(clock) >= 10 * len(arguments.layers):
        used = [layer for layer in arguments.layers if sum(1 for row in clock if layer in row[0]) >= 10]
        fit([row for row in clock if set(row[0]) <= set(used)], used, "clock nets (not used)")
    else:
        print(f"\nclock nets: {len(clock)}, too few to fit")

    print("\nLAYER_CAPACITANCE = " + " ".join(f"{layer} {value:.2e}" for layer, value in values.items()))


if __name__ == "__main__":
    main()
