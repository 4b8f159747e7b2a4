"""Finds the read mux's decode of offset 0 in the released netlist."""

import os
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
ADDRESS = r"u_ahb.address[%d]"
ADDRESS_BITS = 10


def read_netlist(path):
    instances = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
    return instances


def read_functions(path):
    cells = {}
    cell = pin = None
    pattern = r'cell\s*\(\s*"?(\w+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|direction\s*:\s*"?(\w+)"?|function\s*:\s*"([^"]+)"'
    for match in re.finditer(pattern, open(path).read()):
        cell_name, pin_name, direction, function = match.groups()
        if cell_name:
            cell = cell_name
            cells[cell] = {"direction": {}, "function": {}}
        elif pin_name:
            pin = pin_name
        elif direction:
            cells[cell]["direction"][pin] = direction
        else:
            cells[cell]["function"][pin] = function
    return cells


def main():
    netlist, liberty = sys.argv[1], sys.argv[2]
    instances = read_netlist(netlist)
    cells = read_functions(liberty)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(cell, {}).get("direction", {}).get(pin) == "output":
                drivers[net] = (name, pin)

    # Random values at registers, ports and macro outputs, with the address register at 0
    # in half the patterns. Simulation only finds the net: the sign-off's equivalence
    # check proves the edit that uses it.
    random.seed(1)
    at_zero = random.getrandbits(PATTERNS)
    leaves = {ADDRESS % bit: random.getrandbits(PATTERNS) & ~at_zero for bit in range(ADDRESS_BITS)}
    values = {}

    def value(net):
        if net in values:
            return values[net]
        cell = None
        if net in drivers:
            name, pin = drivers[net]
            cell, pins = instances[name]
        if cell is None or cell.startswith("sg13g2_sdf") or "function" not in cells[cell] \
                or pin not in cells[cell]["function"]:
            if net not in leaves:
                leaves[net] = random.getrandbits(PATTERNS)
            result = leaves[net]
        else:
            function = cells[cell]["function"][pin]
            inputs = {}
            for input_pin, input_net in pins.items():
                if cells[cell]["direction"].get(input_pin) == "input":
                    inputs[input_pin] = value(input_net)
            expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", lambda m: "inputs['%s']" % m.group(1), function)
            expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            result = eval(expression) & MASK
        values[net] = result
        return result

    value("hrdata[0]")
    missing = [ADDRESS % bit for bit in range(ADDRESS_BITS) if ADDRESS % bit not in values]
    if missing:
        sys.exit("decode: the cone of hrdata[0] does not reach %s" % " ".join(missing))

    # Decode of offset 0
    # Either polarity serves a mux select. The net with the fewest loads is taken, since
    # the kit allows eight and the edit adds two.
    zero = MASK
    for bit in range(ADDRESS_BITS):
        zero &= ~leaves[ADDRESS % bit]
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(cell, {}).get("direction", {}).get(pin) == "input":
                loads[net] = loads.get(net, 0) + 1
    found = []
    for net, result in values.items():
        if result == zero:
            found.append((loads.get(net, 0), net, "high"))
        elif result == ~zero & MASK:
            found.append((loads.get(net, 0), net, "low"))
    if not found:
        sys.exit("decode: no net in the cone of hrdata[0] is high or low exactly at offset 0")
    found.sort()
    for count, net, level in found:
        print("decode: %s is %s at offset 0 and has %d loads" % (net, level, count), file=sys.stderr)
    print("%s %s" % (found[0][1], found[0][2]))


if __name__ == "__main__":
    main()
