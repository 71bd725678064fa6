#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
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


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SyntaxError(f"expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def bus_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    # A net expression as a list of bits, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return ["const"]
        if kind != "name":
            raise SyntaxError(f"unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] == "[":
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
        bus = module.width.get(value)
        if bus is None:
            return [value]
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]

    def statement_end(self):
        while self.take()[1] != ";":
            pass

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                item = self.take()
                if item[0] == "name":
                    module.ports.append(item[1])
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bus = self.bus_range()
                names = []
                while True:
                    names.append(self.take()[1])
                    if self.take()[1] == ";":
                        break
                for name in names:
                    if value != "wire":
                        module.direction[name] = value
                    if bus is not None:
                        module.width[name] = bus
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
                continue
            if kind == "name":
                master = self.take()[1]
                if self.peek()[1] == "#":
                    raise SyntaxError(f"parameters on an instance of {master} are not expected in a netlist")
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    if self.peek()[1] == ")":
                        bits = []
                    else:
                        bits = self.expression(module)
                    self.take(")")
                    pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
                continue
            raise SyntaxError(f"unexpected '{value}' in module {module.name}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def is_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}
        self.nets = {}

    # Chain of one module from its input port bit: flops, inversions, output port bit,
    # blocks passed and problems
    def chain(self, module_name, port_bit):
        key = (module_name, port_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        sinks, aliases = self.connections(module_name)

        flops = 0
        inversions = 0
        blocks = []
        problems = []
        visited = set()
        net = port_bit
        while True:
            ends, extra = self.next_element(module, net, sinks, aliases)
            if len(ends) != 1:
                where = "no scan input" if not ends else "several scan inputs: " + ", ".join(end[1] for end in ends[:4])
                problems.append(f"{module_name}: after {flops} flops, net {net} reaches {where}")
                result = (flops, inversions, None, blocks, problems)
                break
            inversions += extra[0]
            kind, name, detail = ends[0]
            if kind == "port":
                result = (flops, inversions, name, blocks, problems)
                break
            if kind == "flop":
                if name in visited:
                    problems.append(f"{module_name}: the chain loops at {name}")
                    result = (flops, inversions, None, blocks, problems)
                    break
                visited.add(name)
                flops += 1
                inversions += 1
                net = detail
                continue
            inner_module, inner_port, output_net_of = detail
            inner = self.chain(inner_module, inner_port)
            flops += inner[0]
            inversions += inner[1]
            blocks.append(name)
            problems += [f"{name}/{problem}" for problem in inner[4]]
            if inner[2] is None:
                result = (flops, inversions, None, blocks, problems)
                break
            net = output_net_of(inner[2])
            if net is None:
                problems.append(f"{module_name}: {name} port {inner[2]} is not connected")
                result = (flops, inversions, None, blocks, problems)
                break
        self.memo[key] = result
        return result

    def connections(self, module_name):
        if module_name not in self.nets:
            module = self.modules[module_name]
            sinks = defaultdict(list)
            for master, name, pins in module.instances:
                for pin, bits in pins.items():
                    for position, net in enumerate(bits):
                        sinks[net].append((master, name, pin, position, len(bits), pins))
            aliases = defaultdict(list)
            for left, right in module.assigns:
                aliases[right].append(left)
            self.nets[module_name] = (sinks, aliases)
        return self.nets[module_name]

    # Follow a net through buffers and inverters to the scan inputs that it reaches
    def next_element(self, module, start, sinks, aliases):
        ends = []
        inversions = {}
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for alias in aliases.get(net, []):
                pending.append((alias, inverted))
            if re.fullmatch(r"scan_out\[\d+\]", net) and module.direction.get("scan_out") == "output":
                ends.append(("port", net, None))
                inversions[net] = inverted
            for master, name, pin, position, count, pins in sinks.get(net, []):
                if master in self.modules:
                    if pin != "scan_in":
                        continue
                    inner = self.modules[master]
                    high, low = inner.width.get("scan_in", (count - 1, 0))
                    bit = high - position if high >= low else high + position
                    outputs = pins.get("scan_out", [])
                    out_high, out_low = inner.width.get("scan_out", (len(outputs) - 1, 0))

                    def output_net_of(port, outputs=outputs, out_high=out_high, out_low=out_low):
                        index = int(re.search(r"\[(\d+)\]", port).group(1))
                        position = out_high - index if out_high >= out_low else index - out_high
                        return outputs[position] if 0 <= position < len(outputs) else None

                    ends.append(("block", name, (master, f"scan_in[{bit}]", output_net_of)))
                    inversions[name] = inverted
                elif is_flop(master) and pin == "SI":
                    ends.append(("flop", name, pins.get("QN", [None])[0]))
                    inversions[name] = inverted
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = pins.get("Y", [None])[0]
                    if output is not None:
                        pending.append((output, inverted + (1 if is_inverter(master) else 0)))
        extra = [inversions[end[1]] for end in ends]
        return ends, extra

    def flop_count(self, module_name):
        module = self.modules[module_name]
        count = 0
        for master, name, pins in module.instances:
            if master in self.modules:
                count += self.flop_count(master)
            elif is_flop(master):
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="file for the simulator's expected lengths")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    if options.top not in modules:
        sys.exit(f"scan_trace: FAIL no module {options.top} in {' '.join(options.netlists)}")

    tracer = Tracer(modules)
    problems = []
    lengths = {}
    on_chains = 0
    for chain in range(options.chains):
        flops, inversions, end, blocks, chain_problems = tracer.chain(options.top, f"scan_in[{chain}]")
        through = f", through {', '.join(blocks)}" if blocks else ""
        expected_end = f"scan_out[{chain}]"
        if end is not None and end != expected_end:
            chain_problems.append(f"{options.top}: scan_in[{chain}] ends at {end}, not {expected_end}")
        problems += chain_problems
        on_chains += flops
        if not chain_problems:
            lengths[chain] = (flops, (inversions - flops) % 2)
            print(f"scan_trace: chain {chain} has {flops} flops{through}"
                  + (", inverted once more" if lengths[chain][1] else ""))
        else:
            print(f"scan_trace: chain {chain} broken after {flops} flops")

    total = tracer.flop_count(options.top)
    print(f"scan_trace: {on_chains} of {total} scan flops on {options.chains} chains")
    if on_chains != total:
        problems.append(f"{total - on_chains} scan flops are on no chain")

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            for chain, (flops, extra) in sorted(lengths.items()):
                handle.write(f"+scan_length{chain}={flops}\n")
                if extra:
                    handle.write(f"+scan_invert{chain}=1\n")
            handle.write(f"+scan_longest={max([flops for flops, _ in lengths.values()] + [total // options.chains])}\n")

    for problem in problems:
        print(f"scan_trace: {problem}")
    if problems:
        print(f"scan_trace: FAIL {len(problems)} problems")
        sys.exit(1)
    print("scan_trace: PASS")


if __name__ == "__main__":
    main()
