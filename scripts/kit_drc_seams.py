"""Counts the markers of the kit's tables on the abutment layout by seam and rule, and fails on
any marker. A missing report, or a table's log without the deck's closing "completed in" line,
fails too, since then that table did not finish.

Usage: $PYTHON_EXE scripts/kit_drc_seams.py DEF TOPCELL REPORT.lyrdb TABLE_LOG...
"""

import collections
import sys
from pathlib import Path

import klayout.rdb as rdb

from check_gds_outline import die_area

# A marker this close to a seam is counted at that seam.
SEAM_REACH = 5.0


def bounding_box(value):
    for test, read in (("is_edge_pair", "edge_pair"), ("is_polygon", "polygon"), ("is_box", "box"),
                       ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, read)()
            return shape if read == "box" else shape.bbox()
    return None


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, top, report, logs = sys.argv[1], sys.argv[2], Path(sys.argv[3]), [Path(log) for log in sys.argv[4:]]
    die = die_area(def_path)
    width, height = die.width(), die.height()

    # Seams of the abutment layout, as the block's edge and what meets it
    seams = {
        "west edge, decap rows": (0.0, 0.0, 0.0, height),
        "south edge, decap rows": (0.0, 0.0, width, 0.0),
        "east edge, copy's west edge": (width, 0.0, width, height),
        "north edge, copy's south edge": (0.0, height, width, height),
        "east edge, decap rows": (2 * width, 0.0, 2 * width, height),
        "north edge, decap rows": (0.0, 2 * height, width, 2 * height),
    }

    counts = collections.Counter()
    examples = {}
    failures = [f"{log} does not show a finished run" for log in logs
                if not log.is_file() or "completed in" not in log.read_text(errors="replace")]
    if not report.is_file():
        failures.append(f"no report {report}")
    else:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name().strip("'")
            cell = database.cell_by_id(item.cell_id()).name()
            place = f"inside cell {cell}"
            for value in item.each_value():
                box = bounding_box(value)
                if box is None or cell != top:
                    continue
                place = "away from the seams"
                for seam, (x1, y1, x2, y2) in seams.items():
                    if (box.left <= x2 + SEAM_REACH and box.right >= x1 - SEAM_REACH
                            and box.bottom <= y2 + SEAM_REACH and box.top >= y1 - SEAM_REACH):
                        place = seam
                        break
                examples.setdefault((place, rule), box)
                break
            counts[(place, rule)] += 1

    for (place, rule), count in sorted(counts.items()):
        box = examples.get((place, rule))
        where = f" e.g. ({box.left:.2f}, {box.bottom:.2f}) ({box.right:.2f}, {box.top:.2f})" if box else ""
        print(f"  {place:<32} {rule:<8} {count:>6}{where}")
    for failure in failures:
        print(f"kit deck abutment: {failure}")
    total = sum(counts.values())
    if failures or total:
        print(f"check_kit_drc_abutment: FAIL, {total} markers in {report.name}")
        sys.exit(1)
    print(f"check_kit_drc_abutment: PASS, no marker in {report.name}")


if __name__ == "__main__":
    main()
