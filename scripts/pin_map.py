#!/usr/bin/env python3
# ==========================================================================
# pin_map.py : pin map by edge from a routed DEF
# ==========================================================================

import argparse
import collections
import re
import sys

EDGES = ("south", "west", "north", "east")
BIT_RE = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    sys.exit(f"pin_map: {message}")


# --------------------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------------------

def pin_statements(path):
    """Die area, units and the text of every statement of the PINS section."""
    units = None
    die = None
    statements = []
    in_pins = False
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle in {path}")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                if current:
                    fail(f"unterminated pin statement in {path}")
                return units, die, statements
            current += words
            if words[-1] == ";":
                statements.append(current)
                current = []
    fail(f"no complete PINS section in {path}")


def pin_shapes(words, units):
    """Name, use and absolute shapes (layer, x1, y1, x2, y2 in um) of one pin."""
    if words[0] != "-":
        fail(f"cannot read pin statement {' '.join(words[:6])}")
    name = words[1]
    use = "SIGNAL"
    shapes = []
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            use = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            coords = [int(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
            if len(coords) != 4:
                fail(f"cannot read a shape of pin {name}")
            pending.append((layer, coords))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                fail(f"pin {name} has orientation {orient}, which this map does not handle")
            for layer, (x1, y1, x2, y2) in pending:
                shapes.append((layer, (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
            pending = []
        index += 1
    if pending or not shapes:
        fail(f"pin {name} has a shape without a placement")
    return name, use, shapes


def edge_of(shape, die, units):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = (value / units for value in die)
    touches = []
    if abs(y1 - bottom) < 1e-6:
        touches.append("south")
    if abs(x1 - left) < 1e-6:
        touches.append("west")
    if abs(y2 - top) < 1e-6:
        touches.append("north")
    if abs(x2 - right) < 1e-6:
        touches.append("east")
    return touches


# --------------------------------------------------------------------------
# Grouping
# --------------------------------------------------------------------------

def signal_groups(pins, die, units):
    groups = collections.defaultdict(list)
    for name, shapes in pins:
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes")
        shape = shapes[0]
        touches = edge_of(shape, die, units)
        if len(touches) != 1:
            fail(f"signal pin {name} lies on {touches or 'no edge'}")
        edge = touches[0]
        layer, x1, y1, x2, y2 = shape
        along = (x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2
        match = BIT_RE.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[(edge, base)].append((bit, along, layer))
    rows = []
    for (edge, base), bits in groups.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        positions = [along for _, along, _ in bits]
        layers = sorted({layer for _, _, layer in bits})
        if len(bits) == 1:
            order = ""
        elif all(b > a for a, b in zip(positions, positions[1:])):
            order = "ascending"
        elif all(b < a for a, b in zip(positions, positions[1:])):
            order = "descending"
        else:
            order = "mixed"
        rows.append({
            "edge": edge,
            "port": base,
            "bits": len(bits),
            "layer": ", ".join(layers),
            "first": positions[0],
            "last": positions[-1],
            "order": order,
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), min(row["first"], row["last"])))
    return rows


def supply_rows(pins, die, units):
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    rows = []
    for name, shapes in pins:
        count = collections.Counter(shape[0] for shape in shapes)
        spans = collections.Counter(
            layer for layer, x1, y1, x2, y2 in shapes
            if abs((x2 - x1) - width) < 1e-6 or abs((y2 - y1) - height) < 1e-6)
        for layer in sorted(count, key=lambda text: int(re.sub(r"\D", "", text) or 0)):
            rows.append((name, layer, count[layer], spans[layer]))
    return rows


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="pin map by edge from a routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--edge", action="append", choices=EDGES,
                        help="list only the signal pins of this edge (repeatable)")
    parser.add_argument("--supply", action="store_true", help="add a table of the supply pin shapes")
    parser.add_argument("-o", "--out", help="write the tables here instead of standard output")
    args = parser.parse_args()

    try:
        units, die, statements = pin_statements(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error.strerror}")
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA before the PINS section of {args.def_file}")

    signals = []
    supplies = []
    for words in statements:
        name, use, shapes = pin_shapes(words, units)
        (supplies if use in ("POWER", "GROUND") else signals).append((name, shapes))
    if not signals:
        fail(f"no signal pins in {args.def_file}")

    groups = signal_groups(signals, die, units)
    for edge in EDGES:
        if not any(row["edge"] == edge for row in groups):
            print(f"pin_map: no signal pins on the {edge} edge", file=sys.stderr)
    shown = [row for row in groups if not args.edge or row["edge"] in args.edge]
    text = rst_table(
        ["Edge", "Port", "Bits", "Layer", "First bit (um)", "Last bit (um)", "Bit order"],
        [[row["edge"], f"``{row['port']}``", row["bits"], row["layer"], f"{row['first']:.3f}",
          "" if row["bits"] == 1 else f"{row['last']:.3f}", row["order"]] for row in shown]) + "\n"
    if args.supply:
        text += "\n" + rst_table(
            ["Net", "Layer", "Shapes", "Die-long"],
            [[f"``{net}``", layer, count, spans] for net, layer, count, spans in supply_rows(supplies, die, units)]) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"pin_map: {len(signals)} signal pins in {len(groups)} groups, "
          f"{len(supplies)} supply pins", file=sys.stderr)


if __name__ == "__main__":
    main()
