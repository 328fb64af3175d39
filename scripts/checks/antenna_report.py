#!/usr/bin/env python3
"""Antenna faults in a KLayout report database, counted by rule."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's .lyrdb")
    parser.add_argument("--log", required=True, help="the deck's log, which must show its last rule")
    args = parser.parse_args()

    # Take the report only from a run that reached its last rule
    try:
        with open(args.log) as handle:
            log = handle.read()
    except OSError as error:
        sys.exit(f"antenna_report: {error}")
    if "Executing rule Ant.i" not in log:
        print(f"antenna_report: {args.log} does not reach the deck's last rule")
        print("ANTENNAS FAIL")
        return 1

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_report: {args.report} cannot be read: {error}")
        print("ANTENNAS FAIL")
        return 1

    # Count the items of each rule
    rules = [category.findtext("name", "").strip("'") for category in root.findall("./categories/category")]
    counts = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
    print(f"antenna_report: {len(rules)} rules in {args.report}")
    for rule in rules:
        if counts[rule]:
            print(f"antenna_report: {rule} {counts[rule]}")
    total = sum(counts.values())
    print(f"antenna_report: {total} faults")
    print("ANTENNAS PASS" if total == 0 else "ANTENNAS FAIL")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
