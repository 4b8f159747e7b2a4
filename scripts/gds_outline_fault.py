"""Writes a copy of the GDS with one Metal5 shape reaching 1 um past the east edge of the die,
inside a cell of its own, so that the outline check must find it through the hierarchy.

Usage: $PYTHON_EXE scripts/gds_outline_fault.py GDS DEF TOPCELL OUT_GDS
"""

import sys

import klayout.db as db

from check_gds_outline import die_area


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gds, def_path, top_name, out = sys.argv[1:]
    die = die_area(def_path)

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds outline fault: no cell {top_name} in {gds}")

    fault = layout.create_cell("outline_fault")
    fault.shapes(layout.layer(67, 0)).insert(db.DBox(-2.0, -0.5, 1.0, 0.5))
    top.insert(db.DCellInstArray(fault.cell_index(), db.DTrans(die.right, die.center().y)))
    layout.write(out)
    print(f"gds outline fault: {out}, Metal5 box (-2, -0.5) (1, 0.5) um in cell outline_fault at "
          f"({die.right:g}, {die.center().y:g})")


if __name__ == "__main__":
    main()
