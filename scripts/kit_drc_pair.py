"""Writes a GDS of two replay-bank SRAMs stacked back to back as the floorplan stacks
rows 2 and 3 of a bank column: the lower one R0, the upper one mirrored (MX) above it,
their cell outlines the given gap apart. The kit-deck check's fault target runs the
kit's NWell and Metal tables on it with no gap, where they must report markers.

Usage: $PYTHON_EXE scripts/kit_drc_pair.py SRAM_GDS GAP_UM OUT_GDS
"""

import sys

import klayout.db as db

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# Height of the SRAM's LEF outline, which the floorplan stacks by
SRAM_HEIGHT_UM = 136.97


def main():
    source, gap, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    layout = db.Layout()
    layout.read(source)
    sram = layout.cell(SRAM)
    if sram is None:
        sys.exit(f"kit_drc_pair: no cell {SRAM} in {source}")
    top = layout.create_cell("pair")
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.R0, 0.0, 0.0)))
    # MX mirrors y; the mirrored outline then spans -h..0 and is moved up by 2h + gap.
    top.insert(db.DCellInstArray(sram.cell_index(),
                                 db.DTrans(db.DTrans.M0, 0.0, 2 * SRAM_HEIGHT_UM + gap)))
    layout.write(out)
    print(f"kit_drc_pair: {out}, two {SRAM} back to back, {gap} um apart")


if __name__ == "__main__":
    main()
