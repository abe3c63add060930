#!/usr/bin/env python3
# ==========================================================================
# ir_split.py : static IR drop shared between engine and top
# ==========================================================================

import argparse
import csv
import re
import sys
import tempfile
from pathlib import Path

RAILS = ("VDD", "VSS")
ENGINE_CELL = "mf_engine"
ENGINE_INSTANCE = re.compile(r"^u_engine\d+$")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V\s*$")


# ==========================================================================
# Report reading
# ==========================================================================

def supply_voltage(log):
    # The VSS analysis reports 0 V, so the supply comes from the VDD log
    for line in log.read_text().splitlines():
        match = SUPPLY_LINE.match(line.strip())
        if match:
            return float(match.group(1))
    raise ValueError(f"{log}: no supply voltage line")


def terminal_drops(path, rail, supply):
    drops = []
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                voltage = float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: voltage '{row[5]}' is no number") from None
            drop = supply - voltage if rail == "VDD" else voltage
            drops.append((row[0], drop))
    if not drops:
        raise ValueError(f"{path}: no terminal")
    return drops


# ==========================================================================
# Split
# ==========================================================================

def split(engine_dir, top_dir, engine_limit, top_limit, total_limit):
    supply = supply_voltage(engine_dir / "ir" / "VDD.log")
    top_supply = supply_voltage(top_dir / "ir" / "VDD.log")
    if abs(supply - top_supply) > 1e-6:
        raise ValueError(f"supplies differ: engine {supply} V, top {top_supply} V")

    lines = []
    passed = True
    for rail in RAILS:
        engine = terminal_drops(engine_dir / "ir" / f"{rail}.voltage.csv", rail, supply)
        top = terminal_drops(top_dir / "ir" / f"{rail}.voltage.csv", rail, supply)
        engine_worst = max(drop for _, drop in engine) / supply * 100
        own = [drop for name, drop in top if not ENGINE_INSTANCE.match(name)]
        at_engines = {}
        for name, drop in top:
            if ENGINE_INSTANCE.match(name):
                at_engines[name] = max(at_engines.get(name, 0.0), drop / supply * 100)
        if len(at_engines) != 4:
            raise ValueError(f"{rail}: the top's report holds {len(at_engines)} engine copies, not 4")
        top_worst = max(max(own) / supply * 100, max(at_engines.values()))

        for label, value, limit in (("engine", engine_worst, engine_limit), ("top", top_worst, top_limit)):
            status = "PASS" if value <= limit else "FAIL"
            passed &= status == "PASS"
            lines.append(f"{status}  {rail} {label:7s} {value:.3f}% (share {limit}%)")
        # The top's analysis holds each engine as one terminal, which can sit
        # on a strap near a source, so the sum takes the top's worst drop
        total = top_worst + engine_worst
        status = "PASS" if total <= total_limit else "FAIL"
        passed &= status == "PASS"
        lines.append(f"{status}  {rail} sum     {top_worst:.3f}% + {engine_worst:.3f}% = {total:.3f}% "
                     f"(limit {total_limit}%)")
        readings = ", ".join(f"{name} {value:.3f}%" for name, value in sorted(at_engines.items()))
        lines.append(f"INFO  {rail} the top's drop at each engine terminal: {readings}")
    return passed, lines


# ==========================================================================
# Self-test
# ==========================================================================

def write_case(folder, drops, supply=0.7):
    (folder / "ir").mkdir(parents=True)
    (folder / "ir" / "VDD.log").write_text(f"Supply voltage   : {supply:.2e} V\n")
    for rail in RAILS:
        with (folder / "ir" / f"{rail}.voltage.csv").open("w") as stream:
            stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for name, drop in drops:
                voltage = supply - drop if rail == "VDD" else drop
                stream.write(f"{name},{rail},M1,1.0,1.0,{voltage:.6f}\n")


def selftest():
    engines = [(f"u_engine{index}", 0.001) for index in range(4)]
    with tempfile.TemporaryDirectory() as scratch:
        root = Path(scratch)
        write_case(root / "good_engine", [("cell", 0.005)])
        write_case(root / "good_top", [("cell", 0.010)] + engines)
        write_case(root / "bad_engine", [("cell", 0.008)])
        write_case(root / "bad_top", [("cell", 0.010), ("u_engine0", 0.016)] + engines[1:])
        write_case(root / "bad_sum", [("cell", 0.0135)] + engines)
        good, _ = split(root / "good_engine", root / "good_top", 1.0, 2.0, 3.0)
        over_engine, _ = split(root / "bad_engine", root / "good_top", 1.0, 2.0, 3.0)
        over_top, _ = split(root / "good_engine", root / "bad_top", 1.0, 2.0, 3.0)
        over_sum, _ = split(root / "bad_engine", root / "bad_sum", 1.2, 2.0, 3.0)
        (root / "broken").mkdir()
        (root / "broken" / "ir").mkdir()
        (root / "broken" / "ir" / "VDD.log").write_text("no figures\n")
        try:
            split(root / "broken", root / "good_top", 1.0, 2.0, 3.0)
            unreadable = False
        except ValueError:
            unreadable = True
    results = {"good case passes": good, "engine over its share fails": not over_engine,
               "top over its share fails": not over_top, "sum over the limit fails": not over_sum, "unreadable report fails": unreadable}
    for name, result in results.items():
        print(f"{'PASS' if result else 'FAIL'}  selftest: {name}")
    return all(results.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", type=Path, help="sign-off output folder of the engine")
    parser.add_argument("--top", type=Path, help="sign-off output folder of the top")
    parser.add_argument("--engine-limit", type=float, default=1.0)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(0 if selftest() else 1)
    if args.engine is None or args.top is None:
        parser.error("--engine and --top are needed")
    print(f"ir_split: reading {args.engine}/ir and {args.top}/ir")
    try:
        passed, lines = split(args.engine, args.top, args.engine_limit, args.top_limit, args.limit)
    except (OSError, ValueError) as error:
        print(f"FAIL  ir split: {error}")
        sys.exit(1)
    print("\n".join(lines))
    print(f"IR SPLIT {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
