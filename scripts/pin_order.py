#!/usr/bin/env python3
# ==========================================================================
# pin_order.py : south-edge pin order of a placed DEF
# ==========================================================================

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: pin_order.py LAYOUT.def", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if pins is None:
        print("pin_order: no PINS section", file=sys.stderr)
        return 1

    placed = []
    for entry in pins.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        where = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and where:
            placed.append((name.group(1), int(where.group(1)), int(where.group(2))))
    if not placed:
        print("pin_order: no placed pins", file=sys.stderr)
        return 1

    bottom = min(y for _, _, y in placed)
    south = sorted((x, name) for name, x, y in placed if y == bottom)
    print(f"# south edge, west to east: {len(south)} pins, x in um")
    for x, name in south:
        print(f"{x / units:10.3f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
