#!/usr/bin/env python3
"""Spare cells of a routed level, held to the plan and to the level's scan
chain definition."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_floorplan  # noqa: E402
from utilization import check_floorplan_lefs  # noqa: E402


def read_chain_elements(path):
    """Every flop, lockup latch and partition instance that a scan chain
    definition lists."""
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] in ("flop", "lockup", "partition"):
                names.add(check_floorplan.unescape(words[2]))
    if not names:
        raise ValueError(f"{path}: no chain elements")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(check_floorplan.CHAINS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--floorplan-def", help="floorplan DEF of the same build (default: beside --def)")
    parser.add_argument("--spares", help="spare table of the same build (default: spares.csv beside --def)")
    parser.add_argument("--vars", nargs="+", required=True, help="the flow's floorplan settings")
    parser.add_argument("--chains", required=True, help="scan chain definition of the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views beyond the kit's (the partition's abstract)")
    args = parser.parse_args()

    lefs = check_floorplan_lefs() + args.lef
    for path in [args.def_file, args.chains] + args.vars + lefs:
        if not os.path.exists(path):
            print(f"spares: {path} is missing")
            print(f"SPARES FAIL: {args.level}, missing input")
            return 1
    try:
        chain_names = read_chain_elements(args.chains)
    except ValueError as error:
        print(f"spares: {error}")
        print(f"SPARES FAIL: {args.level}, unreadable scan chain definition")
        return 1
    macros, _ = check_floorplan.read_lef(lefs)
    settings = check_floorplan.read_settings(args.vars)
    design = check_floorplan.read_def(args.def_file, macros)
    sources = check_floorplan.read_spare_sources(args.def_file, design, macros, args.floorplan_def, args.spares)
    sources.chain_names = chain_names

    report = check_floorplan.Report(args.level, {})
    check_floorplan.check_spares(report, design, macros, settings, sources)
    failed = report.failed()
    if failed:
        print(f"SPARES FAIL: {args.level}, {' '.join(key.split('/')[-1] for key in failed)}")
        return 1
    print(f"SPARES PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
