#!/usr/bin/env python3
# ==========================================================================
# scan_trace.py : scan chain lengths and inversions from a netlist
# ==========================================================================

import argparse
import collections
import functools
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[{}()\[\]:,.=]")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")
CONSTANT_NUMBER = itertools.count()


# ==========================================================================
# Netlist
# ==========================================================================

# Cell kinds are looked up once a master
@functools.cache
def scan_inversion(cell):
    return cell_models.scan_inversion(cell)


@functools.cache
def input_of(cell):
    return cell_models.input_of(cell)


Chain = collections.namedtuple("Chain", "flops inversions end fault")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(module, tokens, position):
    # Returns the bits of one connection, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    constant = CONSTANT.fullmatch(token)
    if constant:
        width, base, digits = constant.groups()
        radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()]
        value = int(digits.replace("_", "").lower().replace("x", "0").replace("z", "0"), radix)
        width = int(width) if width else 32
        # Each constant bit is a net of its own, so that tied pins never join
        bits = [f"1'b{(value >> index) & 1}#{next(CONSTANT_NUMBER)}" for index in range(width - 1, -1, -1)]
        return bits, position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            statements = body.split(";")
            name = statements[0].split("(")[0].strip()
            module = Module(net_name(name))
            for statement in statements[1:]:
                read_statement(module, statement)
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    tokens = TOKEN.findall(statement)
    if not tokens:
        return
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        position = 1
        bounds = None
        if tokens[position] == "[":
            bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = net_name(token)
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equals = tokens.index("=")
        left, _ = parse_expression(module, tokens, 1)
        right, _ = parse_expression(module, tokens, equals + 1)
        for target, source in zip(left, right):
            module.aliases[target] = source
        return

    # Instance: master, name, then named connections
    master = net_name(tokens[0])
    name = net_name(tokens[1])
    connections = {}
    position = 3
    while position < len(tokens):
        if tokens[position] == "." and tokens[position + 2] == "(":
            pin = net_name(tokens[position + 1])
            position += 3
            if tokens[position] == ")":
                connections[pin] = []
                position += 1
                continue
            bits, position = parse_expression(module, tokens, position)
            connections[pin] = bits
            position += 1
        else:
            position += 1
    module.instances.append((master, name, connections))


# ==========================================================================
# Connectivity
# ==========================================================================

class Graph:
    def __init__(self, module, modules, cells):
        self.modules = modules
        self.cells = cells
        self.root = {}
        self.sinks = {}
        self.outputs = {}
        self.scan_flops = []

        # Assigned nets are one net
        for target in module.aliases:
            self.union(target, module.aliases[target])

        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

        for master, name, connections in module.instances:
            cell = cells.get(master)
            for pin, bits in connections.items():
                if master in modules:
                    if modules[master].directions.get(pin) != "input":
                        continue
                    port_bits = modules[master].bits(pin)
                    for port_bit, bit in zip(port_bits, bits):
                        self.sinks.setdefault(self.find(bit), []).append((master, name, port_bit, connections))
                elif cell is not None and cell.pins.get(pin) == "input" and bits:
                    self.sinks.setdefault(self.find(bits[0]), []).append((master, name, pin, connections))
            if cell is not None and scan_inversion(cell):
                self.scan_flops.append(name)

    def find(self, net):
        path = []
        while net in self.root and self.root[net] != net:
            path.append(net)
            net = self.root[net]
        for node in path:
            self.root[node] = net
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.root[first] = second

    def successors(self, net):
        # Chain elements reached from a net through buffers and inverters,
        # each with the inverters on its way
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            current, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.outputs.get(current, []):
                if port.startswith(SCAN_OUT + "["):
                    found.append(("port", port, None, inverters))
            for master, name, pin, connections in self.sinks.get(current, []):
                if master in self.modules:
                    if pin.startswith(SCAN_IN + "["):
                        found.append(("block", name, (master, pin, connections), inverters))
                    continue
                cell = self.cells.get(master)
                if cell is None:
                    continue
                flop = scan_inversion(cell)
                if flop and pin == "SI":
                    found.append(("flop", name, (flop, connections), inverters))
                    continue
                gate = input_of(cell)
                if gate and gate[0] == pin and connections.get(gate[1]):
                    pending.append((self.find(connections[gate[1]][0]), inverters + gate[2]))
        return found


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.graphs = {}
        self.cache = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.cells)
        return self.graphs[name]

    def trace(self, module_name, port_bit):
        # Follows a chain from an input port bit of a module to its end
        key = (module_name, port_bit)
        if key in self.cache:
            return self.cache[key]
        graph = self.graph(module_name)
        flops = []
        inversions = 0
        net = port_bit
        visited = set()
        while True:
            found = graph.successors(net)
            if not found:
                fault = f"chain ends at net {net}"
                break
            if len(found) > 1:
                fault = f"net {net} forks to " + ", ".join(entry[1] for entry in found[:4])
                break
            kind, name, detail, inverters = found[0]
            inversions += inverters
            if kind == "port":
                self.cache[key] = Chain(flops, inversions, name, None)
                return self.cache[key]
            if (name, kind) in visited:
                fault = f"chain loops at {name}"
                break
            visited.add((name, kind))

            # Through a block: its own chain, then the net on its output pin
            if kind == "block":
                master, pin, connections = detail
                inner = self.trace(master, pin)
                flops += [f"{name}/{flop}" for flop in inner.flops]
                inversions += inner.inversions
                if inner.fault:
                    fault = f"{name}: {inner.fault}"
                    break
                port = inner.end.split("[")[0]
                pins = dict(zip(self.modules[master].bits(port), connections.get(port, [])))
                net = pins.get(inner.end)
                if net is None:
                    fault = f"{name}.{inner.end} is not connected"
                    break
                continue

            # Through a scan flop
            (output, inverting), connections = detail
            flops.append(name)
            inversions += inverting
            if not connections.get(output):
                fault = f"{name}.{output} is not connected"
                break
            net = connections[output][0]
        self.cache[key] = Chain(flops, inversions, None, fault)
        return self.cache[key]

    def scan_flop_count(self, module_name):
        graph = self.graph(module_name)
        count = len(graph.scan_flops)
        for master, name, connections in self.modules[module_name].instances:
            if master in self.modules:
                count += self.scan_flop_count(master)
        return count


# ==========================================================================
# Report
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="scan chain lengths and inversions of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first")
    parser.add_argument("-o", "--output", required=True, help="chain table for the bench")
    parser.add_argument("--order", help="flop order of every chain")
    options = parser.parse_args()

    cells = cell_models.read_liberty(options.lib)
    modules = {}
    for path in reversed(options.netlist):
        modules.update(read_netlist([path]))
    if options.top not in modules:
        sys.exit(f"scan trace: no module {options.top}")

    tracer = Tracer(modules, cells)
    rows = []
    chained = 0
    faults = 0
    orders = []
    print(f"{'chain':>5} {'length':>7} {'inversions':>10} {'parity':>6}  end")
    for chain in range(options.chains):
        traced = tracer.trace(options.top, f"{SCAN_IN}[{chain}]")
        length = len(traced.flops)
        fault = traced.fault
        expected_end = f"{SCAN_OUT}[{chain}]"
        if fault is None and traced.end != expected_end:
            fault = f"chain ends at {traced.end}, not {expected_end}"
        chained += length
        if fault:
            faults += 1
            print(f"{chain:>5} {length:>7} {traced.inversions:>10} {'-':>6}  FAULT {fault}")
            rows.append(f"{chain} -1 {traced.inversions}")
        else:
            print(f"{chain:>5} {length:>7} {traced.inversions:>10} {traced.inversions % 2:>6}  {traced.end}")
            rows.append(f"{chain} {length} {traced.inversions}")
        orders.append(f"chain {chain}: " + " ".join(traced.flops))

    total = tracer.scan_flop_count(options.top)
    unchained = total - chained
    print(f"scan flops {total}, on no chain {unchained}, chain faults {faults}")

    Path(options.output).write_text(f"{options.chains} {unchained}\n" + "\n".join(rows) + "\n")
    if options.order:
        Path(options.order).write_text("\n".join(orders) + "\n")


if __name__ == "__main__":
    main()
