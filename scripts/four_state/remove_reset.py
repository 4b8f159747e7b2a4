#!/usr/bin/env python3
"""Writes a copy of an RTL file in which one register's reset assignment is removed."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("register")
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    lines = arguments.source.read_text().splitlines(keepends=True)
    assignment = re.compile(r"^(\s*)" + re.escape(arguments.register) + r"\s*<=[^;]*;")

    # The assignment must be the first statement of a reset branch, so that
    # the copy differs from the source in exactly that reset.
    matches = []
    for index, line in enumerate(lines):
        if not assignment.match(line):
            continue
        previous = lines[index - 1] if index else ""
        if re.search(r"if\s*\(\s*!\s*\w+\s*\)\s*(begin)?\s*$", previous):
            matches.append(index)
    if len(matches) != 1:
        sys.exit(f"expected one reset assignment of {arguments.register} in {arguments.source}, found {len(matches)}")

    index = matches[0]
    indent = assignment.match(lines[index]).group(1)
    print(f"{arguments.source}:{index + 1}: removed '{lines[index].strip()}'")
    lines[index] = indent + ";\n"
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(lines))


if __name__ == "__main__":
    main()
