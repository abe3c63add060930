#!/usr/bin/env python3
# ==========================================================================
# patch_cones.py : fan-in cones of changed registers as layout edits
# ==========================================================================

import argparse
import os
import random
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import read_liberty, to_verilog  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF)")
STOPS = re.compile(r"^(DFF|SDF|ICG|fakeram|mf_engine)")


# ==========================================================================
# Netlist
# ==========================================================================

def parse(path, assigns=False):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not assigns and re.search(r"^\s*assign\b", text, re.M):
        sys.exit("patch cones: the netlist holds assign statements, which this script does not read")
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def net_name(net):
    return net.lstrip("\\").strip()


# ==========================================================================
# Signatures
# ==========================================================================

# Random words on every register output, port and macro output, the same
# in both netlists, then every gate evaluated word-wide. A net of the
# patched netlist whose word equals a net of the released one is taken to
# carry the same function, and the final equivalence proof settles it.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
MIN_ONES = 16


def functions_of(libraries, masters):
    functions = {}
    for master in masters:
        cell = libraries.get(master)
        if cell is None:
            sys.exit(f"patch cones: no Liberty cell {master}")
        for pin, text in cell.functions.items():
            # Python's ~ acts on an unbounded two's complement, so the mask
            # at the end leaves the word's bits
            code = to_verilog(text).replace("1'b1", "MASK").replace("1'b0", "0")
            names = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", code)) - {"MASK"})
            for name in names:
                code = re.sub(rf"(?<![\w\[]){re.escape(name)}(?![\w\[])", f"values[{name!r}]", code)
            functions[(master, pin)] = eval(f"lambda values, MASK=MASK: ({code}) & MASK")
    return functions


# A match is kept only where both nets depend on at most MAX_SUPPORT
# register outputs and ports together, and agree on every assignment of
# them. Random words alone let through nets that differ on rare patterns,
# such as a counter at zero.
MAX_SUPPORT = 20


class Cone:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    self.driver[net_name(net)] = (name, pin)
        self.supports = {}

    def leaf(self, net):
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if STOPS.match(master) or (master, pin) not in self.functions:
            return ("pin", name, pin)
        return None

    def inputs(self, net):
        name, pin = self.driver[net]
        return {input_pin: net_name(input_net) for input_pin, input_net in self.cells[name][1].items()
                if input_pin not in OUTPUTS and input_net}

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        key = self.leaf(net)
        if key is not None:
            result = frozenset([key])
        else:
            self.supports[net] = frozenset()
            result = frozenset().union(*[self.support(other) for other in self.inputs(net).values()])
        self.supports[net] = result
        return result

    def evaluate(self, net, leaves, mask, memo):
        if net in memo:
            return memo[net]
        key = self.leaf(net)
        if key is not None:
            value = leaves[key]
        else:
            name, pin = self.driver[net]
            values = {input_pin: self.evaluate(other, leaves, mask, memo)
                      for input_pin, other in self.inputs(net).items()}
            value = self.functions[(self.cells[name][0], pin)](values, mask)
        memo[net] = value
        return value


def exhaustive_words(keys):
    count = len(keys)
    size = 1 << count
    words = {}
    for index, key in enumerate(keys):
        half = 1 << index
        block = ((1 << half) - 1) << half
        period = half * 2
        repeat = ((1 << size) - 1) // ((1 << period) - 1)
        words[key] = block * repeat
    return words, (1 << size) - 1


def same_function(patched, patched_net, released, released_net, inverted):
    keys = sorted(patched.support(patched_net) | released.support(released_net), key=repr)
    if len(keys) > MAX_SUPPORT:
        return False
    leaves, mask = exhaustive_words(keys)
    left = patched.evaluate(patched_net, leaves, mask, {})
    right = released.evaluate(released_net, leaves, mask, {})
    return left == (right ^ mask if inverted else right)


def signatures(cells, ports, functions, seed_words):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net_name(net)] = (name, pin)
    words = {}

    def word(net):
        if net in words:
            return words[net]
        if net not in driver:
            words[net] = seed_words(("port", net))
            return words[net]
        name, pin = driver[net]
        master, pins = cells[name]
        if STOPS.match(master):
            words[net] = seed_words(("pin", name, pin))
            return words[net]
        function = functions.get((master, pin))
        if function is None:
            words[net] = seed_words(("pin", name, pin))
            return words[net]
        values = {}
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS and input_net:
                values[input_pin] = word(net_name(input_net))
        words[net] = function(values, MASK)
        return words[net]

    for net in list(driver):
        word(net)
    return words, driver


# ==========================================================================
# Cones
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    ports, cells = parse(args.netlist)
    released_ports, released_cells = parse(args.released)
    start_ports, start_cells = parse(args.start, assigns=True)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net_name(net)] = (name, pin)

    changed, new = [], []
    for line in open(args.changed):
        kind, name = line.split()
        if name not in cells or not REGISTER.match(cells[name][0]):
            sys.exit(f"patch cones: {name} is not a register of the patched netlist")
        (changed if kind == "changed" else new).append(name)
    new_set = set(new)

    # Released nets that the routed start still has, by their driving pin
    libraries = read_liberty(args.lib)
    masters = {master for master, pins in list(cells.values()) + list(released_cells.values())}
    functions = functions_of(libraries, masters - {"mf_engine", "fakeram_256x128"})
    seeds = {}

    def seed_words(key):
        if key not in seeds:
            seeds[key] = random.Random(repr(key)).getrandbits(WIDTH)
        return seeds[key]

    released_words, released_driver = signatures(released_cells, released_ports, functions, seed_words)
    patched_words, _ = signatures(cells, ports, functions, seed_words)
    reusable = {}
    inverted = {}
    for net, value in released_words.items():
        ones = bin(value).count("1")
        if ones < MIN_ONES or ones > WIDTH - MIN_ONES or net not in released_driver:
            continue
        name, pin = released_driver[net]
        if name not in start_cells or start_cells[name][0] != released_cells[name][0]:
            continue
        if net_name(start_cells[name][1].get(pin, "")) == "":
            continue
        reusable.setdefault(value, (name, pin, net))
        inverted.setdefault(value ^ MASK, (name, pin, net))

    # Boundary of a cone: a register, clock gate or macro output, or a port.
    # A register that is new is built by the script as well.
    patched_cone = Cone(cells, functions)
    released_cone = Cone(released_cells, functions)
    checks = Counter()

    def boundary(net):
        inner = net in driver and not STOPS.match(cells[driver[net][0]][0])
        for table, kind in ((reusable, "pin"), (inverted, "inv")):
            match = table.get(patched_words.get(net)) if inner else None
            if match is None:
                continue
            if same_function(patched_cone, net, released_cone, match[2], kind == "inv"):
                checks["reused"] += 1
                return (kind, match[0], match[1])
            checks["refused"] += 1
        if net in driver:
            name, pin = driver[net]
            if STOPS.match(cells[name][0]):
                kind = "new" if name in new_set else "pin"
                return (kind, name, pin)
            return None
        if ports.get(net) == "input":
            return ("port", net, "")
        sys.exit(f"patch cones: net {net} has no driver")

    copied = {}
    order = []
    nets = {}

    def net_ref(net):
        net = net_name(net)
        if net in nets:
            return nets[net]
        edge = boundary(net)
        if edge is None:
            copy(driver[net][0])
            return nets[net]
        nets[net] = "{" + " ".join(edge) + "}" if edge[2] else "{" + edge[0] + " " + edge[1] + "}"
        return nets[net]

    def copy(name):
        if name in copied:
            return
        copied[name] = f"patch1_cell_{len(copied)}"
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                nets[net_name(net)] = "{net patch1_net_" + str(len(nets)) + "}"
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                net_ref(net)
        order.append(name)

    data = {}
    for name in changed + new:
        master, pins = cells[name]
        if "D" not in pins:
            sys.exit(f"patch cones: register {name} has no D pin")
        data[name] = net_ref(pins["D"])

    # New registers take the clock net of an existing register that shares
    # theirs, the one with the longest common name, else any
    registers = [name for name, (master, pins) in cells.items()
                 if REGISTER.match(master) and name not in new_set]
    by_clock = {}
    for name in registers:
        by_clock.setdefault(net_name(cells[name][1].get("CLK", "")), []).append(name)
    taken = set()
    siblings = {}
    for name in new:
        clock = net_name(cells[name][1].get("CLK", ""))
        candidates = [other for other in by_clock.get(clock, []) if other not in taken]
        if not candidates:
            sys.exit(f"patch cones: no existing register shares the clock of {name}")
        best = max(candidates, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        taken.add(best)
        siblings[name] = best

    # Edit list for the layout script
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/patch_cones.py from " + os.path.basename(args.netlist) + "\n")
        handle.write("set patch_cells {\n")
        for name in order:
            master, pins = cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net:
                    connections.append(pin + " " + nets[net_name(net)])
            handle.write(f"  {{{copied[name]} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_changed {\n")
        for name in changed:
            handle.write(f"  {{{{{name}}} {data[name]}}}\n")
        handle.write("}\n")
        handle.write("set patch_new {\n")
        for name in new:
            handle.write(f"  {{{{{name}}} {data[name]} {{{siblings[name]}}}}}\n")
        handle.write("}\n")

    masters = Counter(cells[name][0] for name in order)
    print(f"patch cones: {len(changed)} changed and {len(new)} new registers, "
          f"{len(order)} cells copied, {len(nets)} nets")
    print(f"patch cones: {checks['reused']} released nets reused after an exhaustive check, "
          f"{checks['refused']} random matches refused")
    for master, count in sorted(masters.items()):
        print(f"patch cones:   {count:4d} {master}")


if __name__ == "__main__":
    main()
