#!/usr/bin/env python3
"""Count the scan flops under a top module, through the netlists of its blocks."""
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit("gate_scan_flops.py: cannot read %s (%s)" % (path, error.strerror))
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            counts = {}
            for cell, _ in INSTANCE.findall(match.group(2)):
                counts[cell] = counts.get(cell, 0) + 1
            modules[match.group(1)] = counts
    return modules


def scan_flops(modules, name):
    total = 0
    for cell, count in modules[name].items():
        if SCAN_CELL.match(cell):
            total += count
        elif cell in modules:
            total += count * scan_flops(modules, cell)
    return total


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gate_scan_flops.py TOP NETLIST...")
    top = sys.argv[1]
    modules = read_modules(sys.argv[2:])
    if top not in modules:
        sys.exit("gate_scan_flops.py: no module %s" % top)
    print(scan_flops(modules, top))


if __name__ == "__main__":
    main()
