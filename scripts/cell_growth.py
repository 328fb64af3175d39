#!/usr/bin/env python3
"""Cells of a level at each layout stage, by the kind of cell that was added.

Reads the synthesized netlist for the names that synthesis gave, and the
COMPONENTS section of each stage's DEF. Fill and decap cells are left out.
A cell is counted as synthesized when its name is in the netlist, and as
resized too when its master differs from the netlist's other than by the
swap to a scan flop. Spare cells and their ties form a class of their own.
The others are sorted by the names and masters that the layout steps give
them. Prints an reStructuredText table, one column per stage.
"""

import argparse
import collections
import re
import sys

KINDS = ["synthesized", "setup repair", "slew, cap and fanout repair", "port buffers", "clock tree",
         "hold repair", "lockup latches", "tie cells", "scan buffers", "antenna diodes", "antenna buffers", "spare",
         "other"]


def netlist_names(path):
    names = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def components(path):
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append((match.group(1).replace("\\", ""), match.group(2)))
    if not inside:
        sys.exit(f"cell_growth: {path} has no COMPONENTS section")
    return found


def kind(name, master, names):
    if name.startswith("spare_"):
        return "spare"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if name.startswith("partition_input_buffer_"):
        return "antenna buffers"
    if name.startswith("scan_lockup_") and master.startswith("sg13g2_dl"):
        return "lockup latches"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if name in names:
        return "synthesized"
    if re.match(r"(rebuffer|remap|clone|split)\d", name):
        return "setup repair"
    if re.match(r"(fanout|load_slew|max_cap|max_length|wire|slew)\d", name):
        return "slew, cap and fanout repair"
    if re.match(r"(input|output)\d", name):
        return "port buffers"
    if re.match(r"(clkbuf|clkload|clkinv|delaybuf|cts|scan_head_clock_buffer)", name):
        return "clock tree"
    if re.match(r"hold\d", name):
        return "hold repair"
    if name.startswith("scan_"):
        return "scan buffers"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("stages", nargs="+", help="NAME=DEF for each stage, in order")
    args = parser.parse_args()
    names = netlist_names(args.synth)
    if not names:
        sys.exit(f"cell_growth: no instances read from {args.synth}")
    columns = []
    others = collections.Counter()
    for entry in args.stages:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"cell_growth: {entry} is not NAME=DEF")
        counts = collections.Counter()
        for name, master in components(path):
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            found = kind(name, master, names)
            counts[found] += 1
            if found == "synthesized" and names[name] != master and not master.startswith("sg13g2_sdf"):
                counts["resized"] += 1
            if found == "other" and entry == args.stages[-1]:
                others[re.sub(r"\d+", "#", name) + " " + master] += 1
        columns.append((label, counts))
    width = max(len(k) for k in KINDS + ["total", f"synthesized (of {len(names):,})"])
    rule = "=" * width + "  " + "  ".join("=" * max(8, len(label)) for label, _ in columns)
    print(rule)
    print("Kind".ljust(width) + "  " + "  ".join(label.rjust(max(8, len(label))) for label, _ in columns))
    print(rule)
    for k in KINDS:
        title = f"synthesized (of {len(names):,})" if k == "synthesized" else k
        print(title.ljust(width) + "  " + "  ".join(f"{counts[k]:,}".rjust(max(8, len(label)))
                                                  for label, counts in columns))
        if k == "synthesized":
            print("  of which resized".ljust(width) + "  " + "  ".join(
                f"{counts['resized']:,}".rjust(max(8, len(label))) for label, counts in columns))
    print("total".ljust(width) + "  " + "  ".join(f"{sum(counts[k] for k in KINDS):,}".rjust(max(8, len(label)))
                                                for label, counts in columns))
    print("total, spares aside".ljust(width) + "  " + "  ".join(
        f"{sum(counts[k] for k in KINDS if k != 'spare'):,}".rjust(max(8, len(label))) for label, counts in columns))
    print(rule)
    if others:
        print("\nother cells at the last stage: " + ", ".join(f"{n} x{c}" for n, c in others.most_common(8)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
