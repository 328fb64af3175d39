#!/usr/bin/env python3
"""Compare the power of the bench's workloads on a final netlist, and hold the
sign-off power run to the heavier one."""

import argparse
import json
import os
import re
import sys
import tomllib

# Share of pins whose activity must come from the dump
COVERAGE = 0.95


def read_window(log):
    """Whether the run passed, and its FIGURE lines."""
    passed = False
    figures = {}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["FIGURE"] and len(words) >= 3:
                figures[words[1]] = words[2]
            if line.strip() == "BENCH PASS":
                passed = True
            if "BENCH FAIL" in line:
                passed = False
    return passed, figures


def read_annotation(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    return counts


def read_config(config):
    """A sign-off configuration with the files that it includes, each read
    once. Included files add up and never override one another, so their
    tables are merged and their lists joined."""
    def merge(into, settings):
        for key, value in settings.items():
            if isinstance(value, dict) and isinstance(into.get(key), dict):
                merge(into[key], value)
            elif isinstance(value, list) and isinstance(into.get(key), list):
                into[key] = into[key] + value
            else:
                into.setdefault(key, value)

    merged = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        included = settings.pop("include", [])
        pending += [included] if isinstance(included, str) else included
        merge(merged, settings)
    return merged


def signoff_power_run(settings):
    """The bench run that the sign-off configuration takes for power."""
    named = settings.get("power", {}).get("workload")
    if named:
        return named, "set under [power]"
    return "test=workload", "the default, the run named after the workload"


def grade_problems(config, settings, period, grade_modes, logs):
    """Where the configuration's modes, its design's core clock or a bench
    run do not take the grade's core period."""
    problems = []
    for mode in settings.get("mode", []):
        if mode.get("name") not in grade_modes:
            continue
        value = mode.get("vars", {}).get("CORE_PERIOD_NS")
        if value is None or abs(float(value) - period) > 1e-4:
            problems.append(f"{config}: mode {mode.get('name')} takes CORE_PERIOD_NS {value}, "
                            f"the grade's is {period:.4f} ns")
    named = sorted(mode.get("name") for mode in settings.get("mode", []) if mode.get("name") in grade_modes)
    if named != sorted(grade_modes):
        problems.append(f"{config}: gives the modes {' '.join(named) or 'none'}, expected {' '.join(sorted(grade_modes))}")
    design = settings.get("design")
    if design is None or not os.path.exists(design):
        problems.append(f"{config}: no design file {design}")
    else:
        with open(design) as handle:
            clocks = {clock.get("port"): clock.get("period_ns") for clock in json.load(handle).get("clocks", [])}
        if clocks.get("clk") is None or abs(float(clocks["clk"]) - period) > 1e-4:
            problems.append(f"{design}: clk period {clocks.get('clk')} ns, the grade's is {period:.4f} ns")
    pattern = re.compile(rf"^run \S+, .*clk {re.escape(f'{period:.4f}')} ns$")
    for log in logs:
        with open(log) as handle:
            if not any(pattern.match(line.strip()) for line in handle):
                problems.append(f"{log}: the bench did not run at {period:.4f} ns")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="folder of the runs' logs and power reports")
    parser.add_argument("--workloads", nargs="+", required=True, help="bench tests, as +test= takes them")
    parser.add_argument("--signoff", required=True, help="the level's sign-off configuration at the grade")
    parser.add_argument("--period-ns", type=float, help="the grade's core period, at which the bench runs and the "
                        "configuration's modes must take")
    parser.add_argument("--grade-modes", nargs="+", default=["func", "capture", "bist"],
                        help="modes whose core clock follows the grade")
    args = parser.parse_args()

    try:
        settings = read_config(args.signoff)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"power/{args.level}: cannot read the sign-off configuration: {error}")
        print(f"POWER FAIL: {args.level}")
        return 1

    rows = []
    failures = []
    for workload in args.workloads:
        base = os.path.join(args.folder, workload)
        paths = [base + ".log", base + ".power.json", base + ".annotation.rpt"]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            failures.append(f"{workload}: missing {' '.join(missing)}")
            continue
        passed, figures = read_window(base + ".log")
        if not passed:
            failures.append(f"{workload}: the netlist run did not pass, so its activity is not trusted")
        with open(base + ".power.json") as handle:
            total = json.load(handle)["Total"]
        counts = read_annotation(base + ".annotation.rpt")
        annotated = sum(value for key, value in counts.items() if key != "unannotated")
        share = annotated / max(1, annotated + counts.get("unannotated", 0))
        if share < COVERAGE:
            failures.append(f"{workload}: activity of {100 * share:.1f}% of the pins, under {100 * COVERAGE:.0f}%")
        window = open(base + ".window").read().split() if os.path.exists(base + ".window") else ["?", "?"]
        rows.append((workload, window, total, share))

    print(f"power/{args.level}: typical corner, activity from the netlist runs of the bench")
    print(f"{'workload':<12}{'from ns':>9}{'to ns':>9}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}"
          f"{'total mW':>10}{'annotated':>11}")
    for workload, window, total, share in rows:
        print(f"{workload:<12}{window[0]:>9}{window[1]:>9}{1e3 * total['internal']:>13.2f}"
              f"{1e3 * total['switching']:>14.2f}{1e3 * total['leakage']:>12.4f}{1e3 * total['total']:>10.2f}"
              f"{100 * share:>10.1f}%")

    if len(rows) == len(args.workloads) and rows:
        heavier = max(rows, key=lambda row: row[2]["total"])
        lighter = min(rows, key=lambda row: row[2]["total"])
        print(f"power/{args.level}: {heavier[0]} is the heavier, {1e3 * heavier[2]['total']:.2f} mW against "
              f"{1e3 * lighter[2]['total']:.2f} mW ({heavier[2]['total'] / lighter[2]['total']:.2f} times)")
        run, source = signoff_power_run(settings)
        print(f"power/{args.level}: sign-off takes its power from '{run}' ({source}) in {args.signoff}")
        if f"test={heavier[0]}" not in run.split():
            failures.append(f"sign-off's power run '{run}' is not the heavier workload, test={heavier[0]}")

    if args.period_ns is not None:
        logs = [os.path.join(args.folder, workload + ".log") for workload in args.workloads]
        logs = [log for log in logs if os.path.exists(log)]
        print(f"power/{args.level}: core period {args.period_ns:.4f} ns, in the bench runs and in "
              f"{' '.join(args.grade_modes)} of {args.signoff}")
        failures += grade_problems(args.signoff, settings, args.period_ns, args.grade_modes, logs)

    for failure in failures:
        print(f"power/{args.level}: {failure}")
    if failures:
        print(f"POWER FAIL: {args.level}")
        return 1
    print(f"POWER PASS: {args.level}, heavier workload {heavier[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
