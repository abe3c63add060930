#!/usr/bin/env python3
# ==========================================================================
# cell_models.py : simulation models of standard cells from Liberty
# ==========================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUP_START = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE_HEAD = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock_gate = {}
        self.latch = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


# ==========================================================================
# Liberty
# ==========================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            read_cells(stream, cells)
    return cells


def read_cells(stream, cells):
    # Groups are followed by their braces, and only the logic of cell, pin,
    # ff and latch groups is kept
    groups = []
    cell = None
    pin = None
    for line in stream:
        opened = GROUP_START.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip()
            groups.append(kind)
            if kind == "cell" and len(groups) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif kind == "pin" and len(groups) == 3:
                pin = name
            elif kind in ("ff", "latch") and len(groups) == 3:
                variables = [word.strip() for word in name.split(",")]
                cell.state = {"kind": kind, "variables": variables}
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and groups:
                key, value = attribute.group(1), attribute.group(2).strip()
                owner = groups[-1]
                if owner == "pin" and key == "direction":
                    cell.pins[pin] = value
                elif owner == "pin" and key in ("function", "state_function"):
                    cell.functions[pin] = value
                elif owner == "pin" and key.startswith("clock_gate_") and value == "true":
                    cell.clock_gate[key] = pin
                elif owner in ("ff", "latch"):
                    cell.state[key] = value
                elif owner == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate["kind"] = value
            groups += ["other"] * line.count("{")
        for _ in range(line.count("}")):
            groups.pop()


# ==========================================================================
# Boolean functions
# ==========================================================================

def tokens_of(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)


def to_verilog(text):
    # Liberty writes AND as '*', '&' or a space, OR as '+' or '|', and
    # negation as a leading '!' or a trailing quote
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = "~" + primary()
        elif token == "(":
            value = "(" + expression() + ")"
            take()
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = token
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return " | ".join(terms)

    return expression()


def evaluator(text):
    # Two-valued evaluation of a Liberty function, for tracing
    # Python's ~ acts on an unbounded two's complement and binds tighter
    # than & and |, as Liberty's negation does, so the last bit is the value
    code = to_verilog(text).replace("1'b", "")
    names = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", code)))
    body = code
    for name in names:
        body = re.sub(rf"(?<![\w\[]){re.escape(name)}(?![\w\[])", f"values[{name!r}]", body)
    return eval(f"lambda values: ({body}) & 1")


def input_of(cell):
    # The single input of a buffer or inverter, with its inversion, or None
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or cell.state or outputs[0] not in cell.functions:
        return None
    function = evaluator(cell.functions[outputs[0]])
    table = [function({inputs[0]: value}) for value in (0, 1)]
    if table == [0, 1]:
        return inputs[0], outputs[0], 0
    if table == [1, 0]:
        return inputs[0], outputs[0], 1
    return None


def scan_inversion(cell, scan_pin="SI", enable_pin="SE"):
    # Inversion from the scan input to the output of a scan flop in shift
    state = cell.state
    if not state or state["kind"] != "ff" or scan_pin not in cell.pins:
        return None
    next_state = evaluator(state["next_state"])
    output = cell.outputs()[0]
    result = []
    for value in (0, 1):
        inputs = {pin: 0 for pin in cell.inputs()}
        inputs.update({enable_pin: 1, scan_pin: value})
        stored = next_state(inputs)
        variables = {state["variables"][0]: stored, state["variables"][1]: 1 - stored}
        result.append(evaluator(cell.functions[output])(variables))
    if result == [0, 1]:
        return output, 0
    if result == [1, 0]:
        return output, 1
    return None


# ==========================================================================
# Models
# ==========================================================================

def port_list(cell):
    ports = cell.outputs() + cell.inputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in cell.outputs():
        lines.append(f"  output {pin};")
    for pin in cell.inputs():
        lines.append(f"  input  {pin};")
    return lines


def clock_gate_model(cell):
    clock = cell.clock_gate["clock_gate_clock_pin"]
    enables = [cell.clock_gate[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin")
               if key in cell.clock_gate]
    output = cell.clock_gate["clock_gate_out_pin"]
    if not cell.clock_gate.get("kind", "").startswith("latch_posedge"):
        raise ValueError(f"{cell.name}: clock gate kind {cell.clock_gate.get('kind')} is not modelled")
    lines = port_list(cell)
    lines += [
        "  reg enable_latched;",
        f"  always @* if (!{clock}) enable_latched = {' | '.join(enables)};",
        f"  assign {output} = {clock} & enable_latched;",
    ]
    return lines


def state_model(cell):
    state = cell.state
    stored, inverse = state["variables"]
    lines = port_list(cell)
    lines.append(f"  reg {stored};")
    lines.append(f"  wire {inverse} = ~{stored};")
    if state["kind"] == "ff":
        if "clear" in state or "preset" in state:
            raise ValueError(f"{cell.name}: flops with asynchronous set or clear are not modelled")
        clock = to_verilog(state["clocked_on"])
        edge = f"negedge {clock[1:]}" if clock.startswith("~") else f"posedge {clock}"
        lines.append(f"  always @({edge}) {stored} <= {to_verilog(state['next_state'])};")
    else:
        lines.append(f"  always @* if ({to_verilog(state['enable'])}) {stored} = {to_verilog(state['data_in'])};")
    for pin in cell.outputs():
        lines.append(f"  assign {pin} = {to_verilog(cell.functions[pin])};")
    return lines


def cell_model(cell):
    if "clock_gate_out_pin" in cell.clock_gate:
        lines = clock_gate_model(cell)
    elif cell.state:
        lines = state_model(cell)
    else:
        lines = port_list(cell)
        for pin in cell.outputs():
            if pin not in cell.functions:
                raise ValueError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {to_verilog(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_masters(paths):
    # Masters with whether any instance of them has a connection
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for statement in text.split(";"):
            head = INSTANCE_HEAD.match(statement)
            if head and head.group(1) not in KEYWORDS:
                connected = "." in statement[head.end():]
                masters[head.group(1)] = masters.get(head.group(1), False) or connected
    return masters


def main():
    parser = argparse.ArgumentParser(description="simulation models of the cells that netlists use")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, may be gzipped")
    parser.add_argument("--netlist", action="append", required=True, help="netlist whose cells are modelled")
    parser.add_argument("--skip", action="append", default=[], help="module that another file provides")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    masters = netlist_masters(options.netlist)
    defined = set()
    for path in options.netlist:
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", stream.read(), re.M))

    models = []
    missing = []
    for master in sorted(masters):
        if master in defined or master in options.skip:
            continue
        if master in cells:
            models.append(cell_model(cells[master]))
        elif not masters[master]:
            models.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        sys.exit(f"cell models: no Liberty cell for {', '.join(missing)}")

    Path(options.output).write_text("\n\n".join(models) + "\n")
    print(f"cell models: {len(models)} modules in {options.output}")


if __name__ == "__main__":
    main()
