"""Checks that every shape of the GDS, through the whole hierarchy, lies inside the die
outline of the DEF, and prints the worst overhang of each layer that leaves it.

Usage: $PYTHON_EXE scripts/check_gds_outline.py GDS DEF TOPCELL
"""

import re
import sys
import xml.etree.ElementTree as ElementTree
from os import environ
from pathlib import Path

import klayout.db as db


def die_area(def_path):
    units = None
    with open(def_path, errors="replace") as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return db.DBox(x1, y1, x2, y2)
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"gds outline: no UNITS and rectangular DIEAREA in {def_path}")


# Layer names from the kit's layer properties, for the report only
def layer_names():
    names = {}
    properties = Path(environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if properties.is_file():
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            if name and source:
                names[source.split("@")[0].strip()] = name.strip()
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, def_path, top_name = sys.argv[1:]
    die = die_area(def_path)

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None or top.bbox().empty():
        sys.exit(f"gds outline: no cell {top_name} with shapes in {gds}")
    dbu = layout.dbu
    die_dbu = die.to_itype(dbu)
    print(f"gds outline: {gds}, top cell {top_name}, die ({die.left:g}, {die.bottom:g}) ({die.right:g}, {die.top:g}) um "
          f"from {def_path}")

    # The frame around the die, so that the query descends only into instances at the edge
    frame = db.Region(die_dbu.enlarged(10 * die_dbu.width(), 10 * die_dbu.height())) - db.Region(die_dbu)

    names = layer_names()
    outside_layers = 0
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                               layout.get_info(index).datatype))
    print(f"{'layer':<22} {'shapes out':>10} {'W/E/S/N um':>23} {'worst um':>9}  side   shape (um), cell")
    for index in layers:
        info = layout.get_info(index)
        source = f"{info.layer}/{info.datatype}"
        label = f"{names.get(source, '?')} {source}"
        extent = top.bbox(index)
        if extent.empty() or die_dbu.contains(extent.p1) and die_dbu.contains(extent.p2):
            continue

        outside = 0
        worst = (0, "", None, "")
        by_side = {"west": 0, "east": 0, "south": 0, "north": 0}
        shapes = db.RecursiveShapeIterator(layout, top, index, frame, True)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            reach = {"west": die_dbu.left - box.left, "east": box.right - die_dbu.right,
                     "south": die_dbu.bottom - box.bottom, "north": box.top - die_dbu.top}
            side = max(reach, key=reach.get)
            if reach[side] > 0:
                outside += 1
                by_side[side] = max(by_side[side], reach[side])
                if reach[side] > worst[0]:
                    worst = (reach[side], side, box.to_dtype(dbu), layout.cell(shapes.cell_index()).name)
            shapes.next()

        # A zero-area shape (a text) on the die edge ends up here without reaching past it.
        if not outside:
            continue
        outside_layers += 1
        reach, side, box, cell = worst
        sides = "/".join(f"{value * dbu:.2f}" for value in by_side.values())
        print(f"{label:<22} {outside:>10} {sides:>23} {reach * dbu:>9.3f}  {side:<5}  ({box.left:.3f}, {box.bottom:.3f}) "
              f"({box.right:.3f}, {box.top:.3f}), {cell}")

    if outside_layers:
        print(f"check_gds_outline: FAIL, shapes on {outside_layers} layers reach past the die outline")
        sys.exit(1)
    print(f"check_gds_outline: PASS, every shape on {len(layers)} layers lies inside the die outline")


if __name__ == "__main__":
    main()
