#!/usr/bin/env python3
"""Copy a netlist with one deliberate fault, to show that a gate-level check fails."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")


def instances(text):
    """Cell, name, pin map and span of every instance."""
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2).strip(), pins, match.span()


def set_pin(text, span, pin, net):
    start, end = span
    block = text[start:end]
    block, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), block)
    if count != 1:
        sys.exit("gate_break_netlist.py: no pin %s in the instance at %d" % (pin, start))
    return text[:start] + block + text[end:]


def scan_flops(text):
    return [(name, pins, span) for cell, name, pins, span in instances(text) if SCAN_CELL.match(cell)]


def middle_link(text, preferred=()):
    """A scan flop whose output feeds another scan flop's SI directly: a preferred one, else one
    from the middle of the file."""
    flops = scan_flops(text)
    by_input = {pins.get("SI"): (name, pins, span) for name, pins, span in flops}
    order = [flop for flop in flops if flop[0].lstrip("\\") in preferred]
    for name, pins, span in order + flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        if pins.get("SI") and pins.get("QN") in by_input:
            return (name, pins, span), by_input[pins["QN"]]
    sys.exit("gate_break_netlist.py: no scan flop drives another directly")


def tie_scan_input(text):
    (name, pins, span), _ = middle_link(text)
    print("scan input of %s (was %s) tied to 0" % (name, pins["SI"]))
    return set_pin(text, span, "SI", "1'b0")


def skip_scan_flop(text):
    (name, pins, _), (next_name, next_pins, next_span) = middle_link(text)
    print("%s left out of its chain: SI of %s moved from %s to %s"
          % (name, next_name, next_pins["SI"], pins["SI"]))
    return set_pin(text, next_span, "SI", pins["SI"])


def new_flops(path):
    """The flops that an ECO file adds, from its new-flop lines."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("gate_break_netlist.py: cannot read %s (%s)" % (path, error.strerror))
    return {line.split()[3].lstrip("\\") for line in lines if line.split()[:3] == ["#", "new", "flop"]}


def plain_flop(text, preferred):
    """The skipped flop also becomes the plain flop of the same drive and Vt, as an unstitched ECO flop would be."""
    (name, pins, _), (next_name, next_pins, next_span) = middle_link(text, preferred)
    text = set_pin(text, next_span, "SI", pins["SI"])
    for cell, other, _, (start, end) in instances(text):
        if other == name:
            break
    twin = re.match(r"^SDFHx([123])_ASAP7_75t_(R|L|SL)$", cell)
    if not twin:
        sys.exit("gate_break_netlist.py: %s is a %s, which has no plain twin" % (name, cell))
    plain = "DFFHQNx%s_ASAP7_75t_%s" % twin.groups()
    block = " %s %s (%s);\n" % (plain, name, ",\n    ".join(".%s(%s)" % (pin, pins[pin]) for pin in ("CLK", "D", "QN")))
    print("%s left out of its chain and swapped from %s to %s: SI of %s moved from %s to %s"
          % (name, cell, plain, next_name, next_pins["SI"], pins["SI"]))
    return text[:start] + block + text[end:]


def tie_net(text, net, value):
    """Every cell pin on the net is tied to a constant, so the net reaches nothing."""
    pattern = re.compile(r"\.(\w+)\(%s\)" % re.escape(net))
    text, count = pattern.subn(lambda match: ".%s(1'b%s)" % (match.group(1), value), text)
    if count == 0:
        sys.exit("gate_break_netlist.py: no pin on net %s" % net)
    print("%d pins on net %s tied to %s" % (count, net, value))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--tie-scan-input", action="store_true",
                       help="tie the scan input of a flop in the middle of a chain to 0")
    group.add_argument("--skip-scan-flop", action="store_true",
                       help="take a flop out of its chain by joining its neighbours")
    group.add_argument("--plain-flop", action="store_true",
                       help="take a flop out of its chain and swap it for a plain flop")
    parser.add_argument("--eco-file", help="with --plain-flop, take a new flop of this ECO file where one qualifies")
    group.add_argument("--tie-net", metavar="NET=VALUE",
                       help="tie every cell pin on NET to VALUE (0 or 1)")
    arguments = parser.parse_args()

    try:
        text = open(arguments.source).read()
    except OSError as error:
        sys.exit("gate_break_netlist.py: cannot read %s (%s)" % (arguments.source, error.strerror))
    if arguments.tie_scan_input:
        text = tie_scan_input(text)
    elif arguments.skip_scan_flop:
        text = skip_scan_flop(text)
    elif arguments.plain_flop:
        text = plain_flop(text, new_flops(arguments.eco_file) if arguments.eco_file else set())
    else:
        net, _, value = arguments.tie_net.partition("=")
        if value not in ("0", "1"):
            sys.exit("gate_break_netlist.py: --tie-net wants NET=0 or NET=1")
        text = tie_net(text, net, value)
    with open(arguments.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
