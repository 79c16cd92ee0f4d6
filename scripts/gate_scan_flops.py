#!/usr/bin/env python3
"""Count the flops under a top module that scan chains must hold, through the netlists of its blocks."""
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PLAIN_INSTANCE = re.compile(r"^\s*(DFF\w*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
BUFFER_INSTANCE = re.compile(r"^\s*(?:BUF|HB)\w*_ASAP7_75t_(?:R|L|SL)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_modules(paths):
    modules = {}
    plain = {}
    buffers = {}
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
            plain[match.group(1)] = {
                name.lstrip("\\"): (cell, dict(PIN.findall(body)))
                for cell, name, body in PLAIN_INSTANCE.findall(match.group(2))}
            buffers[match.group(1)] = {}
            for body in BUFFER_INSTANCE.findall(match.group(2)):
                pins = dict(PIN.findall(body))
                if "A" in pins and "Y" in pins:
                    buffers[match.group(1)][pins["Y"]] = pins["A"]
    return modules, plain, buffers


def synchronizer_stages(flops, buffers):
    """Plain flops that form a two-flop synchronizer: PATH.u_first drives the D of PATH.u_second,
    directly or through the buffers that hold repair adds."""
    stages = set()
    for name, (_, pins) in flops.items():
        if not name.endswith(".u_first"):
            continue
        second = flops.get(name[:-len("u_first")] + "u_second")
        if not second or not pins.get("QN"):
            continue
        net = second[1].get("D")
        for _ in range(16):
            if net not in buffers:
                break
            net = buffers[net]
        if net == pins["QN"]:
            stages.add(name)
            stages.add(name[:-len("u_first")] + "u_second")
    return stages


def chain_flops(modules, plain, buffers, name, path, outside):
    """Scan flops, and plain flops outside the synchronizers, which no chain can hold."""
    stages = synchronizer_stages(plain[name], buffers[name])
    for flop, (cell, _) in sorted(plain[name].items()):
        if flop not in stages:
            outside.append("%s%s (%s)" % (path, flop, cell))
    total = len(plain[name]) - len(stages)
    for cell, count in modules[name].items():
        if SCAN_CELL.match(cell):
            total += count
        elif cell in modules:
            total += count * chain_flops(modules, plain, buffers, cell, "%s%s/" % (path, cell), outside)
    return total


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gate_scan_flops.py TOP NETLIST...")
    top = sys.argv[1]
    modules, plain, buffers = read_modules(sys.argv[2:])
    if top not in modules:
        sys.exit("gate_scan_flops.py: no module %s" % top)
    outside = []
    total = chain_flops(modules, plain, buffers, top, "", outside)
    for flop in sorted(set(outside)):
        sys.stderr.write("gate_scan_flops.py: plain flop outside the synchronizers: %s\n" % flop)
    print(total)


if __name__ == "__main__":
    main()
