#!/usr/bin/env python3
"""Scan chain balance and connection lengths of a routed level, held against
its scan chain definition."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import scan_shift  # noqa: E402
from utilization import check_floorplan_lefs  # noqa: E402


def chain_flops(chains, followers, design, index):
    """Flop names of one chain of the DEF in shift order, and its longest
    connection that starts at no lockup latch. A partition's segment counts
    as one entry named after its instance and port."""
    names = []
    longest = 0.0
    current = ("PIN", f"scan_in[{index}]")
    where = chains.location(*current)
    from_latch = False
    seen = set()
    while True:
        nexts = followers.get(current, [])
        if len(nexts) != 1 or nexts[0] in seen:
            return names, longest
        inst, pin = nexts[0]
        seen.add((inst, pin))
        here = chains.location(inst, pin)
        if where is not None and here is not None and not from_latch:
            longest = max(longest, abs(here[0] - where[0]) + abs(here[1] - where[1]))
        if inst == "PIN":
            return names, longest
        if pin.startswith("scan_in["):
            names.append(f"{inst}/{pin}")
            current = (inst, "scan_out[" + pin[len("scan_in["):])
            where = chains.location(*current)
            from_latch = True
            continue
        master = design.components[inst].master
        if check_floorplan.SCAN_FLOP.match(master):
            names.append(inst)
        from_latch = bool(check_floorplan.LOCKUP_LATCH.match(master))
        current = (inst, "Q")
        where = here


def read_definition_flops(path):
    """Flop names of each chain of the definition, in shift order."""
    flops = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chain = int(words[1])
                flops[chain] = []
            elif words[0] == "flop" and chain is not None:
                flops[chain].append(check_floorplan.unescape(words[2]))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(check_floorplan.CHAINS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--chains", required=True, help="scan chain definition of the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views beyond the kit's (the partition's abstract)")
    parser.add_argument("--partition-def", help="the partition's routed DEF, for its segment lengths at the top")
    args = parser.parse_args()

    lefs = check_floorplan_lefs() + args.lef
    inputs = [args.def_file, args.chains] + lefs + ([args.partition_def] if args.partition_def else [])
    for path in inputs:
        if not os.path.exists(path):
            print(f"scan_chains: {path} is missing")
            print("CHAINS FAIL: missing input")
            return 1
    try:
        definition, _ = scan_shift.read_chains(args.chains)
    except ValueError as error:
        print(f"scan_chains: {error}")
        print("CHAINS FAIL: unreadable definition")
        return 1
    macros, _ = check_floorplan.read_lef(lefs)
    design = check_floorplan.read_def(args.def_file, macros)
    segments = {}
    if args.partition_def:
        segments = check_floorplan.partition_segments(check_floorplan.read_def(args.partition_def, macros), macros)

    # Measure balance and connection lengths on the routed DEF
    report = check_floorplan.Report(args.level, {})
    check_floorplan.check_scan(report, design, macros, segments)
    _, measured_ok, _ = report.results[0]
    failures = 0 if measured_ok else 1

    # Hold the definition to the DEF, chain by chain
    lengths = {}
    chains = check_floorplan.Chains(design, macros)
    for index in range(check_floorplan.CHAINS[args.level]):
        length, _, problem = chains.walk(f"scan_in[{index}]", f"scan_out[{index}]", segments, args.level)
        lengths[index] = length if problem is None else None
    listed = {chain["index"]: chain["length"] for chain in definition}
    if sorted(listed) != sorted(lengths):
        print(f"scan_chains: the definition lists chains {sorted(listed)}, the DEF has {sorted(lengths)}")
        failures += 1
    followers, _, _ = chains.loads()
    definition_flops = read_definition_flops(args.chains)
    differ = 0
    for index in sorted(set(listed) & set(lengths)):
        names, longest = chain_flops(chains, followers, design, index)
        print(f"scan_chains: chain {index}: {lengths[index]} flops, longest connection from no lockup latch "
              f"{longest:.1f} um")
        if listed[index] != lengths[index]:
            print(f"scan_chains: chain {index}: {listed[index]} flops in the definition, {lengths[index]} in the DEF")
            differ += 1
        elif args.level == "canceller" and names != definition_flops[index]:
            print(f"scan_chains: chain {index}: the definition orders its flops unlike the DEF")
            differ += 1
    print(f"scan_chains: {len(listed) - differ} of {len(listed)} chains of the definition agree with the DEF")
    failures += differ > 0

    if failures:
        print(f"CHAINS FAIL: {args.level}")
        return 1
    print(f"CHAINS PASS: {args.level}, {len(listed)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
