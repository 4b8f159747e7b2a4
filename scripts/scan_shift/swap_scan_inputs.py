#!/usr/bin/env python3
"""Writes a copy of a netlist in which two chain cells' scan inputs (SCD) are swapped."""

import argparse
import pathlib
import re
import sys


def verilog_name(database_name):
    # The database escapes brackets, the netlist writes the name as an escaped identifier.
    return "\\" + database_name.replace("\\", "") + " "


def chain_cell(cell_file, chain, position):
    for line in cell_file.read_text().splitlines():
        index, place, name = line.split(maxsplit=2)
        if int(index) == chain and int(place) == position:
            return name
    sys.exit(f"{cell_file} has no cell {position} on chain {chain}")


def scan_input_span(text, name):
    declarations = list(re.finditer(re.escape(verilog_name(name)) + r"\s*\(", text))
    if len(declarations) != 1:
        sys.exit(f"instance {name} found {len(declarations)} times in the netlist")
    start = declarations[0].start()
    end = text.find(");", start)
    match = re.compile(r"\.SCD\(\s*(\\\S+ |[^\s()]+)\s*\)").search(text, start, end)
    if match is None:
        sys.exit(f"instance {name} has no SCD connection")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("cells", type=pathlib.Path, help="chain, position and name of every chain cell")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--first", default="0:100", help="chain:position of the first cell")
    parser.add_argument("--second", default="1:200", help="chain:position of the second cell")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    names = []
    for choice in (arguments.first, arguments.second):
        chain, position = (int(part) for part in choice.split(":"))
        names.append(chain_cell(arguments.cells, chain, position))

    # Swap the later span first, so that the earlier one keeps its offsets.
    spans = sorted((scan_input_span(text, name), name) for name in names)
    (first_start, first_end), first_name = spans[0]
    (second_start, second_end), second_name = spans[1]
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    text = text[:second_start] + first_net + text[second_end:]
    text = text[:first_start] + second_net + text[first_end:]

    print(f"swapped SCD of {first_name} ({first_net.strip()}) and {second_name} ({second_net.strip()})")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
