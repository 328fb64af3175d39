#!/usr/bin/env python3
"""Spare cells of a routed level, held to the plan and to the level's scan
chain definition."""

import argparse
import copy
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_floorplan  # noqa: E402
from utilization import check_floorplan_lefs  # noqa: E402

USED_FIELDS = ["name", "master", "region", "cluster", "net", "inputs", "distance_um"]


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


def read_used(path):
    """The ECO's list of used spares: by name, the master, region, cluster,
    output net, input nets by pin and distance."""
    used = {}
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header is None or [field.strip() for field in header] != USED_FIELDS:
        raise ValueError(f"{path}: the header is not {','.join(USED_FIELDS)}")
    for fields in reader:
        number = reader.line_num
        if not "".join(fields).strip():
            continue
        if len(fields) != len(USED_FIELDS):
            raise ValueError(f"{path}: row {number}: {len(fields)} fields, expected {len(USED_FIELDS)}")
        row = dict(zip(USED_FIELDS, (field.strip() for field in fields)))
        inputs = {}
        for pair in row["inputs"].split():
            pin, separator, net = pair.partition("=")
            if not separator or not pin or not net or pin in inputs:
                raise ValueError(f"{path}: row {number}: unreadable input connection {pair}")
            inputs[pin] = net
        try:
            cluster = int(row["cluster"], 10)
            distance = float(row["distance_um"])
        except ValueError:
            raise ValueError(f"{path}: row {number}: unreadable cluster or distance: {','.join(fields)}")
        if not row["name"] or not row["net"]:
            raise ValueError(f"{path}: row {number}: no name or no output net")
        if row["name"] in used:
            raise ValueError(f"{path}: row {number}: {row['name']} is listed twice")
        used[row["name"]] = dict(row, cluster=cluster, inputs=inputs, distance_um=distance)
    return used


def read_used_lists(paths):
    """The used spares of every metal revision, oldest list first, and the
    spares that each list names. A later revision's row for a spare that an
    earlier list names stands for that spare, since the later revision may
    have rewired it."""
    used = {}
    by_list = []
    for path in dict.fromkeys(paths):
        rows = read_used(path)
        for name, row in rows.items():
            if name in used and used[name] != row:
                print(f"spares: {path} lists {name} again, connected otherwise, and its row stands")
            used[name] = row
        by_list.append((path, sorted(rows)))
    return used, by_list


def plan_tie_nets(plan, macros, region, index):
    """The tie net of each input pin of a cluster, in the plan's order."""
    ties = {}
    position = 0
    tie_nets = plan.tie_nets(region, index)
    for name, master in plan.members(region, index)[:len(plan.cells)]:
        macro = macros.get(master)
        if macro is None:
            continue
        for pin in check_floorplan.signal_pins(macro, "INPUT"):
            ties[(name, pin)] = tie_nets[position % plan.ties]
            position += 1
    return ties


def is_driver(design, macros, inst, pin):
    if inst == "PIN":
        return design.pins.get(pin, {}).get("direction") == "INPUT"
    component = design.components.get(inst)
    macro = macros.get(component.master) if component is not None else None
    return macro is not None and macro.directions.get(pin) == "OUTPUT"


def load_point(design, macros, inst, pin):
    if inst == "PIN":
        point = check_floorplan.pin_point(design.pins[pin]) if pin in design.pins else None
        return point[:2] if point else None
    component = design.components.get(inst)
    return check_floorplan.center(component, macros) if component is not None else None


def check_used(report, design, macros, settings, sources, used):
    """Each listed spare connected exactly as listed, then a copy of the
    design with the listed spares back on their ties, held to the plan."""
    problems = list(sources.problems)
    plan = None
    if not problems:
        try:
            plan = check_floorplan.SparePlan(settings, report.level, sources.floorplan)
        except ValueError as error:
            problems.append(str(error))
    if problems:
        report.result("spares", False, problems + ["FAIL/NOT RUN"])
        report.result("spares_used", False, ["the check of the used spares did not run: FAIL/NOT RUN"])
        return

    instance_pins = {}
    pin_net = {}
    for net_name, net in design.nets.items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = net_name
            instance_pins.setdefault(inst, []).append((pin, net_name))
    table = {row["name"]: row for row in sources.table}
    scan_pins = set(check_floorplan.SCAN_PINS)

    def is_tie(inst):
        return inst in design.components and bool(check_floorplan.TIE_CELL.match(design.components[inst].master))

    def tie_driven(net_name):
        return any(is_tie(inst) for inst, pin in design.nets[net_name]["connections"])

    # Each listed spare against the DEF
    faults = []
    lines = []
    by_region = {}
    farthest = []
    restore = {}
    for name, row in sorted(used.items()):
        listed = table.get(name)
        component = design.components.get(name)
        if listed is None or not check_floorplan.is_spare(name):
            faults.append(f"{name} is listed as used, but is no spare of the table")
            continue
        if component is None or component.x is None:
            faults.append(f"{name} is listed as used, but is not placed in the DEF")
            continue
        if (row["region"], row["cluster"]) != (listed["region"], listed["cluster"]):
            faults.append(f"{name} is listed in {row['region']} {row['cluster']:02d}, the table has "
                          f"{listed['region']} {listed['cluster']:02d}")
        if row["master"] != listed["master"] or component.master != listed["master"]:
            faults.append(f"{name} is listed as {row['master']}, the DEF has {component.master}, "
                          f"the table {listed['master']}")
        macro = macros.get(component.master)
        if macro is None:
            faults.append(f"{name}: no LEF view of {component.master}")
            continue
        restore[name] = (listed["region"], listed["cluster"])
        by_region[listed["region"]] = by_region.get(listed["region"], 0) + 1

        # Output on the listed net, its only driver, with a load
        outputs = check_floorplan.signal_pins(macro, "OUTPUT")
        driven = [(pin, pin_net[(name, pin)]) for pin in outputs if (name, pin) in pin_net]
        if [net for pin, net in driven] != [row["net"]]:
            found = ", ".join(f"{pin} on {net}" for pin, net in driven) or "no output on a net"
            faults.append(f"{name} has {found}, the list has {row['net']}")
        net = design.nets.get(row["net"])
        loads = []
        if net is None:
            faults.append(f"{name}: net {row['net']} is not in the DEF")
        else:
            loads = [(inst, pin) for inst, pin in net["connections"] if inst != name]
            others = [f"{inst} {pin}" for inst, pin in loads if is_driver(design, macros, inst, pin)]
            if not loads:
                faults.append(f"{name}: net {row['net']} has no load")
            if others:
                faults.append(f"{name}: net {row['net']} has another driver, {', '.join(others[:3])}")

        # Inputs on exactly the listed nets, none left on a tie
        inputs = check_floorplan.signal_pins(macro, "INPUT")
        if set(row["inputs"]) != set(inputs):
            faults.append(f"{name}: the list connects {' '.join(sorted(row['inputs'])) or 'no input'}, "
                          f"the cell's inputs are {' '.join(inputs)}")
        for pin in inputs:
            actual = pin_net.get((name, pin))
            wanted = row["inputs"].get(pin)
            if wanted is not None and actual != wanted:
                faults.append(f"{name} {pin} is on {actual or 'no net'}, the list has {wanted}")
            if actual is not None and tie_driven(actual):
                faults.append(f"{name} {pin} is left on the tie net {actual}")

        # No scan pin or scan port on its nets
        for pin, net_name in instance_pins.get(name, []):
            scan = [f"{inst} {other}" for inst, other in design.nets[net_name]["connections"]
                    if other in scan_pins or (inst == "PIN" and other.startswith("scan_"))]
            if scan:
                faults.append(f"net {net_name} of {name} carries scan pins: {', '.join(scan[:3])}")

        # Farthest load of the output, centre to centre
        origin = check_floorplan.center(component, macros)
        reach = [(check_floorplan.manhattan(origin, point), f"{inst} {pin}") for inst, pin in loads
                 if (point := load_point(design, macros, inst, pin)) is not None]
        distance, load = max(reach) if reach else (0.0, "no load")
        farthest.append((distance, name, load))
        connections = " ".join(f"{pin}={row['inputs'][pin]}" for pin in sorted(row["inputs"]))
        lines.append(f"{name} ({component.master}) drives {row['net']} with {len(loads)} "
                     f"pin{'s' if len(loads) != 1 else ''} from {connections}, farthest {distance:.1f} um "
                     f"({load}), listed {row['distance_um']:.1f} um")

    # Ties of the clusters that gave spares
    planned_ties = {}
    for region, index in sorted(set(restore.values())):
        planned_ties.update(plan_tie_nets(plan, macros, region, index))
        tie_pins = [len([inst for inst, pin in design.nets[tie_net]["connections"] if not is_tie(inst)])
                    for tie_net in plan.tie_nets(region, index) if tie_net in design.nets]
        lines.append(f"{region} {index:02d}: its ties now drive {sum(tie_pins)} pins, "
                     f"{min(tie_pins, default=0)} to {max(tie_pins, default=0)} each (limit {plan.fanout})")

    # Copy of the design with the listed spares tied and open as planned
    restored = copy.copy(design)
    restored.nets = dict(design.nets)
    for name in restore:
        for pin, net_name in instance_pins.get(name, []):
            net = restored.nets[net_name]
            restored.nets[net_name] = dict(net, connections=[(inst, other) for inst, other in net["connections"]
                                                             if inst != name])
    for (name, pin), tie_net in sorted(planned_ties.items()):
        if name in restore and tie_net in restored.nets:
            net = restored.nets[tie_net]
            restored.nets[tie_net] = dict(net, connections=net["connections"] + [(name, pin)])
    print(f"spares: the listed spares ({len(restore)}) put back on their ties in a copy of the DEF, "
          "which is held to the plan")
    check_floorplan.check_spares(report, restored, macros, settings, sources)

    # Figures of the used spares
    summary = [f"{len(used)} spares listed as used, by region: "
               + (", ".join(f"{region} {count}" for region, count in sorted(by_region.items())) or "none")]
    if farthest:
        distance, name, load = max(farthest)
        summary.append(f"largest distance to a load: {distance:.1f} um, {name} to {load}")
    lines = summary + lines + faults[:12]
    if len(faults) > 12:
        lines.append(f"and {len(faults) - 12} more")
    report.result("spares_used", not faults, lines)


def run(level, design, macros, settings, sources, used):
    report = check_floorplan.Report(level, {})
    if used is None:
        check_floorplan.check_spares(report, design, macros, settings, sources)
    else:
        check_used(report, design, macros, settings, sources, used)
    return report.failed()


def self_test(level, design, macros, settings, sources, used, by_list):
    """Faulty copies of the lists, each of which the check must fail: the
    first spare of each list dropped, and an idle spare listed as used."""
    if not used or not all(names for path, names in by_list):
        print("spares: self-test has a list without a used spare to drop: FAIL")
        return False
    faults = []
    for path, names in by_list:
        dropped_name = names[0]
        dropped = {name: row for name, row in used.items() if name != dropped_name}
        faults.append((f"{dropped_name} dropped from {path}", dropped))
    first = sorted(used)[0]
    idle = next((row for row in sources.table or [] if row["name"] not in used and row["master"] == used[first]["master"]),
                None)
    if idle is not None:
        listed = dict(used, **{idle["name"]: dict(used[first], name=idle["name"], region=idle["region"],
                                                  cluster=idle["cluster"])})
        faults.append((f"the idle {idle['name']} listed as used like {first}", listed))
    caught = 0
    for label, faulty in faults:
        print(f"spares: self-test with {label}")
        failed = run(level, design, macros, settings, sources, faulty)
        if failed:
            caught += 1
            print(f"spares: self-test caught {label} in {' '.join(key.split('/')[-1] for key in failed)}")
        else:
            print(f"spares: self-test MISSED {label}: the check passed")
    print(f"spares: self-test caught {caught} of {len(faults)} faults")
    return caught == len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(check_floorplan.CHAINS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--floorplan-def", help="floorplan DEF of the same build (default: beside --def)")
    parser.add_argument("--spares", help="spare table of the same build (default: spares.csv beside --def)")
    parser.add_argument("--vars", nargs="+", required=True, help="the flow's floorplan settings")
    parser.add_argument("--chains", required=True, help="scan chain definition of the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views beyond the kit's (the partition's abstract)")
    parser.add_argument("--used", nargs="+", default=[], help="the lists of used spares (eco_spares.csv) of "
                        "every metal revision, the oldest first")
    parser.add_argument("--self-test", action="store_true", help="also check copies of --used with a spare of "
                        "each list dropped and with an idle spare added, which must fail")
    args = parser.parse_args()
    if args.self_test and not args.used:
        parser.error("--self-test needs --used")

    lefs = check_floorplan_lefs() + args.lef
    for path in [args.def_file, args.chains] + args.vars + lefs + args.used:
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
    used = None
    by_list = []
    if args.used:
        try:
            used, by_list = read_used_lists(args.used)
        except ValueError as error:
            print(f"spares: {error}")
            print(f"SPARES FAIL: {args.level}, unreadable list of used spares")
            return 1
        for path, names in by_list:
            print(f"spares: {len(names)} used spares listed in {path}")
        if len(by_list) > 1:
            print(f"spares: {len(used)} used spares in {len(by_list)} lists")
    macros, _ = check_floorplan.read_lef(lefs)
    settings = check_floorplan.read_settings(args.vars)
    design = check_floorplan.read_def(args.def_file, macros)
    sources = check_floorplan.read_spare_sources(args.def_file, design, macros, args.floorplan_def, args.spares)
    sources.chain_names = chain_names

    failed = run(args.level, design, macros, settings, sources, used)
    tested = self_test(args.level, design, macros, settings, sources, used, by_list) if args.self_test else True
    if failed or not tested:
        reasons = [key.split("/")[-1] for key in failed] + ([] if tested else ["self-test"])
        print(f"SPARES FAIL: {args.level}, {' '.join(reasons)}")
        return 1
    print(f"SPARES PASS: {args.level}" + ("" if used is None else f", {len(used)} used spares as listed"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
