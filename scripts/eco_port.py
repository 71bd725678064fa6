#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco_port: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"eco_port: {message}", flush=True)


# Liberty: pins, directions and functions of each cell

HEADER = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class LibCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.buses = {}
        self.stateful = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        stack = []
        cell = None
        for line in text.splitlines():
            if "{" in line:
                match = HEADER.match(line)
                kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, LibCell(name))
                elif kind in STATE_GROUPS and cell is not None:
                    cell.stateful = True
                elif kind == "type":
                    types[name] = {}
                if "}" in line:
                    stack.pop()
                continue
            if "}" in line:
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
                continue
            if ":" not in line or not stack:
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            attribute, value = match.group(1), match.group(2).strip()
            kind, name = stack[-1]
            if kind == "type" and attribute in ("bit_from", "bit_to"):
                types[name][attribute] = int(value)
            elif cell is None:
                continue
            elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.stateful = True
            elif kind == "pin" and attribute == "direction":
                cell.direction[name] = value
            elif kind == "pin" and attribute == "function":
                cell.function[name] = value
            elif kind == "pin" and attribute == "clock" and value == "true":
                cell.clocks.add(name)
            elif kind == "bus" and attribute == "bus_type":
                bits = types.get(value)
                if bits is None or "bit_from" not in bits:
                    fail(f"{path}: bus {name} of {cell.name} has an unknown type {value}")
                cell.buses[name] = (bits["bit_from"], bits["bit_to"])
    return cells


# Liberty function to a Python expression over input values

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = or_expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = inner
        elif token == "!":
            return f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise ValueError(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def xor_expression():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def and_expression():
        result = xor_expression()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_expression()})"
        return result

    def or_expression():
        result = and_expression()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {and_expression()})"
        return result

    code = or_expression()
    if peek() is not None:
        raise ValueError(f"trailing '{peek()}' in function '{text}'")
    return names, code


class Gate:
    """A combinational library cell: each output as a function of named inputs."""

    def __init__(self, cell):
        self.outputs = {}
        for pin, text in cell.function.items():
            if cell.direction.get(pin) != "output":
                continue
            names, code = parse_function(text)
            self.outputs[pin] = (names, eval(f"lambda v, M: {code}"))
        self.inputs = sorted(pin for pin, direction in cell.direction.items() if direction == "input")

    def truth_table(self):
        rows = 1 << len(self.inputs)
        mask = (1 << rows) - 1
        columns = {}
        for index, pin in enumerate(self.inputs):
            value = 0
            for row in range(rows):
                if row >> index & 1:
                    value |= 1 << row
            columns[pin] = value
        return tuple((pin, function([columns[name] for name in names], mask))
                     for pin, (names, function) in sorted(self.outputs.items()))


# Verilog netlist, flat

VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in VERILOG_TOKEN.finditer(text + " "):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"unknown bits in constant {text}")
    number = int(digits, base)
    return [f"1'b{number >> index & 1}" for index in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        with open(path) as handle:
            self.items = list(verilog_tokens(handle.read()))
        self.position = 0
        self.read(top)

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            fail(f"{self.path}: expected '{expected}', found '{item[1]}'")
        self.position += 1
        return item

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            fail(f"{self.path}: unexpected '{value}' in a connection")
        if self.peek()[1] != "[":
            return self.bits(value)
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def read(self, top):
        while self.peek()[0] != "end":
            if self.take()[1] == "module" and self.take()[1] == top:
                break
        else:
            fail(f"{self.path}: no module {top}")
        while self.take()[1] != ";":
            pass
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return
            if kind == "end":
                fail(f"{self.path}: module {top} does not end")
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bus = None
                if self.peek()[1] == "[":
                    self.take("[")
                    high = int(self.take()[1])
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    bus = (high, low)
                while True:
                    name = self.take()[1]
                    if bus is not None:
                        self.widths[name] = bus
                    if value != "wire":
                        self.ports[name] = value
                    if self.take()[1] == ";":
                        break
                continue
            if value == "assign":
                fail(f"{self.path}: assign statements are not handled")
            if kind != "name":
                fail(f"{self.path}: unexpected '{value}'")
            master = self.take()[1]
            if self.peek()[1] == "#":
                fail(f"{self.path}: parameters on {master} are not handled")
            name = self.take()[1]
            pins = {}
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if name in self.instances:
                fail(f"{self.path}: instance {name} twice")
            self.instances[name] = (master, pins)

    # Bit-level pins, drivers and loads from the library's directions
    def connect(self, library):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            for bit in self.bits(name):
                if direction == "input":
                    self.driver[bit] = ("", bit)
                elif direction == "output":
                    self.loads[bit].append(("", bit))
                else:
                    fail(f"{self.path}: inout port {name} is not handled")
        for constant in ("1'b0", "1'b1"):
            self.driver[constant] = ("", constant)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{self.path}: no Liberty cell {master} for {name}")
            connections = {}
            for pin, bits in pins.items():
                if pin in cell.buses:
                    high, low = cell.buses[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                    if len(names) != len(bits):
                        fail(f"{self.path}: {name}.{pin} has {len(bits)} bits, the cell {len(names)}")
                    connections.update(zip(names, bits))
                elif len(bits) == 1:
                    connections[pin] = bits[0]
                elif len(bits) > 1:
                    fail(f"{self.path}: {name}.{pin} has {len(bits)} bits on a scalar pin")
            for pin, net in connections.items():
                direction = cell.direction.get(pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{self.path}: pin {pin} of {master} ({name}) has no direction")
            self.cells[name] = (master, connections)


# Simulation, structure and proofs

class Model:
    """A netlist split at its registers, clock gates, blocks and ports."""

    def __init__(self, netlist, library, gates):
        self.netlist = netlist
        self.library = library
        self.gates = gates
        self.leaves = {}
        self.endpoints = {}
        self.logic = {}
        for name, (master, connections) in netlist.cells.items():
            cell = library[master]
            if master in gates:
                self.logic[name] = master
                continue
            for pin, net in connections.items():
                key = ("pin", name, pin)
                if cell.direction[pin] == "output":
                    self.leaves[net] = key
                else:
                    self.endpoints[key] = net
        for net, (inst, pin) in netlist.driver.items():
            if inst == "" and not pin.startswith("1'b"):
                self.leaves[net] = ("port", pin)
        for net, loads in netlist.loads.items():
            for inst, pin in loads:
                if inst == "":
                    self.endpoints[("port", pin)] = net
        self.order = self.sort()

    def sort(self):
        pending = {}
        users = defaultdict(list)
        for name, master in self.logic.items():
            count = 0
            for pin in self.gates[master].inputs:
                net = self.netlist.cells[name][1].get(pin)
                if net is None:
                    fail(f"{self.netlist.path}: input {pin} of {name} ({master}) is open")
                driver = self.netlist.driver.get(net)
                if driver is None:
                    fail(f"{self.netlist.path}: net {net} into {name} has no driver")
                if driver[0] in self.logic:
                    count += 1
                    users[driver[0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            fail(f"{self.netlist.path}: combinational loop through {len(self.logic) - len(order)} gates")
        return order

    def evaluate(self, leaf_value, mask, gates=None, leaves=None, zero=0):
        values = {"1'b0": zero, "1'b1": mask}
        for net, key in (self.leaves.items() if leaves is None else leaves.items()):
            values[net] = leaf_value(key)
        for name in (self.order if gates is None else gates):
            master = self.logic[name]
            connections = self.netlist.cells[name][1]
            for pin, (names, function) in self.gates[master].outputs.items():
                net = connections.get(pin)
                if net is not None:
                    values[net] = function([values[connections[input_pin]] for input_pin in names], mask)
        return values

    # Leaves (net to key, in the order found) and gates behind a net, in evaluation order
    def cone(self, net):
        leaves = {}
        gates = []
        seen = set()
        stack = [(net, False)]
        while stack:
            net, done = stack.pop()
            if done:
                gates.append(self.netlist.driver[net][0])
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in self.leaves:
                leaves[net] = self.leaves[net]
                continue
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "":
                continue
            stack.append((net, True))
            connections = self.netlist.cells[driver[0]][1]
            for pin in reversed(self.gates[self.logic[driver[0]]].outputs[driver[1]][0]):
                stack.append((connections[pin], False))
        return leaves, list(dict.fromkeys(gates))

    # Structural identity of every net, shared with another model through the table
    def structure(self, table):
        ids = {"1'b0": table.setdefault(("constant", 0), len(table)),
               "1'b1": table.setdefault(("constant", 1), len(table))}
        for net, key in self.leaves.items():
            ids[net] = table.setdefault(("leaf", key), len(table))
        for name in self.order:
            master = self.logic[name]
            connections = self.netlist.cells[name][1]
            inputs = tuple((pin, ids[connections[pin]]) for pin in self.gates[master].inputs)
            for pin in self.gates[master].outputs:
                if pin in connections:
                    ids[connections[pin]] = table.setdefault((master, pin, inputs), len(table))
        return ids


class TooLarge(Exception):
    pass


class Diagram:
    """Reduced ordered binary decision diagrams, up to a node limit."""

    def __init__(self, limit):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise TooLarge()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def apply(self, operation, first, second):
        if operation == "and":
            if first == 0 or second == 0:
                return 0
            if first == 1 or first == second:
                return second
            if second == 1:
                return first
        elif operation == "or":
            if first == 1 or second == 1:
                return 1
            if first == 0 or first == second:
                return second
            if second == 0:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
            if second == 0:
                return first
        key = (operation, min(first, second), max(first, second))
        found = self.cache.get(key)
        if found is not None:
            return found
        first_variable = self.nodes[first][0] if first > 1 else float("inf")
        second_variable = self.nodes[second][0] if second > 1 else float("inf")
        variable = min(first_variable, second_variable)
        first_low, first_high = self.nodes[first][1:] if first_variable == variable else (first, first)
        second_low, second_high = self.nodes[second][1:] if second_variable == variable else (second, second)
        found = self.node(variable, self.apply(operation, first_low, second_low),
                          self.apply(operation, first_high, second_high))
        self.cache[key] = found
        return found


class Function:
    """A diagram node that the compiled cell functions can take in place of an integer."""

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def combine(self, operation, other):
        other_node = other.node if isinstance(other, Function) else (0 if other == 0 else 1)
        return Function(self.diagram, self.diagram.apply(operation, self.node, other_node))

    def __and__(self, other):
        return self.combine("and", other)

    def __or__(self, other):
        return self.combine("or", other)

    def __xor__(self, other):
        return self.combine("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def prove_equal(first, first_net, second, second_net, limit):
    """True or False by decision diagrams over the joint leaves, None past the node limit."""
    first_leaves, first_gates = first.cone(first_net)
    second_leaves, second_gates = second.cone(second_net)
    diagram = Diagram(limit)
    order = {}

    def leaf(key):
        if key not in order:
            order[key] = len(order)
        return Function(diagram, diagram.node(order[key], 0, 1))

    one = Function(diagram, 1)
    zero = Function(diagram, 0)
    try:
        first_value = first.evaluate(leaf, one, first_gates, first_leaves, zero)[first_net]
        second_value = second.evaluate(leaf, one, second_gates, second_leaves, zero)[second_net]
    except (TooLarge, RecursionError):
        return None
    return node_of(first_value) == node_of(second_value)


def node_of(function):
    return function.node if isinstance(function, Function) else (0 if function == 0 else 1)


class Patterns:
    """Leaf values shared by both netlists.

    A quarter of the patterns is uniform, one mostly low, one mostly high, and
    in the last each leaf picks one of the three at random, so that wide AND
    and OR terms are seen both ways.
    """

    def __init__(self, count, seed):
        self.count = count
        self.seed = seed
        self.mask = (1 << count) - 1
        quarter = count // 4
        self.quarters = [((1 << quarter) - 1) << (index * quarter) for index in range(3)]
        self.quarters.append(self.mask & ~((1 << (3 * quarter)) - 1))
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            rng = random.Random(f"{self.seed}|{key}")
            uniform, first, second, third, pick, side = (rng.getrandbits(self.count) for _ in range(6))
            sparse = first & second & third
            dense = self.mask & ~sparse
            mixed = (uniform & pick) | (sparse & ~pick & side) | (dense & ~pick & ~side)
            low, high, both = self.quarters[1:]
            self.cache[key] = ((uniform & self.quarters[0]) | (sparse & low) | (dense & high)
                               | (mixed & both)) & self.mask
        return self.cache[key]


# Names as the routed database keeps them

def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/\\\[\]$-]+", text) and "{" not in text:
        return "{" + text + "}"
    fail(f"name {text} cannot be written to Tcl")


def main():
    parser = argparse.ArgumentParser(description="Copy the logic that a new netlist changes into a routed database")
    parser.add_argument("--release", required=True, help="netlist that the routed database was made from")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL, same synthesis")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with every cell and block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--prefix", default="eco_idle", help="name of new gates and nets")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--nodes", type=int, default=200000,
                        help="decision diagram nodes allowed for one proof")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-flop", default="DFFHQN:SDFH",
                        help="plain and scan flop names, as OLD:NEW in the cell name")
    options = parser.parse_args()
    sys.setrecursionlimit(20000)

    # Read the cells and both netlists
    progress(f"reading {len(options.liberty)} Liberty files")
    library = read_liberty(options.liberty)
    progress(f"reading {options.release} and {options.patched}")
    release = Netlist(options.release, options.top)
    patched = Netlist(options.patched, options.top)
    used = {master for netlist in (release, patched) for master, _pins in netlist.instances.values()}
    missing = sorted(master for master in used if master not in library)
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:8])}")
    gates = {}
    for master in sorted(used):
        cell = library[master]
        outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
        if not cell.stateful and outputs and all(pin in cell.function for pin in outputs):
            try:
                gates[master] = Gate(cell)
            except ValueError as error:
                fail(f"{master}: {error}")
    release.connect(library)
    patched.connect(library)
    old = Model(release, library, gates)
    new = Model(patched, library, gates)
    progress(f"release: {len(release.cells)} cells, {len(old.logic)} gates, {len(old.endpoints)} ends; "
             f"patched: {len(patched.cells)} cells, {len(new.logic)} gates, {len(new.endpoints)} ends")

    # Simulate both from the same leaf values
    patterns = Patterns(options.patterns, options.seed)
    old_values = old.evaluate(patterns.value, patterns.mask)
    new_values = new.evaluate(patterns.value, patterns.mask)
    progress(f"simulated {options.patterns} patterns")
    table = {}
    old_ids = old.structure(table)
    new_ids = new.structure(table)

    # Compare the ends: register, gate and block inputs, and outputs. The
    # same structure proves an end equal, a differing pattern proves it
    # changed, and decision diagrams settle the rest. An end that they cannot
    # settle is copied as if changed, which is never wrong.
    changed = {}
    added = {}
    unsure = []
    proved = 0
    for key, net in sorted(new.endpoints.items()):
        if key not in old.endpoints:
            if key[0] == "pin" and key[1] in release.cells:
                changed[key] = net
            else:
                added[key] = net
            continue
        old_net = old.endpoints[key]
        if key[0] == "pin":
            old_master = release.cells[key[1]][0]
            new_master = patched.cells[key[1]][0]
            if library[old_master].direction != library[new_master].direction:
                fail(f"{key[1]} is {old_master} in the release and {new_master} in the patch")
        if new_ids[net] == old_ids[old_net]:
            continue
        if new_values[net] != old_values[old_net]:
            changed[key] = net
            continue
        same = prove_equal(new, net, old, old_net, options.nodes)
        if same is None:
            unsure.append(key)
            changed[key] = net
        elif same:
            proved += 1
        else:
            changed[key] = net
    gone = sorted(key for key in old.endpoints if key not in new.endpoints)
    if gone:
        fail(f"{len(gone)} ends of the release are not in the patch, such as {gone[0]}")
    new_cells = sorted({key[1] for key in added if key[0] == "pin"})
    for key in added:
        if key[0] == "port":
            fail(f"new output port {key[1]} is not handled")
    progress(f"{len(changed)} ends changed ({len(unsure)} of them unproved), {len(new_cells)} new cells, "
             f"{proved} ends of new structure proved equal")

    # New cells must be plain flops, with a scan twin in the library
    plain, scan = options.scan_flop.split(":")
    twins = {}
    for name in new_cells:
        master, connections = patched.cells[name]
        cell = library[master]
        if not master.startswith(plain) or not cell.stateful:
            fail(f"new cell {name} ({master}) is not a {plain} flop")
        twin = scan + master[len(plain):]
        if twin not in library:
            fail(f"no scan twin {twin} for {name} ({master})")
        twins[name] = twin
        for pin in connections:
            if cell.direction[pin] == "output" and pin != "QN":
                fail(f"new flop {name} drives {pin}, only QN is handled")
    for key in changed:
        if key[0] == "pin" and key[2] in library[release.cells[key[1]][0]].clocks:
            fail(f"the clock of {key[1]} changed, which is not handled")

    # Index the release nets by structure and by value, for cuts. Constants
    # and tie cells are left out, so that a constant is copied, not shared.
    by_value = defaultdict(list)
    by_structure = defaultdict(list)
    for net, value in old_values.items():
        driver = release.driver.get(net)
        if driver is None or driver[0] == "" and driver[1].startswith("1'b"):
            continue
        if driver[0] in old.logic and not gates[old.logic[driver[0]]].outputs[driver[1]][0]:
            continue
        by_value[value].append(net)
        by_structure[old_ids[net]].append(net)

    def release_source(net):
        if net in old.leaves:
            return old.leaves[net]
        inst, pin = release.driver[net]
        return ("gate", inst, pin)

    def rank(net):
        key = release_source(net)
        return ({"port": 0, "pin": 1, "gate": 2}[key[0]], net)

    # Copy each changed cone, cut at nets that the release already has
    copies = {}
    cuts = {}
    sources = {}
    unproved_cuts = 0
    counter = itertools.count(1)

    def resolve(net):
        nonlocal unproved_cuts
        if net in sources:
            return sources[net]
        driver = patched.driver.get(net)
        if driver is None:
            fail(f"patched net {net} has no driver")
        if net in new.leaves:
            key = new.leaves[net]
            if key[0] == "pin" and key[1] in twins:
                source = ("new", key[1], key[2])
            elif key[0] == "port" and key[1] in release.driver or key[0] == "pin" and key[1] in release.cells:
                source = key
            else:
                fail(f"patched leaf {key} is not in the release")
            sources[net] = source
            return source
        if driver[0] == "":
            sources[net] = ("constant", driver[1])
            return sources[net]
        value = new_values[net]
        candidates = sorted(by_structure.get(new_ids[net], []), key=rank)
        if not candidates:
            for candidate in sorted(by_value.get(value, []), key=rank):
                same = prove_equal(new, net, old, candidate, options.nodes)
                if same:
                    candidates.append(candidate)
                    break
                if same is None:
                    unproved_cuts += 1
        if candidates:
            equals = [other for other in sorted(set(candidates) | set(by_value[value]), key=rank)
                      if release_source(other)[0] == "gate" and
                      (old_ids[other] == new_ids[net] or other == candidates[0])]
            cuts[net] = candidates[0]
            sources[net] = ("cut", candidates[0], equals)
            return sources[net]
        inst, pin = driver
        if inst not in copies:
            master, connections = patched.cells[inst]
            copies[inst] = {"name": f"{options.prefix}_{next(counter)}", "master": master,
                            "connections": connections, "inputs": {}}
            for input_pin in gates[master].inputs:
                copies[inst]["inputs"][input_pin] = resolve(connections[input_pin])
        sources[net] = ("copy", inst, pin)
        return sources[net]

    moves = []
    for key, net in sorted(changed.items()):
        moves.append((key, resolve(net)))
    flops = []
    for name in new_cells:
        master, connections = patched.cells[name]
        cell = library[master]
        pins = {}
        for pin, net in connections.items():
            if cell.direction[pin] != "input":
                continue
            if pin in cell.clocks:
                source = new.leaves.get(net)
                if source is None:
                    fail(f"clock of new flop {name} comes from no port or clock gate")
                if source[0] == "pin" and source[1] not in release.cells:
                    fail(f"clock of new flop {name} comes from new cell {source[1]}")
                pins[pin] = ("clock", source)
            else:
                pins[pin] = resolve(net)
        flops.append((name, pins))
    progress(f"{len(copies)} gates copied, {len(cuts)} cuts on release nets, "
             f"{unproved_cuts} nets of equal value left unproved")

    # Release cells that the moved pins leave without loads
    loads = {net: list(users) for net, users in release.loads.items()}
    freed = []
    for key, _source in moves:
        if key not in old.endpoints:
            continue
        net = old.endpoints[key]
        loads[net].remove((key[1], key[2]) if key[0] == "pin" else ("", key[1]))
        freed.append(net)
    kept = set(cuts.values())
    for source in sources.values():
        if source[0] == "pin":
            kept.add(release.cells[source[1]][1][source[2]])
    dead = []
    stack = freed
    while stack:
        net = stack.pop()
        if loads.get(net) or net in kept:
            continue
        inst, pin = release.driver.get(net, ("", ""))
        if inst not in old.logic or inst in dead:
            continue
        outputs = [other for output, other in release.cells[inst][1].items()
                   if library[release.cells[inst][0]].direction[output] == "output"]
        if any(loads.get(other) or other in kept for other in outputs):
            continue
        dead.append(inst)
        for input_pin in gates[old.logic[inst]].inputs:
            input_net = release.cells[inst][1][input_pin]
            loads[input_net].remove((inst, input_pin))
            stack.append(input_net)
    progress(f"{len(dead)} release gates left without loads")

    # Masters of like function, by which a driver in the database is accepted
    tables = defaultdict(list)
    for master, cell in library.items():
        if master in gates or (not cell.stateful and cell.function and
                               all(pin in cell.function for pin, direction in cell.direction.items()
                                   if direction == "output")):
            if master not in gates:
                try:
                    gates[master] = Gate(cell)
                except ValueError:
                    continue
            if len(gates[master].inputs) <= 10:
                tables[(tuple(gates[master].inputs), gates[master].truth_table())].append(master)
    alike = {}
    for masters in tables.values():
        for master in masters:
            alike[master] = sorted(masters)

    # Write the edits
    net_names = {}

    def net_word(source):
        kind = source[0]
        if kind == "port":
            return f"[eco_port_source {tcl_word(source[1])}]"
        if kind == "pin":
            return f"[eco_pin_source {tcl_word(db_name(source[1]))} {tcl_word(source[2])}]"
        if kind == "cut":
            release_net = source[1]
            origin = release_source(release_net)
            if origin[0] == "port":
                return f"[eco_port_source {tcl_word(origin[1])}]"
            if origin[0] == "pin":
                return f"[eco_pin_source {tcl_word(db_name(origin[1]))} {tcl_word(origin[2])}]"
            words = []
            for other in source[2][:6]:
                inst, pin = release.driver[other]
                words.append(f"{{{db_name(inst)}}} {pin} {release.cells[inst][0]}")
            return f"[eco_driver_source {{{' '.join(words)}}}]"
        if kind in ("copy", "new"):
            return f"$::eco_net({net_names[(source[1], source[2])]})"
        if kind == "constant":
            fail(f"a changed cone reads constant {source[1]} directly, which is not handled")
        fail(f"cannot write source {source}")

    lines = ["# ECO edits, written by eco_port.py", "", TCL_PROCS,
             "# Masters of like function for each driver taken from the release",
             "set ::eco_alike [dict create]"]
    used_masters = set()
    for source in sources.values():
        if source[0] == "cut":
            for other in source[2][:6]:
                used_masters.add(release.cells[release.driver[other][0]][0])
    for master in sorted(used_masters):
        lines.append(f"dict set ::eco_alike {master} {{{' '.join(alike.get(master, [master]))}}}")
    lines += ["", "# New flops as scan flops"]
    for name, pins in flops:
        master, connections = patched.cells[name]
        qn = f"{options.prefix}_{next(counter)}_QN"
        net_names[(name, "QN")] = qn
        lines.append(f"set ::eco_net({qn}) [odb::dbNet_create [ord::get_db_block] {qn}]")
        lines.append(f"eco_cell {tcl_word(db_name(name))} {twins[name]} [list QN $::eco_net({qn})]")
    lines += ["", "# Copied gates and their output nets"]
    for inst, copy in copies.items():
        for pin in gates[copy["master"]].outputs:
            if pin in copy["connections"]:
                name = f"{copy['name']}_{pin}"
                net_names[(inst, pin)] = name
                lines.append(f"set ::eco_net({name}) [odb::dbNet_create [ord::get_db_block] {name}]")
    for inst, copy in copies.items():
        words = []
        for pin in gates[copy["master"]].outputs:
            if pin in copy["connections"]:
                words += [pin, f"$::eco_net({net_names[(inst, pin)]})"]
        for pin, source in copy["inputs"].items():
            words += [pin, net_word(source)]
        lines.append(f"eco_cell {copy['name']} {copy['master']} [list {' '.join(words)}]")
    lines += ["", "# Inputs of the new flops. Clock and scan enable get the root of their",
              "# network here, and a leaf of it once the flop is placed."]
    for name, pins in flops:
        for pin, source in sorted(pins.items()):
            if source[0] == "clock":
                origin = source[1]
                if origin[0] == "port":
                    word = f"[eco_port_net {tcl_word(origin[1])}]"
                else:
                    word = f"[eco_pin_source {tcl_word(db_name(origin[1]))} {tcl_word(origin[2])}]"
                lines.append(f"eco_root {tcl_word(db_name(name))} {pin} {word}")
            else:
                lines.append(f"eco_connect {tcl_word(db_name(name))} {pin} {net_word(source)}")
        lines.append(f"eco_root {tcl_word(db_name(name))} SE [eco_port_net {options.scan_enable}]")
    lines += ["", "# Changed ends onto the new logic"]
    for key, source in moves:
        if key[0] == "pin":
            lines.append(f"eco_connect {tcl_word(db_name(key[1]))} {key[2]} {net_word(source)}")
        else:
            lines.append(f"eco_drive_port {tcl_word(key[1])} {net_word(source)}")
    lines += ["", "puts \"eco edits: [llength $::eco_created] cells made, [llength $::eco_moved] pins moved\""]
    with open(options.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the report
    def describe(source):
        kind = source[0]
        if kind == "port":
            return f"port {source[1]}"
        if kind in ("pin", "new"):
            return f"{source[1]}/{source[2]}"
        if kind == "cut":
            origin = release_source(source[1])
            return f"release net {source[1]} ({'/'.join(origin[1:])})"
        if kind == "copy":
            return f"{copies[source[1]]['name']}/{source[2]}"
        return str(source)

    report = ["ECO port", "", f"release {options.release}", f"patched {options.patched}",
              f"{options.patterns} random patterns, proofs up to {options.nodes} diagram nodes", ""]
    report.append(f"Changed ends ({len(changed)})")
    for key, source in moves:
        report.append(f"  {'/'.join(key[1:])} <- {describe(source)}")
    report += ["", f"New flops ({len(flops)})"]
    for name, pins in flops:
        report.append(f"  {name} {patched.cells[name][0]} as {twins[name]}")
        for pin, source in sorted(pins.items()):
            text = f"clock {'/'.join(source[1][1:])}" if source[0] == "clock" else describe(source)
            report.append(f"    {pin} <- {text}")
    report += ["", f"Copied gates ({len(copies)})"]
    for inst, copy in copies.items():
        inputs = ", ".join(f"{pin}={describe(source)}" for pin, source in copy["inputs"].items())
        report.append(f"  {copy['name']} {copy['master']} (patched {inst}): {inputs}")
    report += ["", f"Release nets reused ({len(cuts)})"]
    for net, release_net in sorted(cuts.items()):
        report.append(f"  patched {net} = {describe(sources[net])}")
    report += ["", f"Release gates left without loads ({len(dead)}), swept in the database"]
    for inst in dead:
        report.append(f"  {inst} {release.cells[inst][0]}")
    if unsure:
        report += ["", f"Ends copied without a proof of change ({len(unsure)})"]
        report += [f"  {'/'.join(key[1:])}" for key in unsure]
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    progress(f"wrote {options.edits} and {options.report}")
    progress("PASS")


TCL_PROCS = r"""set ::eco_created {}
set ::eco_moved {}
set ::eco_roots {}
array set ::eco_net {}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco edits: no instance $name"
  }
  return $inst
}

proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco edits: no net on port $name"
  }
  $bterm getNet
}

# Net after the input buffer of a port
proc eco_port_source {name} {
  set net [eco_port_net $name]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  error "eco edits: no input buffer on port $name"
}

proc eco_pin_source {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco edits: no net on $name/$pin"
  }
  $iterm getNet
}

# Output net of the first release driver that the database still has, with
# a master of the same function
proc eco_driver_source {candidates} {
  set block [ord::get_db_block]
  foreach {name pin master} $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact [dict get $::eco_alike $master] [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco edits: none of the drivers $candidates is in the database"
}

proc eco_cell {name master pins} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco edits: instance $name exists already"
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco edits: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco edits: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::eco_created $inst
  return $inst
}

proc eco_connect {name pin net} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco edits: no pin $name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    lappend ::eco_moved "$name/$pin"
  }
  $iterm connect $net
}

# Note the network that a new flop's clock or scan enable joins
proc eco_root {name pin net} {
  lappend ::eco_roots [list [eco_inst $name] $pin $net]
}

# Drive an output port from a new net, through its output buffer if it has one
proc eco_drive_port {name net} {
  set driver [[eco_port_net $name] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] getFirstInput]
    $input disconnect
    $input connect $net
    lappend ::eco_moved "[[$driver getInst] getName]/[[$input getMTerm] getName]"
    return
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  $bterm disconnect
  $bterm connect $net
  lappend ::eco_moved $name
}
"""


if __name__ == "__main__":
    main()
