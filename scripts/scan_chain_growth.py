#!/usr/bin/env python3
"""Hold each scan chain of the ECO top to the chain of the top it changed plus the flops that the ECO put on it."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP_CELL = re.compile(r"^S?DFF?\w*x\d+_ASAP7_75t_(R|L|SL)$")
PASS_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops,", re.M)
PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
NEW_FLOP = re.compile(r"^#\s*new flop\s+(\S+)")
REMOVE = re.compile(r"^remove\s+(\S+)")


class CheckError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))


class Netlist:
    """Flops, buffers and inverters of a flat top module, with their nets."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        text = read(path)
        start = text.find("module ")
        end = text.find("endmodule", start)
        if start < 0 or end < 0:
            raise CheckError("%s: no module" % path)
        for cell, name, body in INSTANCE.findall(text[start:end]):
            if not (FLOP_CELL.match(cell) or PASS_CELL.match(cell)):
                continue
            name = name.strip().lstrip("\\")
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in ("QN", "Y"):
                    self.drivers[net] = name
                elif pin in ("SI", "A"):
                    self.loads.setdefault(net, []).append((name, pin))

    def flops(self):
        return {name for name, (cell, _) in self.cells.items() if FLOP_CELL.match(cell)}

    def next_on_chain(self, name):
        """The next flop on a flop's chain, or its scan output port, through buffers and inverters."""
        pending = [self.cells[name][1].get("QN")]
        seen = set()
        found = []
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            port = PORT.match(net)
            if port and port.group(1) == "out":
                found.append(net)
            for load, pin in self.loads.get(net, []):
                cell, pins = self.cells[load]
                if pin == "SI":
                    found.append(load)
                elif PASS_CELL.match(cell):
                    pending.append(pins.get("Y"))
        if len(found) != 1:
            raise CheckError("%s: %s reaches %d scan inputs or outputs, not one (%s)"
                             % (self.path, name, len(found), ", ".join(found[:4])))
        return found[0]

    def previous_on_chain(self, name):
        net = self.cells[name][1].get("SI")
        for _ in range(64):
            if net is None or PORT.match(net):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return net
            cell, pins = self.cells[driver]
            if FLOP_CELL.match(cell):
                return driver
            net = pins.get("A")
        return net

    def chain(self, name):
        """Index of the scan output that a flop's chain ends at."""
        step = name
        for _ in range(100000):
            step = self.next_on_chain(step)
            port = PORT.match(step)
            if port:
                return int(port.group(2))
        raise CheckError("%s: the chain from %s does not end" % (self.path, name))

    def master(self, name):
        return self.cells[name][0] if name in self.cells else "port"


def chain_lengths(path):
    text = read(path)
    if not re.search(r"^scan shift: PASS", text, re.M):
        raise CheckError("%s: the scan shift did not pass" % path)
    lengths = {int(chain): int(length) for chain, length in CHAIN_LINE.findall(text)}
    if not lengths:
        raise CheckError("%s: no chain lengths" % path)
    return lengths


def plain_name(name):
    # The ECO file spells names as the layout database holds them, with
    # escaped brackets; the netlists hold them plain.
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def eco_flops(path):
    """Flops that the ECO file adds (its new-flop lines) and every instance it removes."""
    added = set()
    removed = set()
    for line in read(path).splitlines():
        match = NEW_FLOP.match(line.strip())
        if match:
            added.add(plain_name(match.group(1)))
        match = REMOVE.match(line.strip())
        if match:
            removed.add(plain_name(match.group(1)))
    return added, removed


def check(arguments):
    base_lengths = chain_lengths(arguments.base_log)
    eco_lengths = chain_lengths(arguments.eco_log)
    if sorted(base_lengths) != sorted(eco_lengths):
        raise CheckError("the %s shift has chains %s, the ECO shift %s"
                         % (arguments.base_name, sorted(base_lengths), sorted(eco_lengths)))
    base = Netlist(arguments.base_netlist)
    eco = Netlist(arguments.eco_netlist)
    base_flops = base.flops()
    eco_flops_found = eco.flops()
    added = eco_flops_found - base_flops
    removed = base_flops - eco_flops_found

    # The netlists and the ECO file must name the same flops.
    failures = []
    listed_added, listed_removed = eco_flops(arguments.eco_file)
    listed_removed &= base_flops
    for text, flops in (("new in the ECO netlist but not a new flop of the ECO file", added - listed_added),
                        ("new flops of the ECO file missing from the ECO netlist", listed_added - added),
                        ("gone from the ECO netlist but not removed by the ECO file", removed - listed_removed),
                        ("removed by the ECO file but still in the ECO netlist", listed_removed - removed)):
        if flops:
            failures.append("%d flops %s: %s" % (len(flops), text, ", ".join(sorted(flops)[:8])))

    # Growth of each chain
    growth = {chain: 0 for chain in base_lengths}
    for name in sorted(added):
        chain = eco.chain(name)
        growth[chain] = growth.get(chain, 0) + 1
        previous = eco.previous_on_chain(name)
        following = eco.next_on_chain(name)
        print("new flop %s (%s) on chain %d, after %s (%s), before %s (%s)"
              % (name, eco.master(name), chain, previous, eco.master(previous), following, eco.master(following)))
    for name in sorted(removed):
        chain = base.chain(name)
        growth[chain] = growth.get(chain, 0) - 1
        print("removed flop %s (%s) from chain %d" % (name, base.master(name), chain))

    print("%-6s %8s %8s %8s %s" % ("chain", arguments.base_name, "ECO", "change", "result"))
    for chain in sorted(base_lengths):
        change = eco_lengths[chain] - base_lengths[chain]
        verdict = "pass" if change == growth.get(chain, 0) else "FAIL, %+d expected" % growth.get(chain, 0)
        print("%-6d %8d %8d %+8d %s" % (chain, base_lengths[chain], eco_lengths[chain], change, verdict))
        if change != growth.get(chain, 0):
            failures.append("chain %d changed by %+d flops, the ECO by %+d" % (chain, change, growth.get(chain, 0)))
    unknown = set(growth) - set(base_lengths)
    if unknown:
        failures.append("ECO flops on chains %s, which the shift did not run" % sorted(unknown))
    print("%d flops added, %d removed; %d flops on the chains of the %s top, %d on those of the ECO top"
          % (len(added), len(removed), sum(base_lengths.values()), arguments.base_name, sum(eco_lengths.values())))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-name", default="1.0", help="release of the top that the ECO changed")
    parser.add_argument("--base-log", required=True, help="scan shift log of the top that the ECO changed")
    parser.add_argument("--eco-log", required=True, help="scan shift log of the ECO top")
    parser.add_argument("--base-netlist", required=True, help="final netlist of the top that the ECO changed")
    parser.add_argument("--eco-netlist", required=True, help="final netlist of the ECO top")
    parser.add_argument("--eco-file", required=True, help="the ECO file, with its new-flop and remove lines")
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except CheckError as error:
        print("SCAN CHAINS FAIL: not checked: %s" % error)
        return 2
    for failure in failures:
        print("FAIL %s" % failure)
    print("SCAN CHAINS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
