#!/usr/bin/env python3
"""Writes the partition's supply feed points from the top's M6 to M7 vias over its copies."""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
PIN_LAYER = "M6"
FEED_LAYER = "M7"
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}


def fail(message):
    sys.exit("partition_sources: FAIL " + message)


def sections(path):
    """Returns the DEF's units, die area and the text of its VIAS, COMPONENTS and SPECIALNETS."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail("no UNITS or DIEAREA in " + path)
    parts = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        parts[name] = found.group(1) if found else ""
    scale = float(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    return scale, box, parts


def via_layers(text):
    """Returns the layers of each via that the DEF defines."""
    layers = {}
    for entry in text.split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if found:
            layers[name.group(1)] = set(found.groups())
        else:
            layers[name.group(1)] = set(re.findall(r"\+ RECT (\S+)", entry))
    return layers


def special_wiring(text, scale):
    """Returns the straight wires and the vias of each special net, in um."""
    wires = {}
    vias = {}
    net = None
    for entry in text.split(";"):
        tokens = entry.split()
        if len(tokens) >= 2 and tokens[0] == "-":
            net = tokens[1]
            wires.setdefault(net, [])
            vias.setdefault(net, [])
            tokens = tokens[2:]
        layer = None
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in WIRING_KEYWORDS:
                layer = tokens[index + 1]
                width = int(tokens[index + 2]) / scale
                point = None
                index += 3
            elif token == "+":
                keyword = tokens[index + 1]
                if keyword in WIRING_KEYWORDS:
                    index += 1
                elif keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
                    layer = None
                    index += 3
                else:
                    fail("unread special wiring '+ %s' on net %s" % (keyword, net))
            elif layer is None:
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0]) / scale
                y = point[1] if values[1] == "*" else int(values[1]) / scale
                if point is not None:
                    wires[net].append((layer, width, point, (x, y)))
                point = (x, y)
                index = close + 1
            elif token == "DO":
                fail("via arrays (DO ... BY) on net %s are not read" % net)
            elif point is not None:
                vias[net].append((token, point))
                index += 1
            else:
                fail("unread token '%s' on net %s" % (token, net))
    return wires, vias


def placed_copies(text, master, scale):
    """Returns the name and origin of each placed instance of the master."""
    copies = []
    for entry in text.split(";"):
        found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not found or found.group(2) != master:
            continue
        name, _, x, y, orient = found.groups()
        if orient != "N":
            fail("%s is placed %s, and only N is read" % (name, orient))
        copies.append((name, int(x) / scale, int(y) / scale))
    return sorted(copies)


def feed_points(top_def, master, size):
    """Returns the top's M6 to M7 vias over each copy, per net, in the copy's coordinates."""
    scale, _, parts = sections(top_def)
    layers = via_layers(parts["VIAS"])
    _, vias = special_wiring(parts["SPECIALNETS"], scale)
    copies = placed_copies(parts["COMPONENTS"], master, scale)
    if not copies:
        fail("no instance of %s in %s" % (master, top_def))
    points = {}
    for net in NETS:
        if not vias.get(net):
            fail("no vias on %s in %s" % (net, top_def))
        for name, x0, y0 in copies:
            found = set()
            for via, (x, y) in vias[net]:
                if via not in layers:
                    fail("via %s on %s is not defined in %s" % (via, net, top_def))
                if not {PIN_LAYER, FEED_LAYER} <= layers[via]:
                    continue
                if x0 <= x <= x0 + size[0] and y0 <= y <= y0 + size[1]:
                    found.add((round(x - x0, 3), round(y - y0, 3)))
            if not found:
                fail("no %s to %s via of %s over %s" % (PIN_LAYER, FEED_LAYER, net, name))
            points.setdefault(net, {})[name] = found
    return copies, points


def compare_copies(copies, points):
    """Fails unless every copy has the same points as the first."""
    first = copies[0][0]
    for net in NETS:
        reference = points[net][first]
        for name, _, _ in copies[1:]:
            own = points[net][name]
            if own != reference:
                missing = sorted(reference - own)
                extra = sorted(own - reference)
                example = (missing or extra)[0]
                fail("%s of %s has %d of %s's %d points and %d others (first difference at %.3f, %.3f)"
                     % (net, name, len(reference & own), first, len(reference), len(extra), *example))


def check_on_pins(partition_def, scale, parts, points):
    """Fails unless every point lies on an M6 strap of its net and every strap has a point."""
    wires, _ = special_wiring(parts["SPECIALNETS"], scale)
    for net in NETS:
        straps = [(width, a, b) for layer, width, a, b in wires.get(net, [])
                  if layer == PIN_LAYER and a[1] == b[1]]
        if not straps:
            fail("no %s straps of %s in %s" % (PIN_LAYER, net, partition_def))
        fed = set()
        for x, y in points[net]:
            hits = [index for index, (width, a, b) in enumerate(straps)
                    if min(a[0], b[0]) <= x <= max(a[0], b[0]) and abs(y - a[1]) <= width / 2]
            if not hits:
                fail("%s point (%.3f, %.3f) lies on no %s strap of %s" % (net, x, y, PIN_LAYER, partition_def))
            fed.update(hits)
        if len(fed) != len(straps):
            _, a, _ = straps[min(set(range(len(straps))) - fed)]
            fail("%s strap at y %.3f of %s has no feed point" % (net, a[1], partition_def))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("out")
    parser.add_argument("--master", default="fec_decoder")
    args = parser.parse_args()

    scale, box, parts = sections(args.partition_def)
    size = (box[2] - box[0], box[3] - box[1])
    copies, points = feed_points(args.top_def, args.master, size)
    compare_copies(copies, points)
    first = copies[0][0]
    shared = {net: sorted(points[net][first]) for net in NETS}
    check_on_pins(args.partition_def, scale, parts, shared)

    with open(args.out, "w") as out:
        out.write("# Supply feed points of %s for the sign-off drop analysis.\n" % args.master)
        out.write("# Generated by scripts/partition_sources.py; do not edit by hand.\n")
        out.write("# Top: %s\n" % args.top_def)
        out.write("# Partition: %s\n" % args.partition_def)
        out.write("# Each point is a via from the top's M7 straps to the partition's M6 pins, in\n")
        out.write("# the partition's coordinates, and %s have the same points.\n"
                  % ", ".join(name for name, _, _ in copies))
        out.write("\n[power]\n")
        for net in NETS:
            entries = ", ".join('["%s", %.3f, %.3f]' % (PIN_LAYER, x, y) for x, y in shared[net])
            out.write("sources.%s = [%s]\n" % (net, entries))
    print("partition_sources: %d copies, %d VDD and %d VSS points each"
          % (len(copies), len(shared["VDD"]), len(shared["VSS"])))


if __name__ == "__main__":
    main()
