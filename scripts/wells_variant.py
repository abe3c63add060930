#!/usr/bin/env python3
# ==========================================================================
# wells_variant.py : scratch top layouts for the wells diagnosis
# ==========================================================================

import argparse
import re
import struct
import sys
from pathlib import Path

BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
SREF = 0x0A
ENDEL = 0x11
SNAME = 0x12
STRANS = 0x1A
MAG = 0x1B
ANGLE = 0x1C
XY = 0x10
PROPVALUE = 0x2C


# ==========================================================================
# Placements in the DEF
# ==========================================================================

# Each instance keeps its name, its place in the COMPONENTS list and its
# nets, and takes the other one's location and orientation.
def swap_def(source, target, first, second):
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+)(\(\s*-?\d+\s+-?\d+\s*\)\s+\S+)(.*)$")
    lines = Path(source).read_text().splitlines(keepends=True)
    found = {}
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and match.group(2) in (first, second):
            found[match.group(2)] = (index, match)
    if set(found) != {first, second}:
        raise ValueError(f"{source}: {first} and {second} must both be placed")
    (first_index, first_match), (second_index, second_match) = found[first], found[second]
    lines[first_index] = first_match.group(1) + second_match.group(3) + first_match.group(4) + "\n"
    lines[second_index] = second_match.group(1) + first_match.group(3) + second_match.group(4) + "\n"
    Path(target).write_text("".join(lines))
    return first_match.group(3), second_match.group(3)


# ==========================================================================
# References in the GDS
# ==========================================================================

def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise ValueError(f"bad GDS record at byte {offset}")
        yield offset, length, kind
        offset += length


# The merge names each reference by a property. The two references
# exchange their XY and transform records in place, so that every other
# byte of the stream, the order of the references included, stays as the
# merge wrote it.
def swap_gds(source, target, first, second):
    data = bytearray(Path(source).read_bytes())
    placed = {}
    element = None
    for offset, length, kind in records(data):
        if kind == SREF:
            element = {}
        elif element is None:
            continue
        elif kind in (XY, STRANS, MAG, ANGLE):
            element[kind] = (offset, length)
        elif kind == PROPVALUE:
            element["name"] = bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode()
        elif kind == ENDEL:
            if element.get("name") in (first, second):
                placed[element["name"]] = element
            element = None
    if set(placed) != {first, second}:
        raise ValueError(f"{source}: {first} and {second} must both be referenced")
    one, other = placed[first], placed[second]
    if sorted(key for key in one if key != "name") != sorted(key for key in other if key != "name"):
        raise ValueError("the two references differ in their records")
    for kind in (XY, STRANS, MAG, ANGLE):
        if kind not in one:
            continue
        (one_offset, one_length), (other_offset, other_length) = one[kind], other[kind]
        if one_length != other_length:
            raise ValueError("the two references differ in record length")
        one_bytes = bytes(data[one_offset:one_offset + one_length])
        data[one_offset:one_offset + one_length] = data[other_offset:other_offset + other_length]
        data[other_offset:other_offset + other_length] = one_bytes
    Path(target).write_bytes(data)

    origin = lambda element: struct.unpack_from(">ii", data, element[XY][0] + 4)
    return origin(one), origin(other)


# ==========================================================================
# Orientations of blocks
# ==========================================================================

# Only N and FN occur among the engines. The DEF keeps the lower-left
# corner, and the GDS reference of an FN block stands at its right edge.
def orient_def(source, target, changes):
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+)(\S+)(.*)$")
    lines = Path(source).read_text().splitlines(keepends=True)
    origins = {}
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and match.group(2) in changes:
            lines[index] = match.group(1) + changes[match.group(2)] + match.group(6) + "\n"
            origins[match.group(2)] = (int(match.group(3)), int(match.group(4)))
    if set(origins) != set(changes):
        raise ValueError(f"{source}: not placed: {', '.join(sorted(set(changes) - set(origins)))}")
    Path(target).write_text("".join(lines))
    return origins


def orient_gds(source, target, block, changes, origins, width, scale):
    data = Path(source).read_bytes()
    parts = structures(data)
    elements = {}
    for cell in parts["cells"]:
        for element in cell["elements"]:
            if element.get("name"):
                elements[element["name"]] = element
    donors = {}
    for element in elements.values():
        if element.get("cell") != block:
            continue
        body = data[element["start"]:element["end"]]
        mirrored = any(kind == STRANS for _, _, kind in records(body))
        donors.setdefault("FN" if mirrored else "N", body)

    replaced = {}
    for name, orient in changes.items():
        if orient not in donors or name not in elements:
            raise ValueError(f"no reference in orientation {orient}, or no {name}")
        x, y = origins[name]
        if orient == "FN":
            x += width
        body = bytearray(donors[orient])
        for offset, length, kind in records(body):
            if kind == XY:
                struct.pack_into(">ii", body, offset + 4, x * scale, y * scale)
            elif kind == PROPVALUE:
                value = name.encode()
                body[offset + 4:offset + length] = value + b"\0" * (length - 4 - len(value))
        replaced[elements[name]["start"]] = (elements[name]["end"], bytes(body))

    with open(target, "wb") as writer:
        position = 0
        for start in sorted(replaced):
            end, body = replaced[start]
            writer.write(data[position:start])
            writer.write(body)
            position = end
        writer.write(data[position:])
    return {name: orient for name, orient in changes.items()}


# ==========================================================================
# Blocks moved
# ==========================================================================

def move_def(source, target, name, dx, dy):
    pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")
    lines = Path(source).read_text().splitlines(keepends=True)
    moved = None
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            moved = (int(match.group(2)) + dx, int(match.group(3)) + dy)
            lines[index] = f"{match.group(1)}{moved[0]} {moved[1]}{match.group(4)}\n"
    if moved is None:
        raise ValueError(f"{source}: {name} is not placed")
    Path(target).write_text("".join(lines))
    return moved


def move_gds(source, target, name, dx, dy):
    data = bytearray(Path(source).read_bytes())
    element = None
    moved = None
    for offset, length, kind in records(data):
        if kind == SREF:
            element = {}
        elif element is None:
            continue
        elif kind == XY:
            element["xy"] = offset
        elif kind == PROPVALUE:
            element["name"] = text(data, offset, length)
        elif kind == ENDEL:
            if element.get("name") == name:
                x, y = struct.unpack_from(">ii", data, element["xy"] + 4)
                moved = (x + dx, y + dy)
                struct.pack_into(">ii", data, element["xy"] + 4, *moved)
            element = None
    if moved is None:
        raise ValueError(f"{source}: no reference named {name}")
    Path(target).write_bytes(data)
    return moved


# ==========================================================================
# Block removed from the DEF
# ==========================================================================

# The component and its net terminals go, and the wires that reached its
# pins stay behind as open ends.
def remove_def(source, target, name):
    component = re.compile(rf"^\s*-\s+{re.escape(name)}\s+\S+\s+\+")
    terminal = re.compile(rf"\(\s*{re.escape(name)}\s+\S+\s*\)\s*")
    header = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = []
    removed = 0
    terminals = 0
    for line in lines:
        if component.match(line):
            removed += 1
            continue
        line, hits = terminal.subn("", line)
        terminals += hits
        kept.append(line)
    if removed != 1:
        raise ValueError(f"{source}: {name} must be placed exactly once")
    for index, line in enumerate(kept):
        match = header.match(line)
        if match:
            kept[index] = f"COMPONENTS {int(match.group(1)) - 1} ;\n"
            break
    Path(target).write_text("".join(kept))
    return terminals


# ==========================================================================
# Top-level elements removed
# ==========================================================================

def text(data, offset, length):
    return bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode()


# Splits the stream into its header, structures and tail, and each
# structure into its head, elements and end, as byte ranges.
def structures(data):
    parts = {"head": None, "cells": [], "tail": None}
    cell = None
    element = None
    for offset, length, kind in records(data):
        if kind == BGNSTR:
            if parts["head"] is None:
                parts["head"] = (0, offset)
            cell = {"start": offset, "elements": [], "refs": set()}
        elif cell is None:
            continue
        elif kind == STRNAME:
            cell["name"] = text(data, offset, length)
            cell["body"] = offset + length
        elif kind == ENDSTR:
            cell["end"] = (offset, offset + length)
            parts["cells"].append(cell)
            parts["tail"] = (offset + length, len(data))
            cell = None
        elif element is None:
            element = {"start": offset, "kind": kind}
        else:
            if kind == SNAME:
                element["cell"] = text(data, offset, length)
                cell["refs"].add(element["cell"])
            elif kind == PROPVALUE:
                element["name"] = text(data, offset, length)
            elif kind == ENDEL:
                element["end"] = offset + length
                cell["elements"].append(element)
                element = None
    return parts


# Keeps the top cell's elements that the test accepts, and the structures
# that are still referenced from it.
def filter_top(source, target, top, keep):
    data = Path(source).read_bytes()
    parts = structures(data)
    cells = {cell["name"]: cell for cell in parts["cells"]}
    if top not in cells:
        raise ValueError(f"{source}: no cell {top}")
    kept = [element for element in cells[top]["elements"] if keep(element)]
    removed = len(cells[top]["elements"]) - len(kept)
    cells[top]["refs"] = {element["cell"] for element in kept if "cell" in element}

    reached = {top}
    pending = [top]
    while pending:
        for name in cells[pending.pop()]["refs"]:
            if name not in reached and name in cells:
                reached.add(name)
                pending.append(name)

    with open(target, "wb") as writer:
        writer.write(data[slice(*parts["head"])])
        for cell in parts["cells"]:
            if cell["name"] not in reached:
                continue
            if cell["name"] != top:
                writer.write(data[cell["start"]:cell["end"][1]])
                continue
            writer.write(data[cell["start"]:cell["body"]])
            for element in kept:
                writer.write(data[element["start"]:element["end"]])
            writer.write(data[slice(*cell["end"])])
        writer.write(data[slice(*parts["tail"])])
    return removed, len(parts["cells"]) - len(reached)


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="scratch top layouts for the wells diagnosis")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the top")
    parser.add_argument("--gds", type=Path, required=True, help="merged GDS of the top")
    parser.add_argument("--out", type=Path, required=True, help="folder for the variant's DEF and GDS")
    parser.add_argument("--top", default="altmuhl_mf", help="top cell")
    parser.add_argument("--block", default="mf_engine", help="cell of the hardened blocks")
    parser.add_argument("--block-width", type=int, default=291438, help="block width in DEF units")
    parser.add_argument("--gds-scale", type=int, default=4, help="GDS units per DEF unit")
    variant = parser.add_mutually_exclusive_group(required=True)
    variant.add_argument("--swap", nargs=2, metavar="NAME",
                         help="two instances that exchange their placements, in the DEF and the GDS")
    variant.add_argument("--orient", nargs=2, action="append", metavar=("NAME", "ORIENT"),
                         help="a block turned to N or FN in place, in the DEF and the GDS")
    variant.add_argument("--move", nargs=3, metavar=("NAME", "DX", "DY"),
                         help="a block moved by DX and DY in DEF units, in the DEF and the GDS")
    variant.add_argument("--remove", metavar="NAME", help="a block removed from the DEF and the GDS")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    gds = args.out / args.gds.name
    try:
        if args.swap:
            first, second = args.swap
            def_places = swap_def(args.def_file, args.out / args.def_file.name, first, second)
            gds_places = swap_gds(args.gds, gds, first, second)
            print(f"wells_variant: DEF  {first} at {def_places[1]}, {second} at {def_places[0]}")
            print(f"wells_variant: GDS  {first} at {gds_places[0]}, {second} at {gds_places[1]} "
                  "(database units)")
            return
        if args.orient:
            changes = dict(args.orient)
            if not set(changes.values()) <= {"N", "FN"}:
                raise ValueError("only N and FN are handled")
            origins = orient_def(args.def_file, args.out / args.def_file.name, changes)
            orient_gds(args.gds, gds, args.block, changes, origins, args.block_width, args.gds_scale)
            for name, orient in changes.items():
                print(f"wells_variant: {name} turned to {orient} at {origins[name]} (DEF units)")
            return
        if args.move:
            name, dx, dy = args.move[0], int(args.move[1]), int(args.move[2])
            def_origin = move_def(args.def_file, args.out / args.def_file.name, name, dx, dy)
            gds_origin = move_gds(args.gds, gds, name, dx * args.gds_scale, dy * args.gds_scale)
            print(f"wells_variant: {name} moved to {def_origin} (DEF units), {gds_origin} (GDS units)")
            return
        if args.remove:
            terminals = remove_def(args.def_file, args.out / args.def_file.name, args.remove)
            removed, unused = filter_top(args.gds, gds, args.top, lambda element: element.get("name") != args.remove)
            if removed != 1:
                raise ValueError(f"{args.remove} must be referenced exactly once in the GDS")
            print(f"wells_variant: {args.remove} removed, {terminals} net terminals in the DEF, "
                  f"{removed} reference in the GDS")
            return
    except (OSError, ValueError) as error:
        print(f"wells_variant: FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
