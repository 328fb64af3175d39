#!/usr/bin/env python3
"""Supply tap currents"""

# The sign-off IR analysis of the top writes the current of every grid
# segment at the workload. The current of a tap is what leaves a window
# round its source on TopMetal2, on TopMetal2 or down a via. The taps of a
# rail must carry the rail's whole current, its power over its voltage.

import argparse
import csv
import re
import sys
import tomllib

WINDOW_UM = 14.0
TOLERANCE = 0.01


def read_sources(config):
    """Supply sources of the configuration or of a file that it includes."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    sources = settings.get("power", {}).get("sources")
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        sources = sources or read_sources(path)
    return sources


def source_points(config):
    sources = read_sources(config)
    if not sources:
        sys.exit(f"tap_current: FAIL: no supply sources under [power] in {config} or its includes")
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


def read_rail(log_path):
    with open(log_path) as handle:
        text = handle.read()
    figures = {}
    for key, label in (("watts", "Total power"), ("volts", "Supply voltage")):
        match = re.search(label + r"\s*:\s*([-+0-9.eE]+)", text)
        if not match:
            sys.exit(f"tap_current: FAIL: no '{label}' line in {log_path}")
        figures[key] = float(match.group(1))
    return figures


def tap_currents(current_path, sources):
    totals = [0.0] * len(sources)
    rows = 0
    with open(current_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7:
            sys.exit(f"tap_current: FAIL: unexpected header in {current_path}")
        for row in reader:
            if len(row) != 7:
                sys.exit(f"tap_current: FAIL: unparsed line {reader.line_num} of {current_path}")
            ends = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
            amps = abs(float(row[6]))
            rows += 1
            for index, (layer, x, y) in enumerate(sources):
                inside = [end[0] == layer and abs(end[1] - x) <= WINDOW_UM and abs(end[2] - y) <= WINDOW_UM
                          for end in ends]
                if inside[0] != inside[1]:
                    totals[index] += amps
    if rows == 0:
        sys.exit(f"tap_current: FAIL: no segments in {current_path}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failed = False
    lines = ["rail  x_um       y_um      current_mA"]
    rails = {net: read_rail(f"{args.ir}/{net}.log") for net in source_points(args.config)}

    # Take the ground rail's current at the supply's voltage, since its own
    # analysis gives it 0 V
    supply = max(rail["volts"] for rail in rails.values())
    if supply <= 0.0:
        sys.exit("tap_current: FAIL: no rail has a supply voltage")
    for net, sources in source_points(args.config).items():
        print(f"tap_current: reading {net}", flush=True)
        rail = rails[net]
        expected = rail["watts"] / supply
        totals = tap_currents(f"{args.ir}/{net}.current.csv", sources)
        for (layer, x, y), amps in zip(sources, totals):
            lines.append(f"{net:4}  {x:9.2f}  {y:8.2f}  {amps * 1e3:9.2f}")
        summed = sum(totals)
        lines.append(f"{net:4}  sum of taps {summed * 1e3:.2f} mA, rail {expected * 1e3:.2f} mA "
                     f"({rail['watts']:.3g} W at {supply:.3g} V)")

        # Every tap carries current, and the taps carry the rail
        if min(totals) <= 0.0:
            lines.append(f"{net:4}  FAIL: a tap carries no current")
            failed = True
        if abs(summed - expected) > TOLERANCE * expected:
            lines.append(f"{net:4}  FAIL: the taps carry {summed * 1e3:.2f} mA of {expected * 1e3:.2f} mA")
            failed = True

    lines.append("tap_current: FAIL" if failed else "tap_current: PASS")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
