"""Counts the markers of a kit DRC report (.lyrdb) by rule and fails on any marker.

A missing report, or a log without the deck's closing "completed in" line, fails too, since
then the deck did not finish.

Usage: python3 scripts/kit_drc_count.py REPORT.lyrdb LOG
"""

import collections
import re
import sys
from pathlib import Path


def main():
    report, log = Path(sys.argv[1]), Path(sys.argv[2])
    if not report.is_file():
        sys.exit(f"kit deck: no report {report}")
    if not log.is_file() or "completed in" not in log.read_text(errors="replace"):
        sys.exit(f"kit deck: {log} does not show a finished run")
    text = report.read_text(errors="replace")
    rules = re.findall(r"<category>'?([^<']+)'?</category>", text)
    if "<items>" not in text:
        sys.exit(f"kit deck: {report} has no item list")
    counts = collections.Counter(rules)
    found = ", ".join(f"{count} {rule}" for rule, count in sorted(counts.items())) or "none"
    print(f"kit deck markers in {report.name}: {found}")
    sys.exit(1 if counts else 0)


if __name__ == "__main__":
    main()
