#!/usr/bin/env python3
"""Spare cell table for hand-off, and its read-back."""

import argparse
import csv
import re
import sys

FIELDS = ["level", "name", "master", "x_um", "y_um", "orient", "region", "cluster", "use", "drives"]
OUTPUTS = {"X", "Y", "Q"}
ROW_HEIGHT = 3.78
NAME = re.compile(r"^spare_(?P<region>.+)_(?P<cluster>\d\d)_(?P<cell>[a-z]+\d?)$")
TIE_NET = re.compile(r"^spare_.+_\d\d_low\d+$")


def read_def(path):
    """Spare components and the DEF's database unit."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or "\nCOMPONENTS" not in text:
        sys.exit(f"spare_table: {path} has no units or no components")
    dbu = int(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = []
    for match in re.finditer(r"^\s*-\s+(spare_\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        fields = NAME.match(name)
        if not place or not fields:
            sys.exit(f"spare_table: cannot read the place or name of {name} in {path}")
        spares.append({"name": name, "master": master, "status": place.group(1),
                       "x_um": int(place.group(2)) / dbu, "y_um": int(place.group(3)) / dbu,
                       "orient": place.group(4), "region": fields["region"], "cluster": fields["cluster"]})
    return spares


def read_used(path, spares):
    """Output net of each spare that the ECO stage's list names."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    masters = {spare["name"]: spare["master"] for spare in spares}
    used = {}
    for row in rows:
        name, master, net = (row.get(field) or "" for field in ("name", "master", "net"))
        if not name or not net:
            sys.exit(f"spare_table: {path} has a row without a name or net: {row}")
        if name not in masters:
            sys.exit(f"spare_table: {path} lists {name}, which is no spare of the layout")
        if master != masters[name]:
            sys.exit(f"spare_table: {path} lists {name} as {master}, the layout has {masters[name]}")
        if name in used:
            sys.exit(f"spare_table: {path} lists {name} twice")
        used[name] = net.replace("\\", "")
    return used


def write(args):
    spares = read_def(args.def_file)
    if not spares:
        sys.exit(f"spare_table: no spare cell in {args.def_file}")
    loose = [spare["name"] for spare in spares if spare["status"] != "FIXED"]
    if loose:
        sys.exit(f"spare_table: {len(loose)} spares are not fixed, {loose[0]} first")
    # A later revision's net stands for a spare that an earlier list names
    used = {}
    for path in args.used:
        for name, net in read_used(path, spares).items():
            if name in used and used[name] != net:
                print(f"spare_table: {path} has {name} drive {net}, in place of {used[name]}")
            used[name] = net
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Spare cells of {args.level}, written by scripts/spare_table.py from the routed layout.\n")
        handle.write("# Places are the lower-left corner of each cell in um, in the level's own frame.\n")
        handle.write("# A spare that a metal change connected is marked used, with the net that its output drives.\n")
        table = csv.DictWriter(handle, fieldnames=FIELDS, extrasaction="ignore", lineterminator="\n")
        table.writeheader()
        for spare in sorted(spares, key=lambda spare: spare["name"]):
            table.writerow(dict(spare, level=args.level, x_um=f"{spare['x_um']:.3f}", y_um=f"{spare['y_um']:.3f}",
                                use="used" if spare["name"] in used else "spare", drives=used.get(spare["name"], "")))
    clusters = {(spare["region"], spare["cluster"]) for spare in spares}
    print(f"spare_table: {args.level}: {len(spares)} spares in {len(clusters)} clusters, {len(used)} used, {args.out}")
    for name, net in sorted(used.items()):
        print(f"spare_table: {name} used, drives {net}")


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or set(rows[0]) != set(FIELDS):
        sys.exit(f"spare_table: {path} is not a spare table")
    return rows


def net_name(text):
    return text.strip().replace("\\", "")


def netlist_instances(path):
    """Instances of the netlist's modules: name to (master, connected pins)."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def read_back(args):
    import klayout.db as db

    rows = read_table(args.table)
    if args.move:
        rows[0] = dict(rows[0], x_um=f"{float(rows[0]['x_um']) + args.move:.3f}")
        print(f"spare_table: self-test, {rows[0]['name']} moved by {args.move} um in the table")
    if args.unmark:
        index = next((index for index, row in enumerate(rows) if row["use"] == "used"), None)
        if index is None:
            sys.exit(f"spare_table: self-test, {args.table} marks no spare used")
        rows[index] = dict(rows[index], use="spare", drives="")
        print(f"spare_table: self-test, {rows[index]['name']} marked as an idle spare in the table")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"spare_table: no cell {args.top} in {args.gds}")

    # Index the top cell's instances by master and transformation
    placed = set()
    for inst in top.each_inst():
        trans = inst.dcplx_trans
        placed.add((inst.cell.name, round(trans.disp.x, 3), round(trans.disp.y, 3), trans.is_mirror(), round(trans.angle)))

    instances = netlist_instances(args.netlist)
    failures = []
    for row in rows:
        master = row["master"]
        x, y = float(row["x_um"]), float(row["y_um"])
        mirror = row["orient"] in ("FS", "S")
        if row["orient"] not in ("N", "FS"):
            failures.append(f"{row['name']} has orientation {row['orient']}, which the rows never give")
            continue
        key = (master, round(x, 3), round(y + (ROW_HEIGHT if mirror else 0.0), 3), mirror, 0)
        if key not in placed:
            failures.append(f"{row['name']} ({master}) is not in {args.top} of the GDS at ({x:.3f}, {y:.3f}) {row['orient']}")
        found = instances.get(row["name"])
        if found is None:
            failures.append(f"{row['name']} is not in the netlist")
            continue
        if found[0] != master:
            failures.append(f"{row['name']} is a {found[0]} in the netlist, not a {master}")

        # An idle spare's output is open, a used one drives the table's net
        driven = {pin: net_name(net) for pin, net in found[1].items() if net and pin in OUTPUTS}
        if row["use"] == "spare":
            if master != "sg13g2_tielo" and driven:
                failures.append(f"{row['name']} drives a net from {', '.join(sorted(driven))} in the netlist")
        elif row["use"] == "used":
            if list(driven.values()) != [net_name(row["drives"])]:
                found_nets = ", ".join(f"{pin} on {net}" for pin, net in sorted(driven.items())) or "an open output"
                failures.append(f"{row['name']} has {found_nets} in the netlist, the table has {row['drives']}")
            tied = [pin for pin, net in found[1].items() if pin not in OUTPUTS and TIE_NET.match(net_name(net))]
            if tied:
                failures.append(f"{row['name']} is used, but its tie nets still hold {', '.join(sorted(tied))}")
        else:
            failures.append(f"{row['name']} has the use '{row['use']}', neither spare nor used")

    by_master = {}
    for row in rows:
        by_master[row["master"]] = by_master.get(row["master"], 0) + 1
    used = [row for row in rows if row["use"] == "used"]
    print(f"spare_table: {len(rows)} spares of {args.table} read against {args.gds} and {args.netlist}")
    print("spare_table: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print(f"spare_table: {len(used)} used" + "".join(f", {row['name']} drives {row['drives']}" for row in used))
    for failure in failures[:20]:
        print(f"spare_table: {failure}")
    if failures:
        print(f"spare_table: FAIL, {len(failures)} faults")
        return 1
    print("spare_table: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--level", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--used", nargs="+", default=[],
                        help="the lists of used spares (eco_spares.csv) of every metal revision, the oldest first")
    reader = commands.add_parser("read-back")
    reader.add_argument("--table", required=True)
    reader.add_argument("--gds", required=True)
    reader.add_argument("--top", required=True)
    reader.add_argument("--netlist", required=True)
    reader.add_argument("--move", type=float, default=0.0, help="self-test: move the first spare in the table")
    reader.add_argument("--unmark", action="store_true", help="self-test: mark the first used spare as idle")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return read_back(args)


if __name__ == "__main__":
    sys.exit(main())
