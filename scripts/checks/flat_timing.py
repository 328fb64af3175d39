#!/usr/bin/env python3
"""Judge the flat timing sessions of a level: slack, clock skew or clock slew."""

import argparse
import os
import re
import sys


SINGLE_KEYS = {"top", "mode", "corner", "sdc", "core_period_ns", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns",
               "hold_tns_ns"}
SLACK_KEYS = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")
ANNOTATION_KEYS = ("unannotated_drivers", "partially_unannotated_drivers")


def read_figures(path):
    """Figures of one mode and corner, with every line that fits no form."""
    figures = {"clocks": {}, "clock_slews": {}, "parasitics": [], "worst": {}, "unparsed": []}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("clock", "clock_slew") and len(words) >= 2 and len(words) % 2 == 0:
                table = "clocks" if words[0] == "clock" else "clock_slews"
                figures[table][words[1]] = dict(zip(words[2::2], words[3::2]))
            elif words[0] == "worst" and len(words) == 8 and words[2::2] == ["slack_ns", "from", "to"]:
                figures["worst"][words[1]] = dict(zip(words[2::2], words[3::2]))
            elif words[0] == "parasitics" and len(words) == 4:
                figures["parasitics"].append({"scope": words[1], "unit": words[2], "file": words[3]})
            elif words[0] in ANNOTATION_KEYS and len(words) == 6 and words[2::2] == ["loaded", "first"]:
                figures[words[0]] = {"count": words[1], "loaded": words[3], "first": words[5]}
            elif words[0] in SINGLE_KEYS and len(words) == 2:
                figures[words[0]] = words[1]
            else:
                figures["unparsed"].append(f"{path}:{line_number}: {line.strip()}")
    return figures


def read_failing(folder, session):
    """The failing endpoints of a session by check, each as slack, start and
    end, or None where the session wrote no list."""
    failing = {}
    for check in ("setup", "hold"):
        path = os.path.join(folder, f"{session}.{check}.failing")
        if os.path.exists(path):
            with open(path) as handle:
                failing[check] = [line.split() for line in handle if line.strip()]
    return failing


def number(text):
    """A float, or None where the text is none."""
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if value == value else None


def judge_unparsed(sessions):
    failures = 0
    for figures in sessions.values():
        for line in figures["unparsed"]:
            print(f"unparsed line {line}")
            failures += 1
    return failures


def load_sessions(folder, modes, corners, label):
    """Every mode and corner's figures, or the names of those missing."""
    sessions = {}
    missing = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, f"{mode}_{corner}.figures")
            if os.path.exists(path):
                sessions[(mode, corner)] = read_figures(path)
                sessions[(mode, corner)]["failing"] = read_failing(folder, f"{mode}_{corner}")
            else:
                missing.append(f"{mode}/{corner}")
    if missing:
        print(f"{label}: no figures for {', '.join(missing)} in {folder}")
    return sessions, missing


def judge_parasitics(sessions, instances, scales):
    """Each session read one SPEF for each level instance, scaled for its corner,
    and left no loaded driver without parasitics."""
    failures = 0
    for (mode, corner), figures in sorted(sessions.items()):
        where = f"{mode}/{corner}"
        scopes = [entry["scope"] for entry in figures["parasitics"]]
        if sorted(scopes) != sorted(instances):
            print(f"{where}: parasitics read for {' '.join(scopes) or 'nothing'}, expected {' '.join(instances)}")
            failures += 1
        expected = scales.get(corner)
        for entry in figures["parasitics"]:
            unit = number(entry["unit"])
            if expected is None or unit is None or abs(unit - expected) > 1e-6:
                print(f"{where}: {entry['file']} has capacitance unit {entry['unit']} pF, "
                      f"expected {expected} for the {corner} corner")
                failures += 1
        for key, label in zip(ANNOTATION_KEYS, ("without parasitics", "with partial parasitics")):
            entry = figures.get(key)
            if entry is None or number(entry["count"]) is None or number(entry["loaded"]) is None:
                print(f"{where}: no count of the drivers {label}")
                failures += 1
            elif int(entry["loaded"]) > 0:
                print(f"{where}: {entry['loaded']} of {entry['count']} drivers {label} have loads, "
                      f"the first {entry['first']}")
                failures += 1
    return failures


def judge_grade(sessions, period, grade_modes):
    """Each session of a mode that follows the grade ran at the grade's core
    period."""
    failures = 0
    for (mode, corner), figures in sorted(sessions.items()):
        if mode not in grade_modes:
            continue
        found = number(figures.get("core_period_ns"))
        if found is None or abs(found - period) > 1e-4:
            print(f"{mode}/{corner}: core clock period {figures.get('core_period_ns', 'not recorded')} ns, "
                  f"the grade's is {period:.4f} ns")
            failures += 1
    return failures


def judge_timing(sessions):
    failures = 0
    print(f"{'mode':<9}{'corner':<8}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>11}{'hold TNS':>11}")
    for (mode, corner), figures in sorted(sessions.items()):
        values = [number(figures.get(key)) for key in SLACK_KEYS]
        bad = any(value is None or value < 0.0 for value in values)
        failures += bad
        print(f"{mode:<9}{corner:<8}" + "".join(f"{value:>11.3f}" if value is not None else f"{'none':>11}"
                                                for value in values) + ("  negative or missing" if bad else ""))
    for (mode, corner), figures in sorted(sessions.items()):
        for check in ("setup", "hold"):
            path = figures["worst"].get(check)
            if path is None or number(path["slack_ns"]) is None:
                print(f"{mode}/{corner} {check}: no worst path named")
                failures += 1
                continue
            print(f"{mode}/{corner} {check} {number(path['slack_ns']):+.3f} ns: {path['from']} -> {path['to']}")

    # Every failing endpoint, where a session has any
    for (mode, corner), figures in sorted(sessions.items()):
        for check in ("setup", "hold"):
            worst = number(figures.get(f"{check}_wns_ns"))
            listed = figures["failing"].get(check)
            if worst is None or worst >= 0.0:
                continue
            if not listed:
                print(f"{mode}/{corner} {check}: negative slack, but no list of failing endpoints")
                failures += 1
                continue
            print(f"{mode}/{corner} {check}: {len(listed)} failing endpoints")
            for words in listed[:20]:
                print(f"    {number(words[0]):+.3f} ns: {' -> '.join(words[1:])}")
            if len(listed) > 20:
                print(f"    and {len(listed) - 20} more")
    return failures


def judge_skew(sessions, clocks, limit, memory_pins):
    failures = 0
    print(f"{'mode':<9}{'corner':<8}{'clock':<7}{'registers':>10}{'memories':>9}{'earliest':>10}{'latest':>10}"
          f"{'spread':>9}")
    for (mode, corner), figures in sorted(sessions.items()):
        for clock in clocks:
            entry = figures["clocks"].get(clock)
            values = [number(entry.get(key)) if entry else None
                      for key in ("registers", "memory_pins", "unreached", "min_ns", "max_ns", "spread_ns")]
            if None in values or values[0] == 0:
                print(f"{mode:<9}{corner:<8}{clock:<7} no registers measured")
                failures += 1
                continue
            registers, memories, unreached, earliest, latest, spread = values
            problems = []
            if spread > limit:
                problems.append(f"over {limit} ns")
            if memories != memory_pins.get(clock, 0):
                problems.append(f"{int(memories)} memory clock pins, expected {memory_pins.get(clock, 0)}")
            if unreached:
                problems.append(f"{int(unreached)} clock pins unreached, the first {entry.get('unreached_pin')}")
            failures += bool(problems)
            print(f"{mode:<9}{corner:<8}{clock:<7}{int(registers):>10}{int(memories):>9}{earliest:>10.3f}"
                  f"{latest:>10.3f}{spread:>9.3f}" + "".join(f"  {problem}" for problem in problems))
            if problems:
                print(f"    earliest {entry.get('earliest')}, latest {entry.get('latest')}")
    return failures


def clock_slew_limits(sdc_files):
    """Limits that the constraints set on clock paths, by file."""
    limits = []
    pattern = re.compile(r"^\s*set_max_transition\s+(?P<value>[\d.eE+-]+)\b(?P<rest>.*)$")
    for path in sdc_files:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                match = pattern.match(line)
                if match and "-clock_path" in match.group("rest"):
                    limits.append((float(match.group("value")), f"{path}:{line_number}"))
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
            slew = number(entry.get("max_ns"))
            if slew is None or number(entry.get("pins")) is None:
                print(f"{mode:<9}{corner:<8}{clock:<7} clock slew not measured")
                failures += 1
                continue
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
    parser.add_argument("--instances", default="",
                        help="the level and its partition instances, each of which must have its SPEF read")
    parser.add_argument("--scales", default="",
                        help="capacitance unit of the SPEFs at each corner, as corner=scale")
    parser.add_argument("--memory-pins", nargs="*", default=[],
                        help="memory clock pins that each clock must reach, as clock=count")
    parser.add_argument("--grade", default="", help="the core clock's grade in MHz, for the report")
    parser.add_argument("--period-ns", type=float, help="the grade's core period, which the sessions of "
                        "--grade-modes must have run at")
    parser.add_argument("--grade-modes", default="func capture bist", help="modes whose core clock follows the grade")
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
    failures = judge_unparsed(sessions)
    if args.period_ns is not None:
        grade = f"grade {args.grade} MHz, " if args.grade else ""
        print(f"{label}: {grade}core period {args.period_ns:.4f} ns in {args.grade_modes}")
        failures += judge_grade(sessions, args.period_ns, args.grade_modes.split())
    if args.what == "timing":
        scales = {}
        for item in args.scales.split():
            corner, _, scale = item.partition("=")
            scales[corner] = number(scale)
        failures += judge_parasitics(sessions, args.instances.split(), scales)
        failures += judge_timing(sessions)
    elif args.what == "skew":
        memory_pins = {}
        for item in args.memory_pins:
            clock, _, count = item.partition("=")
            memory_pins[clock] = int(count)
        failures += judge_skew(sessions, args.clocks.split(), args.skew_limit, memory_pins)
    else:
        failures += judge_clock_slew(sessions, limit)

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
