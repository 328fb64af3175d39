#!/usr/bin/env python3
"""Utilization of a routed partition: standard cells, spares included and
fill and decap aside, and macros over the core."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_files", nargs="+", required=True, help="routed DEF of each partition")
    parser.add_argument("--vars", nargs="*", default=[], help="the flow's settings, for CORE_AREA")
    parser.add_argument("--goal", type=float, default=check_floorplan.UTILIZATION_GOAL, help="percent")
    parser.add_argument("--tolerance", type=float, default=check_floorplan.UTILIZATION_TOLERANCE,
                        help="percent either side of the goal")
    args = parser.parse_args()

    lefs = check_floorplan_lefs()
    for path in args.def_files + lefs + args.vars:
        if not os.path.exists(path):
            print(f"utilization: {path} is missing")
            print("UTILIZATION FAIL: missing input")
            return 1
    macros, _ = check_floorplan.read_lef(lefs)
    settings = check_floorplan.read_settings(args.vars)

    failures = 0
    for path in args.def_files:
        design = check_floorplan.read_def(path, macros)
        core = check_floorplan.core_box(design, settings)
        cells, area, macro_area, unknown = check_floorplan.cell_area(design, macros)
        if core is None or unknown:
            print(f"utilization: {design.name}: no core, or masters without a view: {' '.join(sorted(unknown)[:8])}")
            failures += 1
            continue
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        figure = 100.0 * (area + macro_area) / core_area
        low = args.goal - args.tolerance
        high = args.goal + args.tolerance
        outside = figure < low or figure > high
        failures += outside
        print(f"utilization: {design.name}: {cells} cells of {area:.0f} um2 and macros of {macro_area:.0f} um2 "
              f"over a core of {core_area:.0f} um2: {figure:.2f}% (allowed {low:.1f}% to {high:.1f}%)"
              + (" outside" if outside else ""))

        # Spares and their ties count as cells
        spares = [component for name, component in design.components.items() if check_floorplan.is_spare(name)]
        spare_area = sum(macros[component.master].width * macros[component.master].height for component in spares)
        print(f"utilization: {design.name}: of which {len(spares)} spare cells and ties of {spare_area:.0f} um2, "
              f"{100.0 * spare_area / core_area:.2f}% of the core")
    if failures:
        print(f"UTILIZATION FAIL: {failures} of {len(args.def_files)} partitions")
        return 1
    print(f"UTILIZATION PASS: {len(args.def_files)} partitions")
    return 0


def check_floorplan_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        check_floorplan.MEMORY_MASTER + ".lef")
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"), sram]


if __name__ == "__main__":
    sys.exit(main())
