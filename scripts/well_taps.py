#!/usr/bin/env python3
# ==========================================================================
# well_taps.py : n-wells without a tap in an ASAP7 GDS
# ==========================================================================

import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL"


# ==========================================================================
# Wells and taps
# ==========================================================================

def tap_boxes(layout, top, box):
    boxes = db.Region()
    iterator = top.begin_instances_rec_overlapping(box)
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name.startswith(TAP_PREFIX):
            boxes.insert((iterator.trans() * iterator.inst_trans()) * cell.bbox())
        iterator.next()
    return boxes


def untapped(layout, top, box, exclude=()):
    layer = layout.find_layer(*NWELL)
    if layer is None:
        raise ValueError("the layout has no n-well layer")
    wells = db.Region(top.begin_shapes_rec_overlapping(layer, box))
    wells.merge()
    wells &= db.Region(box)
    for other in exclude:
        wells -= db.Region(other)
    taps = tap_boxes(layout, top, box)
    return wells.count(), wells.not_interacting(taps)


def check(gds, block, top_name=None):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise ValueError(f"{gds}: no top cell {top_name}")
    lines = []
    passed = True
    blocks = []
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == block:
            blocks.append((instance.cplx_trans, instance.bbox()))
    for index, (trans, box) in enumerate(sorted(blocks, key=lambda item: (item[1].bottom, item[1].left))):
        count, misses = untapped(layout, top, box)
        passed &= misses.is_empty() and count > 0
        where = box.to_dtype(layout.dbu)
        lines.append(f"{'PASS' if misses.is_empty() and count > 0 else 'FAIL'}  {block} at "
                     f"{where.left:.3f},{where.bottom:.3f} ({trans.to_s()}): {count} n-wells, "
                     f"{misses.count()} without a tap")
    count, misses = untapped(layout, top, top.bbox(), [box for _, box in blocks])
    passed &= misses.is_empty()
    lines.append(f"{'PASS' if misses.is_empty() else 'FAIL'}  {top.name} outside the "
                 f"blocks: {count} n-wells, {misses.count()} without a tap")
    for polygon in list(misses.each())[:5]:
        centre = polygon.bbox().to_dtype(layout.dbu).center()
        lines.append(f"      untapped n-well at {centre.x:.3f},{centre.y:.3f} um")
    if not blocks and block:
        passed = False
        lines.append(f"FAIL  no instance of {block}")
    return passed, lines


# ==========================================================================
# Self-test
# ==========================================================================

def selftest():
    layout = db.Layout()
    layout.dbu = 0.001
    well = layout.layer(*NWELL)
    tap = layout.create_cell("TAPCELL_TEST")
    tap.shapes(well).insert(db.Box(0, 0, 100, 300))
    block = layout.create_cell("blk")
    block.shapes(well).insert(db.Box(0, 0, 5000, 300))
    block.shapes(well).insert(db.Box(0, 1000, 5000, 1300))
    block.insert(db.CellInstArray(tap.cell_index(), db.Trans(db.Point(1000, 0))))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(0, 0))))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M90, db.Point(20000, 5000))))
    results = {}
    with tempfile.TemporaryDirectory() as scratch:
        bad = Path(scratch) / "bad.gds"
        layout.write(str(bad))
        results["an untapped well row fails"] = not check(bad, "blk", "top")[0]
        block.insert(db.CellInstArray(tap.cell_index(), db.Trans(db.Point(3000, 1000))))
        good = Path(scratch) / "good.gds"
        layout.write(str(good))
        results["every row tapped passes"] = check(good, "blk", "top")[0]
        results["a missing block fails"] = not check(good, "none", "top")[0]
    for name, result in results.items():
        print(f"{'PASS' if result else 'FAIL'}  selftest: {name}")
    return all(results.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", type=Path)
    parser.add_argument("--block", default="mf_engine", help="cell of the hardened blocks")
    parser.add_argument("--top", help="top cell, by default the layout's own")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    if args.gds is None:
        parser.error("a GDS is needed")
    print(f"well_taps: n-wells of {args.gds} against the {TAP_PREFIX}* cells")
    try:
        passed, lines = check(args.gds, args.block, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    print("\n".join(lines))
    print(f"WELL TAPS {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
