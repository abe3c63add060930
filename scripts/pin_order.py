#!/usr/bin/env python3
# ==========================================================================
# pin_order.py : south-edge pin order of a placed DEF
# ==========================================================================

import argparse
import re
import sys

# South-edge ports and widths from west to east, as the interface
# specification lists them. Within a stream the data bus and the sideband
# may stand in either order, but the data bus must be at one end.
INGRESS = {
    "s_axis_tdata": 256, "s_axis_tkeep": 32, "s_axis_tlast": 1, "s_axis_tdest": 4,
    "s_axis_tvalid": 1, "s_axis_tready": 1, "s_axis_ctx_ready": 16,
}
CLOCK_RESET = {"clk": 1, "rst_n": 1}
EGRESS = {
    "m_axis_tdata": 256, "m_axis_tlast": 1, "m_axis_tdest": 4,
    "m_axis_tvalid": 1, "m_axis_tready": 1,
}
STREAMS = [("ingress", INGRESS, "s_axis_tdata"), ("clock and reset", CLOCK_RESET, None),
           ("egress", EGRESS, "m_axis_tdata")]

# Orientation of a pin as a map of its shape's corners
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if units is None or die is None or section is None:
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")

    # Name, x and lowest y of every placed signal pin
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        where = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        shape = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (name and where and shape) or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        x, y, orient = int(where.group(1)), int(where.group(2)), where.group(3)
        corners = [TURNS[orient](int(shape.group(i)), int(shape.group(j))) for i, j in ((1, 2), (3, 4))]
        pins.append((name.group(1), x, y + min(corner[1] for corner in corners)))
    if not pins:
        sys.exit(f"pin_order: {path} has no placed pins")
    return text, int(units.group(1)), int(die.group(2)), pins


def bit_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check(south):
    faults = []
    expected = {}
    for _, ports, _ in STREAMS:
        for port, width in ports.items():
            expected.update({port if width == 1 else f"{port}[{bit}]": port for bit in range(width)})
    names = [name for _, name in south]
    for name in sorted(set(names) - set(expected)):
        faults.append(f"{name} is on the south edge, but belongs to another edge")
    for name in sorted(set(expected) - set(names)):
        faults.append(f"{name} is missing from the south edge")
    if faults:
        return faults

    # Streams in order from west to east
    groups = [next(index for index, (_, ports, _) in enumerate(STREAMS) if expected[name] in ports)
              for name in names]
    for index in range(1, len(groups)):
        if groups[index] < groups[index - 1]:
            faults.append(f"{names[index]} ({STREAMS[groups[index]][0]}) stands east of "
                          f"{names[index - 1]} ({STREAMS[groups[index - 1]][0]})")

    # Each bus in one run, ascending from west to east
    runs = []
    for name in names:
        port, bit = bit_of(name)
        if runs and runs[-1][0] == port:
            runs[-1][1].append(bit)
        else:
            runs.append((port, [bit]))
    seen = set()
    for port, bits in runs:
        if port in seen:
            faults.append(f"{port} is split into more than one run")
        seen.add(port)
        if bits != sorted(bits):
            jumps = [f"{a}>{b}" for a, b in zip(bits, bits[1:]) if a > b]
            faults.append(f"{port} is not in ascending bit order ({', '.join(jumps)})")

    # Data at one end of its stream, so the sideband runs alongside it
    for title, ports, data in STREAMS:
        order = [port for port, _ in runs if port in ports]
        if data and order and data not in (order[0], order[-1]):
            faults.append(f"{data} is not at an end of the {title} pins ({' '.join(order)})")
    return faults


def swap(text, first, second, out):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = section.group(1)
    places = {}
    for name in (first, second):
        pattern = r"(-\s+" + re.escape(name) + r"\s[^;]*?(?:PLACED|FIXED)\s+)(\(\s*-?\d+\s+-?\d+\s*\))"
        match = re.search(pattern, pins)
        if match is None:
            sys.exit(f"pin_order: no placed pin {name}")
        places[name] = (pattern, match.group(2))
    for name, other in ((first, second), (second, first)):
        pattern, _ = places[name]
        pins = re.sub(pattern, lambda match: match.group(1) + places[other][1], pins, count=1)
    open(out, "w").write(text[:section.start(1)] + pins + text[section.end(1):])


def main():
    parser = argparse.ArgumentParser(description="south-edge pin order of a placed DEF")
    parser.add_argument("def_file", metavar="LAYOUT.def")
    parser.add_argument("--check", action="store_true",
                        help="hold the pins to the plan's order and fail on a fault")
    parser.add_argument("--swap", nargs=2, metavar="PIN",
                        help="write a copy with these two pins' positions exchanged")
    parser.add_argument("--out", help="file for the copy that --swap writes")
    args = parser.parse_args()

    text, units, bottom, pins = read_pins(args.def_file)
    if args.swap:
        if not args.out:
            parser.error("--swap needs --out")
        swap(text, *args.swap, args.out)
        return 0

    south = sorted((x, name) for name, x, y in pins if y == bottom)
    if not args.check:
        print(f"# south edge, west to east: {len(south)} pins, x in um")
        for x, name in south:
            print(f"{x / units:10.3f}  {name}")
        return 0

    faults = check(south)
    for fault in faults:
        print(f"pin_order: {fault}")
    if faults:
        print(f"pin_order: FAIL, {len(faults)} faults in {args.def_file}")
        return 1

    # Span of each port, west to east
    print(f"{'port':18} {'bits':>5} {'west x um':>10} {'east x um':>10}")
    spans = {}
    for x, name in south:
        port = bit_of(name)[0]
        spans.setdefault(port, []).append(x / units)
    for port, xs in spans.items():
        print(f"{port:18} {len(xs):5d} {xs[0]:10.3f} {xs[-1]:10.3f}")
    print(f"pin_order: PASS, {len(south)} south pins in the plan's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
