#!/usr/bin/env python3
"""Slack of the paths at a revision's changed clock pins, before and after."""

import argparse
import csv
import sys
from pathlib import Path


def read(path):
    if not path.exists():
        sys.exit(f"changed_paths: FAIL: no report {path}")
    with path.open() as handle:
        return {(row["kind"], row["clock_pin"], row["pin"]): row for row in csv.DictReader(handle)}


def number(text):
    return float(text) if text not in ("", None) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder of the report_changed_clocks CSV files")
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--after", default="eco2", help="name of the revision's reports")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Setup at the slow corner and hold at the fast one, for each grade
    columns = []
    tables = {}
    for grade in args.grades:
        for check, corner, field in (("setup", "slow", "setup_ns"), ("hold", "fast", "hold_ns")):
            for side in ("start", args.after):
                name = f"{check}_{grade}_{'before' if side == 'start' else 'after'}"
                columns.append(name)
                tables[name] = (read(args.reports / f"changed_{side}_{grade}.{corner}.csv"), field)
    keys = sorted({key for table, _ in tables.values() for key in table})
    if not keys:
        sys.exit("changed_paths: FAIL: the reports hold no path")

    worst = {}
    failed = []
    with args.out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "clock_pin", "pin", *columns])
        for key in keys:
            row = []
            for name in columns:
                table, field = tables[name]
                value = number(table[key][field]) if key in table else None
                row.append("" if value is None else f"{value:.3f}")
                if value is not None:
                    worst[name] = min(worst.get(name, value), value)
                    if name.endswith("_after") and value < 0:
                        failed.append(f"{name} {key[2]} {value:.3f}")
            writer.writerow([*key, *row])

    print(f"changed_paths: {len(keys)} paths at the changed clock pins, {args.out}")
    for name in columns:
        print(f"changed_paths: worst {name} {worst.get(name, float('nan')):.3f} ns")
    if failed:
        for line in failed:
            print(f"changed_paths: negative {line}")
        print("CHANGED PATHS FAIL")
        sys.exit(1)
    print("CHANGED PATHS PASS")


if __name__ == "__main__":
    main()
