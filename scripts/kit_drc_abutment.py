"""Writes a GDS in which the block has neighbours abutting its outline on every side, for the
kit's NWell and Metal tables.

Two copies of the block abut it, one on the east edge and one on the north edge, so each edge
of the block meets the opposite edge of a block built the same way. The four edges left free
(west and south of the block, east of the east copy, north of the north copy) meet rows of the
kit's decap cells whose outlines touch the block's outline, as the chip's own rows would, with
the cell's n-well on the side facing the block. Along those edges a minimum-width wire on each
of Metal2 to TopMetal1 runs flush with the outline, leaving out the layer of that edge's pins.

Usage: $PYTHON_EXE scripts/kit_drc_abutment.py GDS DEF TOPCELL OUT_GDS
"""

import sys

import klayout.db as db

from check_gds_outline import die_area

TOP = "abutment"
ROW_CELL = "sg13g2_decap_8"
ROW_HEIGHT = 3.78
# Decap cells across a column of the west and east strips
COLUMN_CELLS = 4

# Layer, datatype and minimum width of the flush wires
WIRES = {"Metal2": (10, 0, 0.20), "Metal3": (30, 0, 0.20), "Metal4": (50, 0, 0.20), "Metal5": (67, 0, 0.20),
         "TopMetal1": (126, 0, 1.64)}
# Pins lie on Metal3 on the west and east edges and on Metal2 on the south edge.
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": None}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gds, def_path, top_name, out = sys.argv[1:]
    die = die_area(def_path)
    width, height = die.width(), die.height()

    layout = db.Layout()
    layout.read(gds)
    block = layout.cell(top_name)
    row_cell = layout.cell(ROW_CELL)
    if block is None or row_cell is None:
        sys.exit(f"kit_drc_abutment: {gds} lacks {top_name} or {ROW_CELL}")
    cell_width = row_cell.dbbox(layout.layer(189, 4)).width()
    top = layout.create_cell(TOP)

    def place(cell, x, y, mirror_x=False):
        rotation = db.DTrans.M0 if mirror_x else db.DTrans.R0
        offset = ROW_HEIGHT if mirror_x else 0.0
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(rotation, x, y + offset)))

    # Block and its two copies
    place(block, 0.0, 0.0)
    place(block, width, 0.0)
    place(block, 0.0, height)

    # Rows along the free edges
    # R0 has VDD and the n-well at the top, the mirrored row at the bottom.
    rows = int(height / ROW_HEIGHT + 0.999)
    for column_x in (-COLUMN_CELLS * cell_width, 2 * width):
        for row in range(rows):
            for index in range(COLUMN_CELLS):
                place(row_cell, column_x + index * cell_width, row * ROW_HEIGHT, mirror_x=row % 2 == 1)
    # The south rows start one cell east of the block's corner. The decap cells' n-wells
    # reach 0.39 um past their own outline, so a south row there met the west column's
    # n-well 1.36 um away, a marker between the two neighbours that says nothing of the
    # block (NW.b1 at the south-west corner on release 1.1's development run).
    cells = int(width / cell_width + 0.999)
    for index in range(cells):
        x = index * cell_width
        if index == 0:
            place(row_cell, x, 2 * height, mirror_x=True)
            place(row_cell, x, 2 * height + ROW_HEIGHT)
            continue
        place(row_cell, x, -ROW_HEIGHT)
        place(row_cell, x, -2 * ROW_HEIGHT, mirror_x=True)
        place(row_cell, x, 2 * height, mirror_x=True)
        place(row_cell, x, 2 * height + ROW_HEIGHT)

    # Flush wires
    edges = {"west": db.DBox(-1, 0, 0, height), "south": db.DBox(0, -1, width, 0),
             "east": db.DBox(2 * width, 0, 2 * width + 1, height), "north": db.DBox(0, 2 * height, width, 2 * height + 1)}
    for side, edge in edges.items():
        for name, (number, datatype, wire_width) in WIRES.items():
            if PIN_LAYERS[side] == name:
                continue
            shapes = top.shapes(layout.layer(number, datatype))
            # The west wire reaches down to the south one, so that the two meet as a corner.
            if side in ("west", "east"):
                x = edge.right - wire_width if side == "west" else edge.left
                bottom = edge.bottom - wire_width if side == "west" else edge.bottom
                shapes.insert(db.DBox(x, bottom, x + wire_width, edge.top))
            else:
                y = edge.top - wire_width if side == "south" else edge.bottom
                shapes.insert(db.DBox(edge.left, y, edge.right, y + wire_width))

    layout.write(out)
    print(f"kit_drc_abutment: {out}, {top_name} with copies at ({width:g}, 0) and (0, {height:g}), "
          f"{ROW_CELL} rows and flush wires on the free edges")


if __name__ == "__main__":
    main()
