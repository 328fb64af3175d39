#!/usr/bin/env python3
"""Two small layouts that the strict antenna check must fail.

case_plain.gds: an inverter whose input carries 400 um of Metal2.
case_diode.gds: the same, with a diode that joins the wire only through
Metal3, which the kit's deck as shipped passes.
"""

import argparse
import os

import klayout.db as db


def build(stdcells, path, with_diode):
    layout = db.Layout()
    layout.dbu = stdcells.dbu
    top = layout.create_cell("antenna_case")
    cells = [("sg13g2_inv_1", 0.0)] + ([("sg13g2_antennanp", 2.88)] if with_diode else [])
    for name, x in cells:
        target = layout.create_cell(name)
        target.copy_tree(stdcells.cell(name))
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0.0)))
    via1, metal2, via2, metal3 = (layout.layer(number, 0) for number in (19, 10, 29, 30))

    # Put a via on the inverter's input and run Metal2 west from it
    top.shapes(via1).insert(db.DBox(0.375, 1.59, 0.565, 1.78))
    top.shapes(metal2).insert(db.DBox(-400.0, 1.535, 0.62, 1.835))

    # Join the diode to that wire through Metal3 alone
    if with_diode:
        top.shapes(via1).insert(db.DBox(3.29, 1.59, 3.48, 1.78))
        top.shapes(metal2).insert(db.DBox(3.18, 1.535, 3.59, 1.835))
        top.shapes(via2).insert(db.DBox(3.29, 1.59, 3.48, 1.78))
        top.shapes(via2).insert(db.DBox(-0.5, 1.59, -0.31, 1.78))
        top.shapes(metal3).insert(db.DBox(-0.6, 1.5, 3.59, 1.87))
    layout.write(path)
    print(f"antenna_case: {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the layouts")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    stdcells = db.Layout()
    stdcells.read(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    build(stdcells, os.path.join(args.out, "case_plain.gds"), False)
    build(stdcells, os.path.join(args.out, "case_diode.gds"), True)


if __name__ == "__main__":
    main()
