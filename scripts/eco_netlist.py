#!/usr/bin/env python3
"""Write the ECO file that turns a routed netlist into the function of a new synthesis."""

import argparse
import fnmatch
import gzip
import os
import random
import re
import sys
import time

PROGRAM = "scripts/eco_netlist.py"
CONSTANTS = {"1'b0": 0, "1'b1": 1}
PHYSICAL_MASTERS = ("TAPCELL*", "FILLER*", "DECAP*")


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def odb_name(escaped):
    """Escaped Verilog identifier as the layout database names it."""
    return escaped.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Boolean functions of the Liberty files
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'()*&+|^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            fail("cannot read the function %r" % text)
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def or_level():
        node = and_level()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_level())
        return node

    def and_level():
        node = xor_level()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, xor_level())

    def xor_level():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() is None:
            fail("function %r ends early" % text)
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = or_level()
            if peek() != ")":
                fail("unbalanced function %r" % text)
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("var", token)
        else:
            fail("cannot read the function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = or_level()
    if index != len(tokens):
        fail("cannot read the function %r" % text)
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def python_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(M ^ %s)" % python_expression(tree[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_expression(tree[1], names), operator, python_expression(tree[2], names))


def compile_function(tree):
    """Function of bit-parallel words: (callable(M, *inputs), input names)."""
    variables = function_variables(tree)
    names = {variable: "v%d" % number for number, variable in enumerate(variables)}
    source = "lambda M%s: %s" % ("".join(", " + names[variable] for variable in variables),
                                 python_expression(tree, names))
    return eval(source), variables


COMPILED = {}


def evaluate(tree, values, mask):
    if tree not in COMPILED:
        COMPILED[tree] = compile_function(tree)
    function, variables = COMPILED[tree]
    return function(mask, *[values[variable] for variable in variables])


# Liberty reading
LIB_CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', re.M)
LIB_TABLE = re.compile(r"\b(?:values|index_[0-9])\s*\([^()]*\)\s*;?")
LIB_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]|\\', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty_text(text, where):
    tokens = [token for token in LIB_TOKEN.findall(LIB_TABLE.sub(" ", text))
              if not token.startswith("/*") and token not in ("\\\n", "\\")]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            # A cell's text runs on to the library's closing brace.
            if len(stack) == 1:
                break
            stack.pop()
            index += 1
            continue
        if token in (";", ","):
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == ":":
            if index + 2 >= count:
                fail("%s: attribute %s has no value" % (where, token))
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            args = []
            index += 2
            while index < count and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            continue
        fail("%s: cannot read the Liberty text near %r" % (where, " ".join(tokens[index:index + 6])))
    return root


class Cell:
    """Pins and behaviour of one master."""

    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.buses = {}
        self.state = None
        self.follower = None

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])


def bus_range(group, types, where):
    type_name = group.attributes.get("bus_type")
    if type_name not in types:
        fail("%s: bus %s has no known bus_type" % (where, group.args[0]))
    first, last = types[type_name]
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def read_types(group):
    types = {}
    for entry in group.find("type"):
        attributes = entry.attributes
        try:
            types[entry.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        except (KeyError, ValueError):
            fail("type %s has no bit range" % entry.args[0])
    return types


def build_cell(group, library_types, where):
    cell = Cell(group.args[0])
    types = dict(library_types)
    types.update(read_types(group))
    pins = []
    for pin in group.find("pin"):
        for name in pin.args:
            pins.append((name, pin))
    for bus in group.find("bus"):
        bits = ["%s[%d]" % (bus.args[0], bit) for bit in bus_range(bus, types, where)]
        cell.buses[bus.args[0]] = bits
        inner = {}
        for pin in bus.find("pin"):
            for name in pin.args:
                inner[name] = pin
        for bit in bits:
            pin = Group("pin", [bit])
            pin.attributes = dict(bus.attributes)
            pin.attributes.update(inner.get(bit, Group("pin", [])).attributes)
            pins.append((bit, pin))
    for name, pin in pins:
        direction = pin.attributes.get("direction")
        if direction == "input":
            cell.inputs.append(name)
            if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.clocks.add(name)
        elif direction == "output":
            cell.outputs.append(name)
            if "function" in pin.attributes:
                cell.functions[name] = parse_function(pin.attributes["function"])
        elif direction == "internal":
            continue
        else:
            fail("%s: pin %s of %s has direction %s" % (where, name, cell.name, direction))

    flops = group.find("ff") + group.find("latch")
    if group.attributes.get("clock_gating_integrated_cell"):
        cell.kind = "gate"
    elif flops:
        if len(flops) > 1:
            fail("%s: %s holds more than one state group" % (where, cell.name))
        flop = flops[0]
        cell.kind = "flop" if flop.kind == "ff" else "latch"
        data = flop.attributes.get("next_state" if flop.kind == "ff" else "data_in")
        clock = flop.attributes.get("clocked_on" if flop.kind == "ff" else "enable")
        if data is None or clock is None or len(flop.args) != 2:
            fail("%s: %s has an incomplete %s group" % (where, cell.name, flop.kind))
        cell.clocks |= set(function_variables(parse_function(clock)))
        cell.state = (flop.args[0], flop.args[1], parse_function(data))
    elif cell.outputs and len(cell.functions) < len(cell.outputs):
        cell.kind = "block"
    elif not cell.outputs:
        cell.kind = "physical"

    if cell.kind == "comb" and len(cell.outputs) == 1:
        tree = cell.functions[cell.outputs[0]]
        variables = function_variables(tree)
        if len(variables) == 1:
            low = evaluate(tree, {variables[0]: 0}, 1)
            high = evaluate(tree, {variables[0]: 1}, 1)
            if (low, high) in ((0, 1), (1, 0)):
                cell.follower = (variables[0], low)
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            fail("cannot read the Liberty file %s (%s)" % (path, error.strerror or error))
        starts = list(LIB_CELL.finditer(text))
        if not starts:
            fail("%s: no cell in the Liberty file" % path)
        header = parse_liberty_text(text[:starts[0].start()], path)
        library_types = {}
        for group in header.children:
            library_types.update(read_types(group))
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            root = parse_liberty_text(text[start.start():end], "%s, cell %s" % (path, name))
            groups = root.find("cell")
            if not groups:
                fail("%s: cannot read cell %s" % (path, name))
            cells[name] = build_cell(groups[0], library_types, path)
    return cells


# Structural Verilog reading
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+)
  | (?P<mark>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self, path, role):
        self.path = path
        self.role = role
        self.top = None
        self.ports = {}
        self.port_bits = []
        self.instances = {}
        self.assigns = []


def constant_bits(token, where):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ]+)", token)
    if not match:
        return None
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search("[xXzZ]", digits):
        fail("%s: constant %s holds x or z" % (where, token))
    value = int(digits, base)
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_verilog(path, role):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read the %s netlist %s (%s)" % (role, path, error.strerror))
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            fail("%s:%d: cannot read %r" % (path, line, match.group()))
        value = match.group()
        tokens.append((value[1:] if kind == "escaped" else value, kind, match.start()))
    tokens.append(("", "end", len(text)))

    netlist = Netlist(path, role)
    position = 0

    def where(index=None):
        offset = tokens[position if index is None else index][2]
        return "%s:%d" % (path, text.count("\n", 0, offset) + 1)

    def peek(offset=0):
        return tokens[position + offset]

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[0] != expected:
            fail("%s: expected %r, found %r" % (where(), expected, token[0]))
        position += 1
        return token

    def number():
        token = take()
        if token[1] != "number" or not token[0].isdigit():
            fail("%s: expected a number, found %r" % (where(position - 1), token[0]))
        return int(token[0])

    def identifier():
        token = take()
        if token[1] == "word":
            return token[0]
        if token[1] == "escaped":
            return odb_name(token[0])
        fail("%s: expected a name, found %r" % (where(position - 1), token[0]))

    def optional_range():
        if peek()[0] != "[":
            return None
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def range_bits(name, bounds):
        high, low = bounds
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    vectors = {}

    def expression():
        token = peek()
        if token[0] == "{":
            take("{")
            bits = expression()
            while peek()[0] == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if token[1] == "number":
            take()
            bits = constant_bits(token[0], where(position - 1))
            if bits is None:
                fail("%s: bare number %s in a connection" % (where(position - 1), token[0]))
            return bits
        name = identifier()
        if peek()[0] == "[":
            take("[")
            high = number()
            if peek()[0] == ":":
                take(":")
                low = number()
                take("]")
                return range_bits(name, (high, low))
            take("]")
            return ["%s[%d]" % (name, high)]
        if name in vectors:
            return range_bits(name, vectors[name])
        return [name]

    while peek()[1] != "end":
        take("module")
        name = identifier()
        if netlist.top is not None:
            fail("%s: more than one module (%s); a flat netlist is expected" % (where(), name))
        netlist.top = name
        header = []
        if peek()[0] == "(":
            take("(")
            while peek()[0] != ")":
                if peek()[0] in ("input", "output", "inout"):
                    fail("%s: port declarations in the module header are not read" % where())
                header.append(identifier())
                if peek()[0] == ",":
                    take(",")
            take(")")
        take(";")
        while True:
            token = peek()
            if token[0] == "endmodule":
                take()
                break
            if token[1] == "end":
                fail("%s: the module has no endmodule" % where())
            if token[0] in ("input", "output", "inout", "wire"):
                kind = take()[0]
                if kind == "inout":
                    fail("%s: inout ports are not supported" % where(position - 1))
                if peek()[0] == "wire":
                    take()
                bounds = optional_range()
                while True:
                    name = identifier()
                    if bounds is not None:
                        vectors[name] = bounds
                    if kind != "wire":
                        if name in netlist.ports:
                            fail("%s: port %s declared twice" % (where(position - 1), name))
                        netlist.ports[name] = (kind, bounds)
                        netlist.port_bits += [(bit, kind) for bit in
                                              (range_bits(name, bounds) if bounds else [name])]
                    if peek()[0] != ",":
                        break
                    take(",")
                take(";")
                continue
            if token[0] == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    fail("%s: assign of %d bits from %d bits" % (where(position - 1), len(left), len(right)))
                netlist.assigns += zip(left, right)
                continue
            if token[1] in ("word", "escaped"):
                master = identifier()
                if peek()[0] == "#":
                    fail("%s: parameters on instance of %s" % (where(), master))
                instance = identifier()
                take("(")
                pins = {}
                while peek()[0] != ")":
                    if peek()[0] != ".":
                        fail("%s: connections by position are not read" % where())
                    take(".")
                    pin = identifier()
                    take("(")
                    bits = [] if peek()[0] == ")" else expression()
                    take(")")
                    if pin in pins:
                        fail("%s: pin %s of %s connected twice" % (where(position - 1), pin, instance))
                    pins[plain_name(pin)] = bits
                    if peek()[0] == ",":
                        take(",")
                take(")")
                take(";")
                if instance in netlist.instances:
                    fail("%s: instance %s declared twice" % (where(position - 1), instance))
                netlist.instances[instance] = [master, pins]
                continue
            fail("%s: cannot read the statement starting %r" % (where(), token[0]))
        missing = [name for name in header if name not in netlist.ports]
        if missing:
            fail("%s: port %s has no direction" % (path, missing[0]))
    if netlist.top is None:
        fail("%s: no module" % path)
    return netlist


# Connectivity
class Instance:
    __slots__ = ("master", "cell", "pins")

    def __init__(self, master, cell, pins):
        self.master = master
        self.cell = cell
        self.pins = pins


class Design:
    """A netlist bound to its cells, with drivers and loads of every net."""

    def __init__(self, name, ports, instances):
        self.name = name
        self.ports = ports
        self.instances = instances
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.ports:
            if direction == "input":
                self.add_driver(bit, ("port", bit))
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for name, instance in self.instances.items():
            cell = instance.cell
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    if net in CONSTANTS:
                        fail("%s: output %s of %s is tied to a constant" % (self.name, pin, name))
                    self.add_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def add_driver(self, net, driver):
        if net in self.drivers:
            fail("%s: net %s has two drivers, %s and %s" % (self.name, net, "/".join(self.drivers[net]),
                                                           "/".join(driver)))
        self.drivers[net] = driver


def bind(netlist, cells):
    aliases = {}
    for left, right in netlist.assigns:
        aliases[left] = right

    def resolve(net):
        seen = 0
        while net in aliases:
            net = aliases[net]
            seen += 1
            if seen > len(aliases):
                fail("%s: assign loop at %s" % (netlist.path, net))
        return net

    instances = {}
    for name, (master, raw_pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            if raw_pins and any(raw_pins.values()) or not any(fnmatch.fnmatch(master, pattern)
                                                             for pattern in PHYSICAL_MASTERS):
                fail("%s: instance %s has the unknown cell %s" % (netlist.path, plain_name(name), master))
            continue
        if cell.kind == "physical":
            continue
        pins = {}
        for pin, bits in raw_pins.items():
            if not bits:
                continue
            expected = cell.pin_bits(pin)
            if pin not in cell.buses and pin not in cell.inputs and pin not in cell.outputs:
                fail("%s: %s has no pin %s (instance %s)" % (netlist.path, master, pin, plain_name(name)))
            if len(bits) != len(expected):
                fail("%s: pin %s of %s takes %d bits, given %d" % (netlist.path, pin, plain_name(name),
                                                                   len(expected), len(bits)))
            for bit, net in zip(expected, bits):
                pins[bit] = resolve(net)
        instances[name] = Instance(master, cell, pins)
    ports = []
    for bit, direction in netlist.port_bits:
        if bit in aliases and direction == "input":
            fail("%s: input port %s is assigned" % (netlist.path, bit))
        ports.append((bit, direction))
        if direction == "output" and bit in aliases:
            target = resolve(bit)
            if target in CONSTANTS or any(port == target for port, _ in netlist.port_bits):
                fail("%s: output %s is assigned from %s; only a net that a cell drives can be"
                     % (netlist.path, bit, target))
            for instance in instances.values():
                for pin, net in instance.pins.items():
                    if net == target:
                        instance.pins[pin] = bit
    design = Design(netlist.path, ports, instances)
    design.top = netlist.top
    design.declarations = netlist.ports
    return design


# Sources, sinks and simulation
class Patterns:
    """Random input words, the same for the same source name in both netlists."""

    DENSITIES = ((1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"))

    def __init__(self, count, seed):
        self.count = count
        self.seed = seed
        self.mask = (1 << count) - 1
        block = count // len(self.DENSITIES)
        self.blocks = []
        self.starts = []
        for number in range(len(self.DENSITIES)):
            low = number * block
            high = count if number == len(self.DENSITIES) - 1 else low + block
            self.blocks.append(((1 << high) - (1 << low)))
            self.starts.append(low)
        self.words = {}

    def word(self, key):
        if key not in self.words:
            self.words[key] = self.draw(key)
        return self.words[key]

    def draw(self, key):
        generator = random.Random("%s:%s" % (self.seed, key))
        draws = [generator.getrandbits(self.count) for _ in range(5)]
        value = 0
        for (depth, kind), block in zip(self.DENSITIES, self.blocks):
            word = draws[0]
            for draw in draws[1:depth]:
                word = word & draw if kind == "and" else word | draw
            value |= word & block
        return value


class Model:
    """Simulation view of one design: sources, sinks and evaluation order."""

    serial = 0

    def __init__(self, design, names, options):
        self.design = design
        self.names = names
        self.options = options
        self.order = self.levelize()
        Model.serial += 1
        self.tag = Model.serial

    def canonical(self, instance):
        return self.names.get(instance, instance)

    def is_scan_pin(self, instance, pin):
        return self.options.is_scan_pin(self.design.instances[instance].master, pin)

    def data_pin(self, name):
        """The one pin of a flop's next state that is not a scan pin."""
        cell = self.design.instances[name].cell
        pins = [variable for variable in function_variables(cell.state[2])
                if not self.is_scan_pin(name, variable) and variable not in cell.clocks]
        if len(pins) != 1:
            fail("%s: cannot tell the data pin of %s" % (self.design.name, cell.name))
        return pins[0]

    def bdd(self, manager, net):
        """Decision diagram of a net over the sources, as in simulate()."""
        design = self.design
        table = manager.table(self)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in table:
                stack.pop()
                continue
            if current in CONSTANTS:
                table[current] = CONSTANTS[current]
                continue
            driver = design.drivers.get(current)
            if driver is None:
                table[current] = manager.variable("undriven:" + current)
                continue
            if driver[0] == "port":
                held = driver[1] in self.options.hold_low
                table[current] = 0 if held else manager.variable("port:" + driver[1])
                continue
            instance = design.instances[driver[0]]
            cell = instance.cell
            key = self.canonical(driver[0])
            if cell.kind == "comb":
                tree = cell.functions[driver[1]]
                sources = [instance.pins[variable] for variable in function_variables(tree)]
                missing = [source for source in sources if source not in table]
                if missing:
                    stack += missing
                    continue
                table[current] = manager.tree(tree, {variable: table[instance.pins[variable]]
                                                     for variable in function_variables(tree)})
            elif cell.kind in ("flop", "latch"):
                internal, complement, data = cell.state
                inputs = {variable: 0 for variable in function_variables(data)}
                inputs[self.data_pin(driver[0])] = manager.variable("state:" + key)
                stored = manager.tree(data, inputs)
                table[current] = manager.tree(cell.functions[driver[1]],
                                              {internal: stored, complement: manager.negate(stored)})
            else:
                table[current] = manager.variable("out:%s:%s" % (key, driver[1]))
        return table[net]

    def sink_pins(self, instance):
        cell = instance.cell
        if cell.kind not in ("flop", "latch", "gate", "block"):
            return []
        return [pin for pin in cell.inputs if pin not in cell.clocks]

    def sinks(self):
        found = {}
        for name, instance in self.design.instances.items():
            for pin in self.sink_pins(instance):
                if not self.is_scan_pin(name, pin):
                    found[("pin", self.canonical(name), pin)] = instance.pins.get(pin)
        for bit, direction in self.design.ports:
            if direction == "output" and not any(fnmatch.fnmatch(bit, pattern)
                                                 for pattern in self.options.ignore_ports):
                found[("port", bit)] = bit
        return found

    def levelize(self):
        design = self.design
        waiting = {}
        ready = []
        users = {}
        for name, instance in design.instances.items():
            if instance.cell.kind != "comb":
                continue
            count = 0
            for pin, net in instance.pins.items():
                if pin in instance.cell.outputs:
                    continue
                driver = design.drivers.get(net)
                if driver and driver[0] != "port" and design.instances[driver[0]].cell.kind == "comb":
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            fail("%s: combinational loop through %d cells, such as %s" % (design.name, len(stuck),
                                                                         plain_name(stuck[0])))
        return order

    def simulate(self, patterns, with_support=False):
        design = self.design
        mask = patterns.mask
        values = {}
        support = {} if with_support else None
        for net, value in CONSTANTS.items():
            values[net] = mask if value else 0
            if with_support:
                support[net] = 0

        def source(net, key):
            values[net] = patterns.word(key)
            if with_support:
                support[net] = 1 << self.options.source_index(key)

        for bit, direction in design.ports:
            if direction == "input":
                if bit in self.options.hold_low:
                    values[bit] = 0
                    if with_support:
                        support[bit] = 0
                else:
                    source(bit, "port:" + bit)
        for name, instance in design.instances.items():
            cell = instance.cell
            if cell.kind == "comb":
                continue
            key = self.canonical(name)
            if cell.kind in ("flop", "latch"):
                state = patterns.word("state:" + key)
                internal, complement, data = cell.state
                inputs = {variable: 0 for variable in function_variables(data)}
                inputs[self.data_pin(name)] = state
                stored = evaluate(data, inputs, mask)
                nodes = {internal: stored, complement: mask ^ stored}
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    values[net] = evaluate(cell.functions[pin], nodes, mask) if pin in cell.functions \
                        else fail("%s: output %s of %s has no function" % (design.name, pin, cell.name))
                    if with_support:
                        support[net] = 1 << self.options.source_index("state:" + key)
            else:
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        source(net, "out:%s:%s" % (key, pin))

        undriven = [net for net in design.loads if net not in values and net not in design.drivers]
        for net in undriven:
            used = [load for load in design.loads[net] if load[0] != "port"
                    and not self.is_scan_pin(*load)]
            if used:
                fail("%s: net %s has no driver and feeds %s pin %s" % (design.name, net, plain_name(used[0][0]),
                                                                         used[0][1]))
        compiled = self.options.compiled
        for name in self.order:
            instance = design.instances[name]
            cell = instance.cell
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                function, variables = compiled(cell, pin)
                try:
                    arguments = [values[instance.pins[variable]] for variable in variables]
                except KeyError as error:
                    fail("%s: input %s of %s is not connected or not driven" % (design.name, error.args[0],
                                                                               plain_name(name)))
                values[net] = function(mask, *arguments)
                if with_support:
                    merged = 0
                    for variable in variables:
                        merged |= support[instance.pins[variable]]
                    support[net] = merged
        return values, support


class Options:
    def __init__(self, arguments):
        self.hold_low = set(arguments.hold_low)
        self.ignore_ports = arguments.ignore_port
        self.scan_pins = [tuple(entry.split(":", 1)) for entry in arguments.scan_pin]
        for entry in self.scan_pins:
            if len(entry) != 2:
                fail("--scan-pin takes CELL:PIN, not %s" % ":".join(entry))
        self.sources = {}
        self.functions = {}
        self.scan = {}

    def is_scan_pin(self, master, pin):
        if (master, pin) not in self.scan:
            self.scan[master, pin] = any(fnmatch.fnmatch(master, cell) and fnmatch.fnmatch(pin, name)
                                         for cell, name in self.scan_pins)
        return self.scan[master, pin]

    def source_index(self, key):
        return self.sources.setdefault(key, len(self.sources))

    def compiled(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.functions[pin])
        return self.functions[key]


# Exact checks
class OverBudget(Exception):
    pass


class Diagrams:
    """Reduced ordered binary decision diagrams over the sources, with a node budget.

    Nets whose signatures agree can still differ on patterns that random
    simulation rarely draws, such as a counter at one value, so cut points
    are compared exactly wherever the diagrams stay within the budget.
    """

    def __init__(self, budget, size):
        self.budget = budget
        self.size = size
        self.order = {}
        self.reset()

    def reset(self):
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.computed = {}
        self.tables = {}

    def start(self):
        """Opens one check: it may add at most budget nodes, and the store is emptied when full."""
        if len(self.level) > self.size:
            self.reset()
        self.ceiling = len(self.level) + self.budget

    def table(self, owner):
        return self.tables.setdefault(owner.tag, {})

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.level) >= self.ceiling:
                raise OverBudget()
            found = len(self.level)
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def variable(self, key):
        return self.node(self.order.setdefault(key, len(self.order)), 0, 1)

    def negate(self, a):
        if a < 2:
            return 1 - a
        key = ("not", a)
        if key not in self.computed:
            self.computed[key] = self.node(self.level[a], self.negate(self.low[a]), self.negate(self.high[a]))
        return self.computed[key]

    def apply(self, operator, a, b):
        if operator == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1 or a == b:
                return b
            if b == 1:
                return a
        elif operator == "or":
            if a == 1 or b == 1:
                return 1
            if a == 0 or a == b:
                return b
            if b == 0:
                return a
        else:
            if a == b:
                return 0
            if a == 0:
                return b
            if b == 0:
                return a
            if a == 1:
                return self.negate(b)
            if b == 1:
                return self.negate(a)
        if a > b:
            a, b = b, a
        key = (operator, a, b)
        if key not in self.computed:
            top = min(self.level[a], self.level[b])
            a_low, a_high = (self.low[a], self.high[a]) if self.level[a] == top else (a, a)
            b_low, b_high = (self.low[b], self.high[b]) if self.level[b] == top else (b, b)
            self.computed[key] = self.node(top, self.apply(operator, a_low, b_low),
                                           self.apply(operator, a_high, b_high))
        return self.computed[key]

    def restrict(self, a, level, value):
        if a < 2 or self.level[a] > level:
            return a
        if self.level[a] == level:
            return self.high[a] if value else self.low[a]
        key = ("restrict", a, level, value)
        if key not in self.computed:
            self.computed[key] = self.node(self.level[a], self.restrict(self.low[a], level, value),
                                           self.restrict(self.high[a], level, value))
        return self.computed[key]

    def tree(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.negate(self.tree(tree[1], values))
        return self.apply(kind, self.tree(tree[1], values), self.tree(tree[2], values))


# Register pairing
def base_register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", name)


def pair_instances(base, new):
    """Pairs sequential cells and blocks by name: N1 name to N0 name."""
    def kept(design):
        return {name for name, instance in design.instances.items()
                if instance.cell.kind in ("flop", "latch", "gate", "block")}

    old_names = kept(base)
    new_names = kept(new)
    names = {name: name for name in new_names & old_names}
    old_rest = sorted(old_names - new_names)
    new_rest = sorted(new_names - old_names)
    old_by_base = {}
    for name in old_rest:
        old_by_base.setdefault(base_register_name(name), []).append(name)
    new_by_base = {}
    for name in new_rest:
        new_by_base.setdefault(base_register_name(name), []).append(name)
    renamed = []
    for stem, candidates in new_by_base.items():
        olds = old_by_base.get(stem, [])
        if len(candidates) == 1 and len(olds) == 1:
            names[candidates[0]] = olds[0]
            renamed.append((candidates[0], olds[0]))
    paired_old = set(names.values())
    lost = [name for name in old_names if name not in paired_old]
    if lost:
        fail("%d cells of the base netlist have no counterpart in the new one, such as %s (%s); "
             "removing registers is not supported" % (len(lost), plain_name(sorted(lost)[0]),
                                                      base.instances[sorted(lost)[0]].master))
    for name, old in names.items():
        old_cell = base.instances[old].cell
        new_cell = new.instances[name].cell
        if old_cell.kind != new_cell.kind:
            fail("%s is a %s in the base netlist and a %s in the new one" % (plain_name(old), old_cell.kind,
                                                                            new_cell.kind))
        if old_cell.kind == "block" and old_cell.name != new_cell.name:
            fail("block %s is %s in the base netlist and %s in the new one" % (plain_name(old), old_cell.name,
                                                                              new_cell.name))
    added = sorted(name for name in new_names if name not in names)
    for name in added:
        if new.instances[name].cell.kind == "block":
            fail("block %s is new; adding blocks is not supported" % plain_name(name))
    return names, renamed, added


# Clock roots
def clock_root(design, net, canonical):
    parity = 0
    seen = 0
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            return ("undriven", net, parity)
        if driver[0] == "port":
            return ("port", driver[1], parity)
        instance = design.instances[driver[0]]
        follower = instance.cell.follower
        if instance.cell.kind == "comb" and follower is not None:
            parity ^= follower[1]
            net = instance.pins.get(follower[0])
            seen += 1
            if net is None or seen > 10000:
                return ("logic", driver[0], parity)
            continue
        if instance.cell.kind == "comb":
            return ("logic", net, parity)
        return ("out", canonical(driver[0]), driver[1], parity)


def describe_root(root):
    if root[0] == "out":
        text = "%s/%s" % (plain_name(root[1]), root[2])
    else:
        text = "%s %s" % (root[0], plain_name(root[1]))
    return text + (" inverted" if root[-1] else "")


# ECO construction
class Ledger:
    """Statements of the ECO file and the names they use, over all rounds."""

    def __init__(self, base):
        self.base_names = set(base.instances)
        self.lines = []
        self.counts = {}
        self.cells_added = 0
        self.moved = set()
        self.new_flops = []
        self.points = 0
        self.exact = {"equal": 0, "different": 0, "signatures alone": 0, "fixes on signatures alone": 0}


class Context:
    """The new netlist and its simulation, shared by every round."""

    def __init__(self, new, new_model, names, added, options, arguments, cells, mask):
        self.new = new
        self.new_model = new_model
        self.names = names
        self.added = added
        self.options = options
        self.arguments = arguments
        self.cells = cells
        self.mask = mask
        self.cofactors = {}
        self.hidden = set()
        self.compared = self.checked = (0, 0, 0)
        self.position = {name: number for number, name in enumerate(new_model.order)}
        self.diagrams = Diagrams(arguments.exact_budget, arguments.exact_store) if arguments.exact_budget else None
        self.blown = set()
        self.glue = {
            "inverter": glue_cell(cells, arguments.inverter, ("A",), lambda a: 1 - a),
            "buffer": glue_cell(cells, arguments.buffer, ("A",), lambda a: a),
            "and": glue_cell(cells, arguments.and_cell, ("A", "B"), lambda a, b: a & b),
            "or": glue_cell(cells, arguments.or_cell, ("A", "B"), lambda a, b: a | b),
            "mux": glue_cell(cells, arguments.mux_cell, ("A1", "A2", "B1", "B2"),
                             lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
        }

    def simulate(self, patterns, second):
        self.values, self.support = self.new_model.simulate(patterns, True)
        self.starts = patterns.starts
        self.windows = Windows(self.values, self.starts)
        self.second = second
        self.check_values = self.new_model.simulate(second)[0] if second else None
        self.sinks = self.new_model.sinks()
        self.source_nets = {}
        for net, driver in self.new.drivers.items():
            if driver[0] == "port" or self.new.instances[driver[0]].cell.kind != "comb":
                if self.support.get(net):
                    self.source_nets[self.support[net]] = net
        self.added_sources = []
        for name in self.added:
            instance = self.new.instances[name]
            if instance.cell.kind in ("flop", "latch"):
                self.added_sources += [instance.pins[pin] for pin in instance.cell.outputs if pin in instance.pins]

    def canonical(self, name):
        return self.names.get(name, name)

    def fresh_diagrams(self):
        """A store of its own for comparing whole sinks, whose variable order would not suit the
        smaller checks of cut points."""
        return Diagrams(self.arguments.exact_budget, self.arguments.exact_store) if self.diagrams else None

    def cofactor(self, source, level):
        """Values of the new netlist with one source net held at 0 or 1."""
        key = (source, level)
        if key not in self.cofactors:
            self.cofactors[key] = forced_values(self.new, self.values, self.position, self.options, source,
                                                self.mask if level else 0, self.mask)
        return self.cofactors[key]


def fanout_cells(design, net, position, limit=None):
    """Combinational cells fed by a net, in evaluation order, or None past limit cells."""
    cone = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for name, _ in design.loads.get(current, ()):
            if name == "port" or name in cone or design.instances[name].cell.kind != "comb":
                continue
            cone.add(name)
            if limit is not None and len(cone) > limit:
                return None
            instance = design.instances[name]
            stack += [instance.pins[pin] for pin in instance.cell.outputs if pin in instance.pins]
    return sorted(cone, key=position.__getitem__)


def forced_values(design, values, position, options, net, value, mask, limit=None):
    """Values of the fan-out cone of a net held at a value, or None past limit cells."""
    overlay = {net: value}
    cells = fanout_cells(design, net, position, limit)
    if cells is None:
        return None
    compiled = options.compiled
    for name in cells:
        instance = design.instances[name]
        for pin in instance.cell.outputs:
            output = instance.pins.get(pin)
            if output is None:
                continue
            function, variables = compiled(instance.cell, pin)
            arguments = []
            for variable in variables:
                source = instance.pins[variable]
                arguments.append(overlay[source] if source in overlay else values[source])
            overlay[output] = function(mask, *arguments)
    return overlay


class Windows:
    """Sixty-four patterns of each density block of every net, to sift nets before a full comparison."""

    SIZE = (1 << 64) - 1

    def __init__(self, values, starts):
        self.starts = starts
        self.entries = [(net, tuple((value >> start) & self.SIZE for start in starts))
                        for net, value in values.items() if net not in CONSTANTS]

    def sift(self, must_high, must_low):
        """Nets whose value, or complement (second item True), can meet the requirement."""
        care = must_high | must_low
        best = max(range(len(self.starts)), key=lambda number: bin((care >> self.starts[number]) & self.SIZE)
                   .count("1"))
        high = (must_high >> self.starts[best]) & self.SIZE
        low = (must_low >> self.starts[best]) & self.SIZE
        for net, words in self.entries:
            word = words[best]
            if not (word & low or high & ~word):
                yield net, False
            elif not (high & word or low & ~word):
                yield net, True


class Round:
    """One pass over the base netlist as the statements so far leave it."""

    def __init__(self, context, design, ledger, patterns):
        self.context = context
        self.design = design
        self.ledger = ledger
        self.new = context.new
        self.mask = context.mask
        self.arguments = context.arguments
        self.glue = context.glue
        self.model = Model(design, {}, context.options)
        self.values, self.support = self.model.simulate(patterns, True)
        self.check_values = self.model.simulate(context.second)[0] if context.second else None
        self.sinks = self.model.sinks()
        self.sink_by_net = {}
        for key, net in self.sinks.items():
            if net is not None:
                self.sink_by_net.setdefault(net, []).append(key)
        self.position = {name: number for number, name in enumerate(self.model.order)}
        self.clock_nets = clock_nets(design)
        self.by_value = {}
        for net, value in self.values.items():
            if net in CONSTANTS or net not in design.drivers or net in self.clock_nets:
                continue
            self.by_value.setdefault(value, []).append(net)
        self.relevant = set()
        stack = [net for net in self.sink_by_net]
        while stack:
            net = stack.pop()
            if net in self.relevant:
                continue
            self.relevant.add(net)
            driver = design.drivers.get(net)
            if driver and driver[0] != "port" and design.instances[driver[0]].cell.kind == "comb":
                instance = design.instances[driver[0]]
                stack += [source for pin, source in instance.pins.items() if pin not in instance.cell.outputs]
        self.memo = {}
        self.copies = {}
        self.created = {}
        self.inverters = {}
        self.exclude = set()
        self.split_sources = []
        self.windows = None
        self.copy_costs = {}
        self.origin = {}
        self.diagrams = context.diagrams
        self.unit = None
        self.names = set(design.instances)
        self.nets = set(design.drivers) | set(design.loads)

    def targets(self):
        """Sinks that differ from the new netlist by signature, and those that exact comparison found
        different where signatures agree, while they still differ."""
        found = set(compare(self.sinks, self.context.sinks, self.values, self.context.values))
        hidden = [key for key in self.context.hidden if key not in found]
        verdicts = exact_compare(self.context.fresh_diagrams(), self.model, self.context.new_model, self.sinks,
                                 self.context.sinks, hidden)
        found |= {key for key in hidden if verdicts.get(key) is not True}
        return sorted(found)

    # Names and statements
    def fresh(self, prefix, taken):
        counts = self.ledger.counts
        while True:
            counts[prefix] = counts.get(prefix, 0) + 1
            name = "%s%d" % (prefix, counts[prefix])
            if name not in taken:
                taken.add(name)
                return name

    def fresh_net(self):
        return self.fresh("eco_net_", self.nets)

    def fresh_cell(self):
        return self.fresh("eco_", self.names)

    def emit(self, *words):
        self.ledger.lines.append(" ".join(words))

    def add_cell(self, master, name=None):
        name = name or self.fresh_cell()
        self.names.add(name)
        self.emit("add", name, master)
        self.ledger.cells_added += 1
        return name

    def move(self, instance, pin, net):
        if pin in self.design.instances[instance].pins:
            self.emit("disconnect", instance, pin)
        self.emit("connect", instance, pin, net)
        if instance in self.ledger.base_names:
            self.ledger.moved.add((instance, pin))

    # Existing nets by value
    def candidates(self, value, support, near, within=False, name=None):
        nets = []
        for net in self.by_value.get(value, ()):
            if net in self.exclude:
                continue
            have = self.support.get(net, 0)
            if (not have & ~support) if within else have == support:
                nets.append(net)
        # Same name first, then the old cone of the target, then its own unit
        def rank(net):
            driver = self.design.drivers.get(net, ("port",))
            instance = self.design.instances.get(driver[0])
            buffered = instance is not None and instance.cell.follower is not None
            unit = unit_of(driver[0]) if instance is not None else None
            return (net != name, net not in near, unit != self.unit, buffered, len(self.design.loads.get(net, ())),
                    net)

        return sorted(nets, key=rank)

    def lookup(self, value, support, near, within=False, name=None, function=None):
        """An existing net with this value, as (net, inverted), or None.

        With function, a callable giving the wanted net's diagram, a net
        whose diagram differs is passed over.
        """
        if value in (0, self.mask):
            choices = [("1'b%d" % (value & 1), False)]
        else:
            choices = [(net, False) for net in self.candidates(value, support, near, within, name)]
            choices += [(net, True) for net in self.candidates(self.mask ^ value, support, near, within, name)]
        for net, inverted in choices:
            verdict = None if function is None else self.same(function, net, inverted, name)
            if function is not None:
                self.ledger.exact[{True: "equal", False: "different", None: "signatures alone"}[verdict]] += 1
            # A subset of the support is taken on an exact match alone.
            if verdict or (verdict is None and not within):
                return net, inverted
        return None

    # Exact comparison
    def base_diagram(self, net):
        origin = self.origin.get(net)
        if origin is None:
            return self.model.bdd(self.diagrams, net)
        if origin[0] == "new":
            return self.context.new_model.bdd(self.diagrams, origin[1])
        return self.diagrams.negate(self.base_diagram(origin[1]))

    def same(self, function, net, inverted, new_net):
        """Whether a net (or its complement) has the wanted function: True, False or None past the budget."""
        def check():
            wanted = function()
            have = self.base_diagram(net)
            return wanted == (self.diagrams.negate(have) if inverted else have)

        return self.attempt(check, new_net)

    def attempt(self, check, key):
        """Runs an exact check, or gives None past the budget; a key that went past it once is not tried
        again."""
        if self.diagrams is None or key in self.context.blown:
            return None
        self.diagrams.start()
        try:
            return check()
        except OverBudget:
            self.context.blown.add(key)
            return None

    def exact_fix(self, net, choice):
        """Whether every sink that the net feeds takes the new netlist's function once the net has the
        chosen one: True, False or None past the budget."""
        _, side, source, inverted = choice
        diagrams = self.diagrams
        new_model = self.context.new_model

        def check():
            node = self.base_diagram(source) if side == "base" else new_model.bdd(diagrams, source)
            overlay = {net: diagrams.negate(node) if inverted else node}
            for name in fanout_cells(self.design, net, self.position):
                instance = self.design.instances[name]
                for pin in instance.cell.outputs:
                    output = instance.pins.get(pin)
                    if output is None:
                        continue
                    tree = instance.cell.functions[pin]
                    inputs = {}
                    for variable in function_variables(tree):
                        feed = instance.pins[variable]
                        inputs[variable] = overlay[feed] if feed in overlay else self.base_diagram(feed)
                    overlay[output] = diagrams.tree(tree, inputs)
            for sink_net, node in overlay.items():
                for key in self.sink_by_net.get(sink_net, ()):
                    new_net = self.context.sinks.get(key)
                    if new_net is not None and new_model.bdd(diagrams, new_net) != node:
                        return False
            return True

        return self.attempt(check, ("fix", net, source, inverted))

    def new_diagram(self, net):
        return lambda: self.context.new_model.bdd(self.diagrams, net)

    def half_diagram(self, net, source, level):
        """Diagram of a new net with a source net held at level."""
        def function():
            diagrams = self.diagrams
            literal = self.context.new_model.bdd(diagrams, source)
            if literal < 2 or {diagrams.low[literal], diagrams.high[literal]} != {0, 1}:
                raise OverBudget()
            value = level if diagrams.high[literal] == 1 else 1 - level
            return diagrams.restrict(self.context.new_model.bdd(diagrams, net), diagrams.level[literal], value)
        return function

    def record(self, net, value, support):
        """Makes an added net a cut point for later nets of the same value."""
        self.values[net] = value
        self.support[net] = support
        if value not in (0, self.mask):
            self.by_value.setdefault(value, []).append(net)

    def invert(self, net):
        inverted = self.inverters.get(net)
        if inverted is None:
            master, pins, output = self.glue["inverter"]
            cell = self.add_cell(master)
            inverted = self.fresh_net()
            self.emit("connect", cell, pins[0], net)
            self.emit("connect", cell, output, inverted)
            self.inverters[net] = inverted
            self.inverters[inverted] = net
            self.origin[inverted] = ("invert", net)
            if net in self.values:
                self.record(inverted, self.mask ^ self.values[net], self.support.get(net, 0))
        return inverted

    def gate(self, kind, *inputs):
        master, pins, output = self.glue[kind]
        cell = self.add_cell(master)
        net = self.fresh_net()
        for pin, source in zip(pins, inputs):
            self.emit("connect", cell, pin, source)
        self.emit("connect", cell, output, net)
        return net

    def cone(self, net, limit=20000):
        """Nets of the combinational fan-in of a net, with their distance from it."""
        found = {}
        queue = [net]
        level = 0
        while queue and len(found) < limit:
            following = []
            for current in queue:
                if current in found or current in CONSTANTS:
                    continue
                found[current] = level
                driver = self.design.drivers.get(current)
                if driver and driver[0] != "port":
                    instance = self.design.instances[driver[0]]
                    if instance.cell.kind == "comb":
                        following += [source for pin, source in instance.pins.items()
                                      if pin not in instance.cell.outputs]
            queue = following
            level += 1
        return found

    # Sequential cells of the new netlist
    def clock_net(self, name):
        """Net of the base netlist for each clock pin of a new sequential cell."""
        instance = self.new.instances[name]
        nets = {}
        for pin in sorted(instance.cell.clocks):
            net = instance.pins.get(pin)
            if net is None:
                continue
            root = clock_root(self.new, net, self.context.canonical)
            if root[0] == "out" and root[1] in self.context.added:
                if root[-1]:
                    fail("new register %s takes an inverted new clock gate" % plain_name(name))
                self.ensure_instance(root[1])
                nets[pin] = self.output_net(root[1], root[2])
                continue
            neighbours = []
            for other, other_instance in self.design.instances.items():
                if other_instance.cell.kind not in ("flop", "latch", "gate") or other == name:
                    continue
                for other_pin in sorted(other_instance.cell.clocks):
                    other_net = other_instance.pins.get(other_pin)
                    if other_net is not None and clock_root(self.design, other_net, str) == root:
                        neighbours.append((other, other_net))
            if not neighbours:
                fail("no cell of the base netlist is clocked from %s, the clock of new register %s"
                     % (describe_root(root), plain_name(name)))

            def closeness(entry):
                common = os.path.commonprefix([plain_name(entry[0]), plain_name(name)])
                kind = self.design.instances[entry[0]].cell.kind
                return (kind != instance.cell.kind, -len(common), entry[0])

            nets[pin] = min(neighbours, key=closeness)[1]
        return nets

    def ensure_instance(self, name):
        """Adds a new sequential cell of the new netlist under its own name."""
        if name in self.design.instances or name in self.names:
            return name
        instance = self.new.instances[name]
        self.add_cell(instance.master, name)
        for pin, net in sorted(self.clock_net(name).items()):
            self.emit("connect", name, pin, net)
            self.ledger.new_flops.append((name, net))
            self.emit("# new flop %s clock %s" % (name, net))
        return name

    def output_net(self, cell, pin):
        if cell in self.design.instances and pin in self.design.instances[cell].pins:
            return self.design.instances[cell].pins[pin]
        key = (cell, pin)
        if key not in self.created:
            net = self.fresh_net()
            self.emit("connect", cell, pin, net)
            self.created[key] = net
        return self.created[key]

    # Copy of the new netlist's logic
    def realize(self, new_net, near):
        """Net of the base netlist carrying the function of new_net, copying cells where needed."""
        stack = [new_net]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            result, needed = self.try_cut(net, near)
            if result is not None:
                self.memo[net] = result
                stack.pop()
                continue
            missing = [source for source in needed if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[net] = self.copy_driver(net)
            stack.pop()
        return self.memo[new_net]

    def try_cut(self, net, near):
        if net in CONSTANTS:
            fail("the new netlist ties a pin to %s; tie cells are expected" % net)
        driver = self.new.drivers.get(net)
        if driver is None:
            fail("net %s of the new netlist has no driver" % net)
        if driver[0] == "port":
            if self.design.drivers.get(driver[1]) != ("port", driver[1]):
                fail("input %s of the new netlist is not an input of the base netlist" % driver[1])
            return driver[1], ()
        instance = self.new.instances[driver[0]]
        if instance.cell.kind != "comb":
            name = self.context.canonical(driver[0])
            if name not in self.design.instances:
                self.ensure_instance(name)
            return self.output_net(name, driver[1]), ()
        value = self.context.values[net]
        if value not in (0, self.mask):
            found = self.lookup(value, self.context.support[net], near, name=net, function=self.new_diagram(net))
            if found is not None:
                return (self.invert(found[0]) if found[1] else found[0]), ()
            joined = self.decompose(net, near)
            if joined is not None:
                self.record(joined, value, self.context.support[net])
                self.origin.setdefault(joined, ("new", net))
                return joined, ()
        return None, [source for pin, source in instance.pins.items() if pin not in instance.cell.outputs]

    def copy_driver(self, net):
        name, pin = self.new.drivers[net]
        instance = self.new.instances[name]
        copy = self.copies.get(name)
        if copy is None:
            copy = self.add_cell(instance.master)
            self.copies[name] = copy
            for input_pin, source in sorted(instance.pins.items()):
                if input_pin not in instance.cell.outputs:
                    self.emit("connect", copy, input_pin, self.memo[source])
        result = self.output_net(copy, pin)
        self.record(result, self.context.values[net], self.context.support[net])
        self.origin[result] = ("new", net)
        return result

    def decompose(self, net, near):
        """The net as a choice by one source between two existing nets (Shannon expansion)."""
        support = self.context.support[net]
        for source in self.split_sources:
            bit = self.context.support[source]
            if not support & bit:
                continue
            halves = []
            for level in (0, 1):
                overlay = self.context.cofactor(source, level)
                value = overlay.get(net, self.context.values[net])
                found = self.lookup(value, support & ~bit, near, within=True, name=net,
                                    function=self.half_diagram(net, source, level))
                if found is None:
                    break
                halves.append(found)
            else:
                return self.join(source, halves, near)
        return None

    def join(self, source, halves, near):
        def use(half):
            return self.invert(half[0]) if half[1] else half[0]

        select = self.realize(source, near)
        low, high = halves
        constants = {("1'b0", False): 0, ("1'b1", False): 1}
        low_value, high_value = constants.get(low), constants.get(high)
        if low == high:
            return use(low) if low_value is None else fail("constant halves of a split net")
        if (low_value, high_value) == (0, 1):
            return select
        if (low_value, high_value) == (1, 0):
            return self.invert(select)
        if high_value == 0:
            return self.gate("and", use(low), self.invert(select))
        if high_value == 1:
            return self.gate("or", use(low), select)
        if low_value == 0:
            return self.gate("and", use(high), select)
        if low_value == 1:
            return self.gate("or", use(high), self.invert(select))
        return self.gate("mux", select, use(high), self.invert(select), use(low))

    def estimate(self, new_net, near, limit):
        """Cells that realize() would add for a net, counted up to limit."""
        seen = set()
        stack = [new_net]
        cost = 0
        while stack:
            net = stack.pop()
            if net in seen or net in self.memo:
                continue
            seen.add(net)
            driver = self.new.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            instance = self.new.instances[driver[0]]
            if instance.cell.kind != "comb":
                cost += self.context.canonical(driver[0]) not in self.design.instances
                continue
            value = self.context.values[net]
            if value not in (0, self.mask):
                found = self.lookup(value, self.context.support[net], near)
                if found is not None:
                    cost += found[1]
                    continue
            cost += 1
            if cost > limit:
                return cost
            stack += [source for pin, source in instance.pins.items() if pin not in instance.cell.outputs]
        return cost

    # Rectification at one net of the base netlist
    def movable(self, net):
        driver = self.design.drivers.get(net)
        if driver is None or driver[0] == "port" or net in self.clock_nets or net in CONSTANTS:
            return False
        for name, pin in self.design.loads.get(net, ()):
            if name == "port" or pin in self.design.instances[name].cell.clocks:
                return False
        return True

    def feeds_sink(self, name, pin):
        """Whether a load pin reaches a compared sink; scan paths keep the old net."""
        if ("pin", name, pin) in self.sinks:
            return True
        instance = self.design.instances[name]
        return instance.cell.kind == "comb" and any(instance.pins.get(output) in self.relevant
                                                    for output in instance.cell.outputs)

    def requirement(self, net, present):
        """Values the net must take so that every sink it feeds matches the new netlist."""
        limit = self.arguments.fanout_limit
        low = forced_values(self.design, self.values, self.position, self.context.options, net, 0, self.mask, limit)
        if low is None:
            return None
        high = forced_values(self.design, self.values, self.position, self.context.options, net, self.mask,
                             self.mask, limit)
        allowed_low = allowed_high = self.mask
        covered = []
        support = 0
        for sink_net in low:
            for key in self.sink_by_net.get(sink_net, ()):
                new_net = self.context.sinks.get(key)
                if new_net is None:
                    continue
                wanted = self.context.values[new_net]
                allowed_low &= self.mask ^ (low[sink_net] ^ wanted)
                allowed_high &= self.mask ^ (high[sink_net] ^ wanted)
                support |= self.context.support.get(new_net, 0)
                if key in present:
                    covered.append(key)
        if (allowed_low | allowed_high) != self.mask or not covered:
            return None
        must_high = self.mask & ~allowed_low
        must_low = self.mask & ~allowed_high
        return must_high, must_low, covered, support, set(low) - {net}

    def match(self, must_high, must_low, support, fanout, near):
        """Cheapest net, existing or from the new netlist, that meets the requirement."""
        if not must_high | must_low:
            return None
        if self.windows is None:
            self.windows = Windows(self.values, self.context.starts)

        def fits(value):
            return not (value & must_low) and not (must_high & ~value)

        choices = []
        for net, inverted in self.windows.sift(must_high, must_low):
            if net in fanout or self.support.get(net, 0) & ~support:
                continue
            value = self.values[net] ^ (self.mask if inverted else 0)
            if fits(value):
                choices.append((int(inverted), "base", net, inverted))
        if choices:
            return sorted(choices, key=lambda choice: (choice[0], choice[2] not in near, choice[2]))
        found = []
        for net, inverted in self.context.windows.sift(must_high, must_low):
            if self.context.support.get(net, 0) & ~support:
                continue
            if fits(self.context.values[net] ^ (self.mask if inverted else 0)):
                found.append((net, inverted))
        limit = self.arguments.estimate_limit
        for net, inverted in found[:16]:
            self.exclude = fanout
            cost = self.estimate(net, near, limit) + inverted
            self.exclude = set()
            if cost <= limit:
                choices.append((cost, "new", net, inverted))
        return sorted(choices, key=lambda choice: (choice[0], choice[2]))

    def validate(self, net, choice):
        """Whether the new function of the net also fixes its sinks on the second pattern set."""
        _, side, source, inverted = choice
        value = self.check_values[source] if side == "base" else self.context.check_values[source]
        if inverted:
            value ^= self.mask
        forced = forced_values(self.design, self.check_values, self.position, self.context.options, net, value,
                               self.mask)
        for sink_net, sink_value in forced.items():
            for key in self.sink_by_net.get(sink_net, ()):
                new_net = self.context.sinks.get(key)
                if new_net is not None and self.context.check_values[new_net] != sink_value:
                    return False
        return True

    def copy_cost(self, keys):
        """Cells that copying the cones of these targets would add, roughly."""
        limit = self.arguments.estimate_limit
        total = 0
        for key in keys:
            if key not in self.copy_costs:
                self.copy_costs[key] = self.estimate(self.context.sinks[key], self.cone(self.sinks[key]), limit)
            total += self.copy_costs[key]
        return total

    def rectify(self, targets):
        """Gives new functions to nets of the base netlist that fix targets, several where they are apart."""
        # Targets that signatures do not show are left to the copy, whose cut points are compared exactly.
        shown = set(compare(self.sinks, self.context.sinks, self.values, self.context.values))
        present = set(key for key in targets if self.sinks.get(key) is not None and key in shown
                      and self.context.sinks.get(key) is not None)
        owners = {}
        depth = {}
        for key in present:
            for net, level in self.cone(self.sinks[key]).items():
                owners.setdefault(net, set()).add(key)
                depth[net] = min(depth.get(net, level), level)
        candidates = sorted((net for net in owners if self.movable(net)),
                            key=lambda net: (-len(owners[net]), depth[net], net))

        # Tried nets, cheapest fix first; a net whose targets all have a cheap fix is passed over.
        found = []
        settled = set()
        for net in candidates[:self.arguments.rectify_tries]:
            if owners[net] <= settled:
                continue
            result = self.requirement(net, present)
            if result is None:
                continue
            must_high, must_low, covered, support, fanout = result
            near = self.cone(net)
            choices = self.match(must_high, must_low, support, fanout, near) or []
            choice = next((choice for choice in choices if choice[1:] != ("base", net, False)
                           and self.validate(net, choice)), None)
            if choice is None:
                continue
            found.append(((-len(covered), choice[0], depth[net], net), net, choice, covered, fanout, near))
            if choice[0] <= 1:
                settled |= set(covered)

        # The widest fixes, where their fan-out cones and targets do not meet
        # and each is cheaper than copying the cones of its targets. Narrower
        # ones wait for the next round, where a wider fix may appear.
        picked = []
        taken = set()
        reach = set()
        widest = max((len(entry[3]) for entry in found), default=0)
        for entry in sorted(found):
            _, net, choice, covered, fanout, _ = entry
            if len(covered) < widest:
                break
            if taken & set(covered) or reach & (fanout | {net}) or any(other[1] in fanout for other in picked):
                continue
            if choice[0] > self.copy_cost(covered):
                continue
            verdict = self.exact_fix(net, choice)
            if verdict is False:
                self.ledger.exact["different"] += 1
                continue
            self.ledger.exact["equal" if verdict else "fixes on signatures alone"] += 1
            picked.append(entry)
            taken |= set(covered)
            reach |= fanout
            if len(picked) == self.arguments.rectify_picks:
                break
        if not picked:
            return False

        self.exclude = reach
        self.split_sources = list(self.context.added_sources)
        for _, net, choice, covered, fanout, near in picked:
            self.unit = unit_of(sorted(covered)[0][1])
            self.ledger.lines.append("")
            names = sorted(sink_text(key) for key in covered)
            more = " and %d more sinks" % (len(names) - 4) if len(names) > 4 else ""
            self.emit("# %s%s, through net %s" % (", ".join(names[:4]), more, net))
            loads = [load for load in self.design.loads.get(net, ()) if self.feeds_sink(*load)]
            result = choice[2] if choice[1] == "base" else self.realize(choice[2], near)
            if choice[3]:
                result = self.invert(result)
            for name, pin in loads:
                self.move(name, pin, result)
            self.ledger.points += 1
        self.exclude = set()
        return True

    # Copy for each remaining target
    def copy_targets(self, targets):
        for key in targets:
            old_net, new_net = self.sinks.get(key), self.context.sinks.get(key)
            self.ledger.lines.append("")
            kind = "new register " if key[0] == "pin" and key[1] in self.context.added else ""
            self.emit("# %s%s" % (kind, sink_text(key)))
            if key[0] == "pin":
                if key[1] not in self.design.instances:
                    self.ensure_instance(key[1])
            near = self.cone(old_net) if old_net is not None else {}
            self.unit = unit_of(key[1])
            self.split_sources = list(self.context.added_sources)
            if new_net is not None:
                extra = self.context.support.get(new_net, 0) & ~self.support.get(old_net, 0)
                bits = [1 << number for number in range(extra.bit_length()) if extra >> number & 1]
                if len(bits) <= self.arguments.split_limit:
                    self.split_sources += [self.context.source_nets[bit] for bit in bits
                                           if bit in self.context.source_nets
                                           and self.context.source_nets[bit] not in self.split_sources]
            net = self.realize(new_net, near) if new_net is not None else None
            if key[0] == "port":
                self.reconnect_port(key[1], net)
                continue
            if net is None:
                self.emit("disconnect", key[1], key[2])
                self.ledger.moved.add((key[1], key[2]))
            elif key[1] in self.design.instances:
                self.move(key[1], key[2], net)
            else:
                self.emit("connect", key[1], key[2], net)

    def reconnect_port(self, port, net):
        if net is None:
            fail("output %s is left undriven by the new netlist" % port)
        driver = self.design.drivers.get(port)
        if driver is None or driver[0] == "port":
            fail("output %s of the base netlist is not driven by a cell" % port)
        instance = self.design.instances[driver[0]]
        others = [load for load in self.design.loads.get(port, ()) if load[0] != "port"]
        follower = instance.cell.follower
        if follower is not None and follower[1] == 0 and not others:
            self.move(driver[0], follower[0], net)
            return
        self.emit("disconnect", driver[0], driver[1])
        self.ledger.moved.add(driver)
        if others:
            moved = self.fresh_net()
            self.emit("connect", driver[0], driver[1], moved)
            for load in others:
                self.move(load[0], load[1], moved)
        master, pins, output = self.glue["buffer"]
        cell = self.add_cell(master)
        self.emit("connect", cell, pins[0], net)
        self.emit("connect", cell, output, port)


def unit_of(name):
    """Hierarchical prefix of an instance name, such as u_crossbar."""
    return plain_name(name).rpartition(".")[0] or None


def clock_nets(design):
    """Nets between a clock source and the clock pins, through buffers and inverters."""
    nets = set()
    for instance in design.instances.values():
        for pin in instance.cell.clocks:
            net = instance.pins.get(pin)
            while net is not None and net not in nets:
                nets.add(net)
                driver = design.drivers.get(net)
                if driver is None or driver[0] == "port":
                    break
                cell = design.instances[driver[0]].cell
                if cell.kind != "comb" or cell.follower is None:
                    break
                net = design.instances[driver[0]].pins.get(cell.follower[0])
    return nets


def glue_cell(cells, master, pins, expected):
    """A cell of a known function that joins added logic, with its pins in order."""
    cell = cells.get(master)
    if cell is None or len(cell.outputs) != 1 or cell.outputs[0] not in cell.functions:
        fail("%s is not a one-output cell of the Liberty files" % master)
    tree = cell.functions[cell.outputs[0]]
    if set(function_variables(tree)) != set(pins):
        fail("%s has inputs %s, not %s" % (master, " ".join(function_variables(tree)), " ".join(pins)))
    for combination in range(1 << len(pins)):
        values = {pin: (combination >> number) & 1 for number, pin in enumerate(pins)}
        if evaluate(tree, values, 1) != expected(*[values[pin] for pin in pins]):
            fail("%s does not have the function this script uses it for" % master)
    return master, pins, cell.outputs[0]


# ECO file statements
def apply_eco(base, lines, cells):
    """The base design after the statements; the instance table is copied."""
    instances = {name: Instance(instance.master, instance.cell, dict(instance.pins))
                 for name, instance in base.instances.items()}
    removed = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        verb = words[0]
        if verb == "add" and len(words) == 3:
            if words[1] in instances:
                fail("ECO line %d: instance %s exists" % (number, words[1]))
            if words[2] not in cells:
                fail("ECO line %d: unknown cell %s" % (number, words[2]))
            instances[words[1]] = Instance(words[2], cells[words[2]], {})
        elif verb in ("connect", "disconnect") and len(words) == (4 if verb == "connect" else 3):
            instance = instances.get(words[1])
            if instance is None:
                fail("ECO line %d: no instance %s" % (number, words[1]))
            pin = words[2]
            if pin not in instance.cell.inputs and pin not in instance.cell.outputs:
                fail("ECO line %d: %s has no pin %s" % (number, instance.master, pin))
            if verb == "connect":
                if pin in instance.pins:
                    fail("ECO line %d: pin %s of %s is connected already" % (number, pin, words[1]))
                instance.pins[pin] = words[3]
            else:
                if pin not in instance.pins:
                    fail("ECO line %d: pin %s of %s is not connected" % (number, pin, words[1]))
                del instance.pins[pin]
        elif verb == "remove" and len(words) == 2:
            if words[1] not in instances:
                fail("ECO line %d: no instance %s" % (number, words[1]))
            removed.append(instances.pop(words[1]))
        else:
            fail("ECO line %d: cannot read %r" % (number, line))
    design = Design("base netlist after the ECO", base.ports, instances)
    design.top = base.top
    design.declarations = base.declarations
    return design


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?", name) and "\\" not in name:
        return name
    return "\\%s " % plain_name(name)


def write_netlist(design, path, title):
    """The design as flat structural Verilog, without physical-only cells."""
    port_bits = {bit for bit, _ in design.ports}
    lines = ["// %s" % title, "module %s (%s);" % (design.top, ",\n    ".join(design.declarations))]
    for name, (kind, bounds) in design.declarations.items():
        lines.append("  %s %s%s;" % (kind, "[%d:%d] " % bounds if bounds else "", name))
    nets = sorted((set(design.drivers) | set(design.loads)) - port_bits - set(CONSTANTS))
    lines += ["  wire %s;" % verilog_name(net) for net in nets]
    spare = 0
    for name, instance in design.instances.items():
        cell = instance.cell
        connections = []
        done = set()
        for pin in cell.inputs + cell.outputs:
            bus = pin.split("[")[0] if "[" in pin and pin.split("[")[0] in cell.buses else None
            if bus is None:
                if pin in instance.pins:
                    connections.append(".%s(%s)" % (pin, verilog_name(instance.pins[pin])))
                continue
            if bus in done:
                continue
            done.add(bus)
            bits = []
            for bit in cell.buses[bus]:
                if bit in instance.pins:
                    bits.append(verilog_name(instance.pins[bit]))
                else:
                    spare += 1
                    bits.append("eco_open_%d" % spare)
                    lines.append("  wire eco_open_%d;" % spare)
            connections.append(".%s({%s})" % (bus, ", ".join(bits)))
        lines.append("  %s %s (%s);" % (instance.master, verilog_name(name), ",\n    ".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def dead_cells(design, keep):
    """Cells whose outputs feed nothing, repeatedly, apart from those in keep."""
    loads = {net: len(users) for net, users in design.loads.items()}
    dead = []
    candidates = list(design.instances)
    while candidates:
        found = []
        for name in candidates:
            instance = design.instances[name]
            if name in keep or instance.cell.kind != "comb":
                continue
            outputs = [instance.pins[pin] for pin in instance.cell.outputs if pin in instance.pins]
            if any(loads.get(net, 0) for net in outputs):
                continue
            found.append(name)
        next_round = set()
        for name in found:
            keep.add(name)
            dead.append(name)
            instance = design.instances[name]
            for pin, net in instance.pins.items():
                if pin in instance.cell.outputs:
                    continue
                loads[net] -= 1
                driver = design.drivers.get(net)
                if loads[net] == 0 and driver and driver[0] != "port":
                    next_round.add(driver[0])
        candidates = sorted(next_round)
    return dead


def compare(old_sinks, new_sinks, old_values, new_values):
    differences = []
    for key in sorted(set(old_sinks) | set(new_sinks)):
        if key not in new_sinks or key not in old_sinks:
            differences.append(key)
            continue
        old_net, new_net = old_sinks[key], new_sinks[key]
        old_value = None if old_net is None else old_values.get(old_net)
        new_value = None if new_net is None else new_values.get(new_net)
        if old_value != new_value:
            differences.append(key)
    return differences


def sink_text(key):
    return "output %s" % key[1] if key[0] == "port" else "%s/%s" % (plain_name(key[1]), key[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file (repeatable)")
    parser.add_argument("--hold-low", nargs="*", default=["scan_en", "test_mode"],
                        help="inputs held at 0 in functional mode")
    parser.add_argument("--ignore-port", action="append", default=[], help="outputs left out (pattern)")
    parser.add_argument("--scan-pin", action="append", default=[],
                        help="CELL:PIN patterns of scan pins, left out of the function")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--check-patterns", type=int, default=16384)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--mux-cell", default="AO22x1_ASAP7_75t_R")
    parser.add_argument("--split-limit", type=int, default=4,
                        help="most sources new to a sink's cone that a split is tried on")
    parser.add_argument("--rectify-rounds", type=int, default=40,
                        help="most rounds of new net functions before cones are copied (0: copy only)")
    parser.add_argument("--rectify-tries", type=int, default=200, help="nets tried in each round")
    parser.add_argument("--rectify-picks", type=int, default=1, help="most nets given a new function in each round")
    parser.add_argument("--fanout-limit", type=int, default=5000, help="largest fan-out cone of a tried net")
    parser.add_argument("--estimate-limit", type=int, default=200, help="most cells copied for a tried net")
    parser.add_argument("--exact-budget", type=int, default=50000,
                        help="decision diagram nodes for one exact comparison (0: signatures alone)")
    parser.add_argument("--exact-store", type=int, default=2000000, help="decision diagram nodes kept at most")
    parser.add_argument("--target", action="append", default=[],
                        help="sink (INSTANCE/PIN, * as wildcard) whose cone is copied whatever the comparison says")
    parser.add_argument("--output", "-o", required=True, help="ECO file to write")
    parser.add_argument("--netlist", help="also write the base netlist with the changes, for checks before layout")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    if not arguments.scan_pin:
        arguments.scan_pin = ["SDF*:SE", "SDF*:SI"]
    started = time.time()
    try:
        for path in (arguments.output, arguments.netlist):
            if path and os.path.exists(path):
                os.remove(path)
        summary = run(arguments)
    except EcoError as error:
        print("eco_netlist: FAIL %s" % error, file=sys.stderr)
        print("eco_netlist: no ECO file written", file=sys.stderr)
        return 1
    print(summary)
    print("eco_netlist: %.1f s" % (time.time() - started))
    return 0


def default_liberty():
    folder = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122")):
            paths.append(os.path.join(folder, "asap7sc7p5t_%s_%s_SS_nldm_%s.lib.gz" % (group, vt, date)))
        paths.append(os.path.join(folder, "asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % vt))
    return paths + [os.path.join(folder, "fakeregfile_64x64.lib"), os.path.join(folder, "fakeregfile_128x64.lib")]


def run(arguments):
    options = Options(arguments)
    timings = []
    clock = time.time()

    def lap(step):
        nonlocal clock
        now = time.time()
        timings.append("%s %.1f s" % (step, now - clock))
        clock = now

    # Netlists and cells
    base_netlist = read_verilog(arguments.base, "base")
    new_netlist = read_verilog(arguments.new, "new")
    if base_netlist.top != new_netlist.top:
        fail("the netlists hold different modules, %s and %s" % (base_netlist.top, new_netlist.top))
    lap("read netlists")
    wanted = {master for netlist in (base_netlist, new_netlist) for master, _ in netlist.instances.values()}
    glue = [arguments.inverter, arguments.buffer, arguments.and_cell, arguments.or_cell, arguments.mux_cell]
    wanted |= set(glue)
    liberty = arguments.liberty or default_liberty()
    cells = read_liberty(liberty, wanted)
    for master in glue:
        if master not in cells:
            fail("no Liberty cell %s" % master)
    lap("read Liberty")
    base = bind(base_netlist, cells)
    new = bind(new_netlist, cells)
    base_ports = dict(base.ports)
    new_ports = dict(new.ports)
    if base_ports != new_ports:
        changed = sorted(set(base_ports.items()) ^ set(new_ports.items()))
        fail("the ports differ, such as %s %s" % (changed[0][1], changed[0][0]))
    for port in options.hold_low:
        if base_ports.get(port) != "input":
            fail("held input %s is not an input" % port)

    names, renamed, added = pair_instances(base, new)
    new_model = Model(new, names, options)
    lap("bind")

    # Clocks of paired cells
    for name, old in names.items():
        new_cell = new.instances[name]
        old_cell = base.instances[old]
        for pin in sorted(new_cell.cell.clocks):
            new_net, old_net = new_cell.pins.get(pin), old_cell.pins.get(pin)
            new_root = clock_root(new, new_net, new_model.canonical) if new_net else None
            old_root = clock_root(base, old_net, str) if old_net else None
            if new_root != old_root:
                fail("clock pin %s of %s changes from %s to %s; moving cells between clocks is not "
                     "supported" % (pin, plain_name(old), describe_root(old_root) if old_root else "none",
                                    describe_root(new_root) if new_root else "none"))

    # Signatures of the new netlist
    patterns = Patterns(arguments.patterns, arguments.seed)
    context = Context(new, new_model, names, added, options, arguments, cells, patterns.mask)
    second = Patterns(arguments.patterns, "second:%s" % arguments.seed) if arguments.rectify_rounds else None
    context.simulate(patterns, second)
    first = Round(context, base, Ledger(base), patterns)
    lost = [key for key in first.sinks if key not in context.sinks]
    if lost:
        fail("sink %s of the base netlist is not in the new one" % sink_text(lost[0]))
    verdicts = exact_compare(context.fresh_diagrams(), first.model, new_model, first.sinks, context.sinks,
                             sorted(first.sinks))
    context.compared = exact_counts(verdicts)
    context.hidden = {key for key, verdict in verdicts.items() if verdict is False}
    forced = {key for key in first.sinks if key in context.sinks
              and any(fnmatch.fnmatchcase(sink_text(key), pattern) for pattern in arguments.target)}
    for pattern in arguments.target:
        if not any(fnmatch.fnmatchcase(sink_text(key), pattern) for key in forced):
            fail("target %s matches no sink of both netlists" % pattern)
    context.hidden |= forced
    targets = first.targets()
    lap("simulate")

    # Patch, then the self-check on fresh patterns
    check_patterns = Patterns(arguments.check_patterns, "check:%s" % arguments.seed)
    reference_values, _ = new_model.simulate(check_patterns)
    expected = set(names.values()) | set(added)
    keep = {base.drivers[net][0] for net in clock_nets(base)
            if net in base.drivers and base.drivers[net][0] in base.instances}
    keep |= set(dead_cells(base, set(keep)))
    attempts = [arguments.rectify_rounds, 0] if arguments.rectify_rounds else [0]
    for rounds in attempts:
        ledger = Ledger(base)
        if not rounds:
            context.second = None
        step = first if rounds == attempts[0] else Round(context, base, ledger, patterns)
        step.ledger = ledger
        for _ in range(rounds):
            remaining = step.targets()
            if not remaining or not step.rectify(remaining):
                break
            step = Round(context, apply_eco(base, ledger.lines, cells), ledger, patterns)
        step.copy_targets(step.targets())
        changed = apply_eco(base, ledger.lines, cells)
        dead = dead_cells(changed, set(keep))
        lines = list(ledger.lines)
        if dead:
            lines += ["", "# cells that drive nothing after the changes above"]
            lines += ["remove %s" % name for name in sorted(dead)]
        lap("patch")

        checked = apply_eco(base, lines, cells)
        problem = self_check(checked, expected, context, reference_values, check_patterns, options)
        lap("self-check")
        if problem is None:
            break
        if rounds:
            print("eco_netlist: self-check of the patch with %d rectified nets failed (%s); "
                  "copying cones alone instead" % (ledger.points, problem), file=sys.stderr)
    if problem is not None:
        fail("self-check: %s" % problem)

    # ECO file
    header = [
        "# generated by %s from %s (base) and %s (new); do not edit" % (PROGRAM, arguments.base, arguments.new),
        "# names as the layout database holds them; a net named here for the first time is new",
        "# self-check: every sink equals the new netlist on %d fresh random patterns after these changes,"
        % arguments.check_patterns,
        "# and %d sinks are equal by exact comparison, %d past its node budget; this is no proof, which"
        % (context.checked[0], context.checked[2]),
        "# is the equivalence check of the sign-off",
    ]
    for new_name, old_name in renamed:
        header.append("# register %s of the new netlist is %s here" % (new_name, old_name))
    summary = [
        "",
        "# summary: %d targets (%d found by exact comparison alone), %d cells added (%d registers), "
        "%d removed, %d existing pins reconnected, %d nets rectified"
        % (len(targets), len(context.hidden - set(compare(first.sinks, context.sinks, first.values, context.values))),
           ledger.cells_added, len(added), len(dead), len(ledger.moved), ledger.points),
        "# sinks before the change: %d equal by exact comparison, %d different, %d past its node budget"
        % context.compared,
    ]
    summary.append("# exact comparisons of cut points and fixes: %d equal, %d different and passed over; "
                   "past the node budget, %d cut points and %d fixes rest on signatures alone"
                   % tuple(ledger.exact[key] for key in ("equal", "different", "signatures alone",
                                                         "fixes on signatures alone")))
    for name, net in ledger.new_flops:
        summary.append("# new flop %s clock %s" % (name, net))
    text = "\n".join(header + lines + summary) + "\n"
    temporary = arguments.output + ".tmp"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(temporary, "w") as out:
        out.write(text)
    os.replace(temporary, arguments.output)
    if arguments.netlist:
        write_netlist(checked, arguments.netlist, "%s with the changes of %s, without physical-only cells"
                      % (arguments.base, arguments.output))
    report = ["eco_netlist: %s" % line[2:] for line in summary[1:]]
    report.append("eco_netlist: self-check passed on %d fresh patterns, with %d sinks equal by exact comparison "
                  "and %d past its node budget (no proof: the sign-off's equivalence check proves the result)"
                  % (arguments.check_patterns, context.checked[0], context.checked[2]))
    report.append("eco_netlist: wrote %s; %s" % (arguments.output, ", ".join(timings)))
    return "\n".join(report)


def exact_compare(diagrams, base_model, new_model, base_sinks, new_sinks, keys):
    """True where a sink of both netlists has the same function, False where it differs, None past
    the node budget; sinks open on either side are left to compare()."""
    verdicts = {}
    if diagrams is None:
        return verdicts
    for key in keys:
        old_net, new_net = base_sinks.get(key), new_sinks.get(key)
        if old_net is None or new_net is None:
            continue
        diagrams.start()
        try:
            verdicts[key] = base_model.bdd(diagrams, old_net) == new_model.bdd(diagrams, new_net)
        except OverBudget:
            verdicts[key] = None
    return verdicts


def exact_counts(verdicts):
    return tuple(sum(1 for verdict in verdicts.values() if verdict is wanted) for wanted in (True, False, None))


def self_check(checked, expected, context, reference_values, patterns, options):
    """First difference between the patched base netlist and the new one, or None, and the exact
    comparison's counts."""
    dangling = [(name, pin) for name, instance in checked.instances.items()
                if instance.cell.kind == "comb" for pin in instance.cell.inputs if pin not in instance.pins]
    if dangling:
        return "input %s of %s is left open" % (dangling[0][1], plain_name(dangling[0][0]))
    remaining = set(name for name, instance in checked.instances.items()
                    if instance.cell.kind in ("flop", "latch", "gate", "block"))
    if remaining != expected:
        return "sequential cell %s is unmatched after the ECO" % plain_name(sorted(remaining ^ expected)[0])
    model = Model(checked, {}, options)
    values, _ = model.simulate(patterns)
    sinks = model.sinks()
    differences = compare(sinks, context.sinks, values, reference_values)
    if differences:
        return "%d sinks differ from the new netlist after the ECO, such as %s" % (len(differences),
                                                                                sink_text(differences[0]))
    verdicts = exact_compare(context.fresh_diagrams(), model, context.new_model, sinks, context.sinks, sorted(sinks))
    differences = sorted(key for key, verdict in verdicts.items() if verdict is False)
    if differences:
        return "%d sinks differ exactly from the new netlist after the ECO, such as %s" % (
            len(differences), sink_text(differences[0]))
    context.checked = exact_counts(verdicts)
    return None


if __name__ == "__main__":
    sys.exit(main())
