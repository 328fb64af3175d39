#!/usr/bin/env python3
"""Judge the flat timing sessions of a level: slack, clock skew or clock slew."""

import argparse
import os
import re
import sys


def read_figures(path):
    """Figures of one mode and corner."""
    figures = {"clocks": {}, "clock_slews": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock":
                entry = dict(zip(words[2::2], words[3::2]))
                figures["clocks"][words[1]] = entry
            elif words[0] == "clock_slew":
                entry = dict(zip(words[2::2], words[3::2]))
                figures["clock_slews"][words[1]] = entry
            elif len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def load_sessions(folder, modes, corners, label):
    """Every mode and corner's figures, or the names of those missing."""
    sessions = {}
    missing = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, f"{mode}_{corner}.figures")
            if os.path.exists(path):
                sessions[(mode, corner)] = read_figures(path)
            else:
                missing.append(f"{mode}/{corner}")
    if missing:
        print(f"{label}: no figures for {', '.join(missing)} in {folder}")
    return sessions, missing


def judge_timing(sessions):
    failures = 0
    print(f"{'mode':<9}{'corner':<8}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>11}{'hold TNS':>11}")
    for (mode, corner), figures in sorted(sessions.items()):
        values = [float(figures.get(key, "nan")) for key in
                  ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")]
        bad = any(value != value or value < 0.0 for value in values)
        failures += bad
        print(f"{mode:<9}{corner:<8}" + "".join(f"{value:>11.3f}" for value in values) + ("  negative" if bad else ""))
    return failures


def judge_skew(sessions, clocks, limit):
    failures = 0
    print(f"{'mode':<9}{'corner':<8}{'clock':<7}{'registers':>10}{'earliest':>10}{'latest':>10}{'spread':>9}")
    for (mode, corner), figures in sorted(sessions.items()):
        for clock in clocks:
            entry = figures["clocks"].get(clock)
            if entry is None or int(entry.get("registers", 0)) == 0:
                print(f"{mode:<9}{corner:<8}{clock:<7} no registers measured")
                failures += 1
                continue
            spread = float(entry["spread_ns"])
            over = spread > limit
            failures += over
            print(f"{mode:<9}{corner:<8}{clock:<7}{int(entry['registers']):>10}{float(entry['min_ns']):>10.3f}"
                  f"{float(entry['max_ns']):>10.3f}{spread:>9.3f}" + (f"  over {limit} ns" if over else ""))
            if over:
                print(f"    earliest {entry['earliest']}, latest {entry['latest']}")
    return failures


def clock_slew_limits(sdc_files):
    """Limits that the constraints set on clock paths, by file."""
    limits = []
    pattern = re.compile(r"^\s*set_max_transition\s+(?P<value>[\d.eE+-]+)\b(?P<rest>.*)$")
    for path in sdc_files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = pattern.match(line)
                if match and "-clock_path" in match.group("rest"):
                    limits.append((float(match.group("value")), f"{path}:{number}"))
    return limits


def judge_clock_slew(sessions, limit):
    failures = 0
    print(f"{'mode':<9}{'corner':<8}{'clock':<7}{'pins':>7}{'slew':>9}  worst pin")
    for (mode, corner), figures in sorted(sessions.items()):
        if not figures["clock_slews"]:
            print(f"{mode:<9}{corner:<8}clock slews not measured")
            failures += 1
            continue
        for clock, entry in sorted(figures["clock_slews"].items()):
            slew = float(entry["max_ns"])
            over = limit is not None and slew > limit
            failures += over
            print(f"{mode:<9}{corner:<8}{clock:<7}{int(entry['pins']):>7}{slew:>9.3f}  {entry.get('at', '')}"
                  + (f"  over {limit} ns" if over else ""))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["timing", "skew", "clock-slew"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="folder of the sessions' figures")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--clocks", default="clk", help="clocks whose registers must be measured")
    parser.add_argument("--skew-limit", type=float, default=0.7, help="largest spread of clock arrival, ns")
    parser.add_argument("--sdc", nargs="*", default=[], help="constraint files that may limit clock slew")
    args = parser.parse_args()

    name = {"timing": "TIMING", "skew": "SKEW", "clock-slew": "CLOCK_SLEW"}[args.what]
    label = f"{args.what}/{args.level}"
    modes = args.modes.split()
    corners = args.corners.split()

    limit = None
    if args.what == "clock-slew":
        limits = clock_slew_limits(args.sdc)
        if not limits:
            print(f"{label}: {len(args.sdc)} constraint files set no max transition on clock paths")
            print(f"{name} PASS: nothing to measure against, {args.level}")
            return 0
        limit = min(value for value, _ in limits)
        for value, where in limits:
            print(f"{label}: clock-path max transition {value} ns at {where}")

    sessions, missing = load_sessions(args.figures, modes, corners, label)
    print(f"{label}: {len(sessions)} sessions from {args.figures}")
    if args.what == "timing":
        failures = judge_timing(sessions)
    elif args.what == "skew":
        failures = judge_skew(sessions, args.clocks.split(), args.skew_limit)
    else:
        failures = judge_clock_slew(sessions, limit)

    sdcs = sorted({figures.get("sdc", "") for figures in sessions.values()})
    print(f"{label}: constraints {' '.join(sdcs)}")
    if missing or failures:
        problems = []
        if missing:
            problems.append(f"{len(missing)} sessions missing")
        if failures:
            problems.append(f"{failures} misses")
        print(f"{name} FAIL: {', '.join(problems)}, {args.level}")
        return 1
    print(f"{name} PASS: {len(sessions)} modes and corners, {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
