#!/usr/bin/env python3
# ==========================================================================
# ir_spread.py : top IR drop with engine current along its pins
# ==========================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
ENGINE_CELL = "mf_engine"
ENGINE_COPIES = 4
SPLIT_LAYER = "M6"
UNITS = 1000
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")

# The engine's M5 straps of one net stand 3.6 um apart and feed its M6 pin
# straps, so a piece of that length stands for one M5 crossing
PITCH_UM = 3.6

RECT_LINE = re.compile(r"^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")
REPORT_LINE = re.compile(r"^(Net|Worstcase IR drop)\s*:\s*(\S+)")


# ==========================================================================
# Engine abstract
# ==========================================================================

def pieces(low, high, pitch):
    # Equal pieces on the database grid, so that every piece of a strap
    # stands for the same length of metal
    count = max(1, round((high - low) / pitch)) if pitch else 1
    edges = [low + round(index * (high - low) / count) for index in range(count + 1)]
    return list(zip(edges[:-1], edges[1:]))


def split_rect(numbers, pitch):
    left, bottom, right, top = (round(float(value) * UNITS) for value in numbers)
    if right - left >= top - bottom:
        return [(low, bottom, high, top) for low, high in pieces(left, right, pitch)]
    return [(left, low, right, high) for low, high in pieces(bottom, top, pitch)]


def split_lef(text, pitch_um):
    # A pitch of None keeps each shape whole. Returns the new text and, per
    # supply pin, its count of split-layer shapes before and after.
    pitch = None if pitch_um is None else round(pitch_um * UNITS)
    if pitch is not None and pitch <= 0:
        raise ValueError(f"pitch {pitch_um} um is not positive")
    lines = text.splitlines()
    output = []
    shapes = {}
    index = 0
    macro = None
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
        if words[:1] != ["PIN"] or len(words) < 2 or macro != ENGINE_CELL:
            output.append(line)
            index += 1
            continue

        # Whole pin block up to its END line
        name = words[1]
        end = index + 1
        while end < len(lines) and lines[end].split() != ["END", name]:
            end += 1
        if end == len(lines):
            raise ValueError(f"pin {name} has no END line")
        block = lines[index:end + 1]
        index = end + 1
        if not any(re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", row) for row in block):
            output.extend(block)
            continue

        before = after = 0
        layer = None
        for row in block:
            fields = row.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            if layer != SPLIT_LAYER or not fields or fields[0] not in ("RECT", "POLYGON"):
                output.append(row)
                continue
            match = RECT_LINE.match(row)
            if match is None:
                raise ValueError(f"pin {name}: {SPLIT_LAYER} shape '{row.strip()}' is no plain RECT")
            before += 1
            for left, bottom, right, top in split_rect(match.groups()[1:], pitch):
                after += 1
                output.append(f"{match.group(1)}RECT  {left / UNITS:.3f} {bottom / UNITS:.3f} "
                              f"{right / UNITS:.3f} {top / UNITS:.3f} ;")
        if before == 0:
            raise ValueError(f"pin {name} has no {SPLIT_LAYER} shape")
        shapes[name] = (before, after)
    if not shapes:
        raise ValueError(f"no supply pin of macro {ENGINE_CELL}")
    return "\n".join(output) + "\n", shapes


# ==========================================================================
# Instance power
# ==========================================================================

def engine_power(path, run=ENGINE_CELL):
    with path.open(newline="") as stream:
        for row in csv.DictReader(stream):
            if row.get("name") == run and row.get("figure") == "power_mw":
                try:
                    watts = float(row["value"]) / 1000
                except ValueError:
                    raise ValueError(f"{path}: {run} power '{row['value']}' is no number") from None
                if watts <= 0:
                    raise ValueError(f"{path}: {run} power {watts} W is not positive")
                return watts
    raise ValueError(f"{path}: no {run},power_mw row")


def instance_powers(path, engine_watts):
    # The power report holds a hardened engine at 0 W, so each copy takes
    # the engine's own sign-off figure instead
    powers = {}
    engines = []
    with path.open(newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                watts = float(row[column])
            except ValueError:
                raise ValueError(f"{path}:{number}: power '{row[column]}' is no number") from None
            if row[1] == ENGINE_CELL:
                engines.append(row[0])
                watts = engine_watts
            powers[row[0]] = watts
    if len(engines) != ENGINE_COPIES:
        raise ValueError(f"{path}: {len(engines)} {ENGINE_CELL} copies, not {ENGINE_COPIES}")
    return powers, sorted(engines)


# ==========================================================================
# Feed points
# ==========================================================================

def feed_points(path):
    # The bump points of the sign-off configuration, as Tcl lists that the
    # solver script turns into block pins
    with path.open("rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    lines = []
    counts = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise ValueError(f"{path}: no feed points for {rail}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or \
                    not all(isinstance(value, (int, float)) for value in point[1:]):
                raise ValueError(f"{path}: feed point {point} of {rail} is not [layer, x, y]")
        counts[rail] = len(points)
        lines.append(f"set ::feed_points({rail}) {{" +
                     " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in points) + "}")
    return "\n".join(lines) + "\n", counts


# ==========================================================================
# Results
# ==========================================================================

def solver_figures(log, rails, expected_shapes, power_rows, feeds=None):
    text = log.read_text(errors="replace")
    for rail, count in (feeds or {}).items():
        if f"ir_spread: feed points {rail} {count}" not in text:
            raise ValueError(f"{log}: the solver was not fed at the {count} points of {rail}")
    figures = {}
    net = None
    for line in text.splitlines():
        match = REPORT_LINE.match(line.strip())
        if match is None:
            continue
        key, value = match.groups()
        if key == "Net":
            net = value
        elif net and key == "Worstcase IR drop":
            figures.setdefault(net, {})["worst_v"] = float(value)
    for rail in rails:
        if f"ir_spread: done {rail}" not in text or "worst_v" not in figures.get(rail, {}):
            raise ValueError(f"{log}: no IR report for {rail}")
    for rail, count in expected_shapes.items():
        if f"ir_spread: engine pin {rail} shapes {count}" not in text:
            raise ValueError(f"{log}: the solver did not see {count} {rail} shapes on the engine")
    match = re.search(r"ir_spread: power rows (\d+) matched (\d+) instances without a row (\d+)", text)
    if match is None:
        raise ValueError(f"{log}: no power summary")
    rows, matched, missing = (int(value) for value in match.groups())
    if rows != power_rows or matched != rows or missing:
        raise ValueError(f"{log}: {rows} power rows, {matched} matched, {missing} instances without a row")
    return figures


def terminal_drops(path, rail, supply):
    drops = {}
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: a location or voltage is no number") from None
            drop = supply - voltage if rail == "VDD" else voltage
            name = row[0].replace("\\", "")
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise ValueError(f"{path}: no terminal")
    return drops


def judge(rail, worst_v, drops, engines, supply, limit):
    lines = []
    for name in engines:
        if name not in drops:
            raise ValueError(f"{rail}: no voltage for {name}")
    name, (drop, x, y) = max(drops.items(), key=lambda item: item[1][0])
    worst = max(worst_v, drop) / supply * 100
    status = "PASS" if worst <= limit else "FAIL"
    lines.append(f"{status}  {rail} worst {worst:.3f}% (share {limit}%)")
    lines.append(f"INFO  {rail} worst terminal {name} at ({x:.3f}, {y:.3f}) um "
                 f"{drop * 1000:.2f} mV {drop / supply * 100:.3f}%")
    for engine in engines:
        drop = drops[engine][0]
        lines.append(f"INFO  {rail} {engine} {drop * 1000:.2f} mV {drop / supply * 100:.3f}%")
    return status == "PASS", lines


# ==========================================================================
# Run
# ==========================================================================

def run(args):
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        (out / f"{rail}.voltage.csv").unlink(missing_ok=True)

    lef, shapes = split_lef(args.engine_lef.read_text(), None if args.no_split else args.pitch)
    missing = [rail for rail in RAILS if rail not in shapes]
    if missing:
        raise ValueError(f"{args.engine_lef}: no supply pin {', '.join(missing)}")
    for rail, (before, after) in sorted(shapes.items()):
        print(f"INFO  {rail} {before} {SPLIT_LAYER} pin shapes in {after} pieces")
    lef_path = out / f"{ENGINE_CELL}.lef"
    lef_path.write_text(lef)

    engine_watts = engine_power(args.runs, args.engine_run)
    powers, engines = instance_powers(args.top / "power" / "instances.tsv", engine_watts)
    power_path = out / "powers.tsv"
    power_path.write_text("".join(f"{name}\t{watts!r}\n" for name, watts in powers.items()))
    print(f"INFO  power {sum(powers.values()) * 1000:.2f} mW, each engine {engine_watts * 1000:.2f} mW")

    environment = dict(os.environ, IR_PLATFORM=str(args.platform), IR_SUPPLY=str(args.supply),
                       IR_ENGINE_LEF=str(lef_path), IR_DEF=str(args.def_file.resolve()),
                       IR_POWERS=str(power_path), IR_NETS=" ".join(RAILS), IR_OUT=str(out))
    feeds = None
    if args.sources is not None:
        text, feeds = feed_points(args.sources)
        feed_path = out / "feed_points.tcl"
        feed_path.write_text(text)
        environment["IR_FEEDS"] = str(feed_path)
        print(f"INFO  fed at {', '.join(f'{count} {rail} points' for rail, count in feeds.items())}")
    log = out / "openroad.log"
    start = time.monotonic()
    with log.open("w") as stream:
        result = subprocess.run([args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads),
                                 "-exit", str(SCRIPT)], cwd=out, env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    print(f"INFO  solver took {time.monotonic() - start:.0f} s, log {log}")
    if result.returncode != 0:
        notes = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ir_spread: ")]
        raise ValueError(f"the solver exited with {result.returncode} after '{notes[-1] if notes else 'no step'}'")

    expected = {rail: shapes[rail][1] for rail in RAILS}
    figures = solver_figures(log, RAILS, expected, len(powers), feeds)
    passed = True
    for rail in RAILS:
        drops = terminal_drops(out / f"{rail}.voltage.csv", rail, args.supply)
        good, lines = judge(rail, figures[rail]["worst_v"], drops, engines, args.supply, args.limit)
        passed &= good
        print("\n".join(lines))
    return passed


# ==========================================================================
# Self-test
# ==========================================================================

TEST_LEF = """MACRO mf_engine
  CLASS BLOCK ;
  SIZE 30 BY 10 ;
  PIN data
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 5.000 0.070 5.032 ;
    END
  END data
  PIN VDD
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.080 2.720 28.920 3.008 ;
        RECT  1.080 7.720 28.920 8.008 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  2.000 1.000 2.120 9.000 ;
      LAYER M6 ;
        RECT  1.080 2.336 28.920 2.624 ;
    END
  END VSS
END mf_engine
"""


def selftest():
    results = {}
    lef, shapes = split_lef(TEST_LEF, 3.6)
    rects = [tuple(float(value) for value in match.groups()[1:])
             for match in map(RECT_LINE.match, lef.splitlines()) if match]
    vdd = [rect for rect in rects if rect[1] == 2.720]
    results["each strap is split at about the pitch"] = (
        shapes == {"VDD": (2, 16), "VSS": (1, 8)} and len(vdd) == 8
        and all(abs((right - left) - 3.48) < 0.002 for left, _, right, _ in vdd))
    results["pieces abut and cover the strap"] = (
        vdd[0][0] == 1.080 and vdd[-1][2] == 28.920
        and all(first[2] == second[0] for first, second in zip(vdd, vdd[1:])))
    results["whole pins stay as they are"] = split_lef(TEST_LEF, None) == (TEST_LEF, {"VDD": (2, 2), "VSS": (1, 1)})
    results["signal pins and other layers are kept"] = (
        "RECT  0.000 5.000 0.070 5.032 ;" in lef and "RECT  2.000 1.000 2.120 9.000 ;" in lef)

    def fails(action):
        try:
            action()
        except (OSError, ValueError):
            return True
        return False

    polygon = TEST_LEF.replace("RECT  1.080 2.336 28.920 2.624 ;", "POLYGON 1 2 3 2 3 3 1 3 ;")
    results["a supply polygon fails"] = fails(lambda: split_lef(polygon, 3.6))
    results["a zero pitch fails"] = fails(lambda: split_lef(TEST_LEF, 0))

    with tempfile.TemporaryDirectory() as scratch:
        root = Path(scratch)
        (root / "runs.csv").write_text("name,figure,value\nmf_engine,power_mw,151.951\n")
        (root / "no_engine.csv").write_text("name,figure,value\naltmuhl_mf,power_mw,14.0\n")
        header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        cells = "".join(f"u_engine{index}\tmf_engine\t0\t0\t0\t0\n" for index in range(4))
        (root / "good.tsv").write_text(header + cells + "u_cell\tINVx1_ASAP7_75t_R\t0\t0\t0\t1e-6\n")
        (root / "three.tsv").write_text(header + cells.split("\n", 1)[1])
        watts = engine_power(root / "runs.csv")
        powers, engines = instance_powers(root / "good.tsv", watts)
        results["each engine copy takes the engine's power"] = (
            abs(watts - 0.151951) < 1e-12 and len(engines) == 4
            and all(powers[name] == watts for name in engines) and powers["u_cell"] == 1e-6)
        results["a missing engine power fails"] = fails(lambda: engine_power(root / "no_engine.csv"))
        results["another run's name finds no power"] = fails(lambda: engine_power(root / "runs.csv", "mf_engine-1300"))
        results["three engine copies fail"] = fails(lambda: instance_powers(root / "three.tsv", watts))

        (root / "partial.log").write_text("ir_spread: engine pin VDD shapes 16\nir_spread: done VDD\n")
        results["a log without a report fails"] = fails(
            lambda: solver_figures(root / "partial.log", ["VDD"], {"VDD": 16}, 5))
        report = ("ir_spread: engine pin VDD shapes 20\n"
                  "ir_spread: power rows 5 matched 5 instances without a row 0\n"
                  "Net              : VDD\nWorstcase IR drop: 4.75e-02 V\nir_spread: done VDD\n")
        (root / "whole.log").write_text(report)
        results["unsplit engine pins fail"] = fails(
            lambda: solver_figures(root / "whole.log", ["VDD"], {"VDD": 1600}, 5))
        (root / "unmatched.log").write_text(report.replace("matched 5 instances without a row 0",
                                                           "matched 4 instances without a row 1"))
        results["an instance without power fails"] = fails(
            lambda: solver_figures(root / "unmatched.log", ["VDD"], {"VDD": 20}, 5))

        (root / "sources.toml").write_text(
            '[power]\nsources.VDD = [["M9", 10.0, 3.0], ["M9", 10.0, 10.0]]\n'
            'sources.VSS = [["M9", 35.0, 28.0]]\n')
        text, counts = feed_points(root / "sources.toml")
        results["feed points become Tcl lists"] = (
            counts == {"VDD": 2, "VSS": 1} and "set ::feed_points(VDD) {{M9 10.0 3.0} {M9 10.0 10.0}}" in text)
        (root / "no_vss.toml").write_text('[power]\nsources.VDD = [["M9", 10.0, 3.0]]\n')
        results["feed points without VSS fail"] = fails(lambda: feed_points(root / "no_vss.toml"))
        (root / "short.toml").write_text('[power]\nsources.VDD = [[10.0, 3.0]]\nsources.VSS = [["M9", 1, 2]]\n')
        results["a feed point without its layer fails"] = fails(lambda: feed_points(root / "short.toml"))
        (root / "fed.log").write_text(report.replace("ir_spread: done", "ir_spread: feed points VDD 2\nir_spread: done"))
        results["a run fed at the points passes the log check"] = not fails(
            lambda: solver_figures(root / "fed.log", ["VDD"], {"VDD": 20}, 5, {"VDD": 2}))
        results["a run fed over the strap pins fails the log check"] = fails(
            lambda: solver_figures(root / "whole.log", ["VDD"], {"VDD": 20}, 5, {"VDD": 2}))

    drops = {"u_cell": (0.004, 1.0, 1.0), **{name: (0.003, 2.0, 2.0) for name in engines}}
    good, _ = judge("VDD", 0.004, drops, engines, 0.7, 2.0)
    over, _ = judge("VDD", 0.0475, drops, engines, 0.7, 2.0)
    results["a drop within the share passes"] = good
    results["a drop over the share fails"] = not over
    results["a missing engine voltage fails"] = fails(
        lambda: judge("VDD", 0.004, {"u_cell": (0.004, 1.0, 1.0)}, engines, 0.7, 2.0))

    for name, result in results.items():
        print(f"{'PASS' if result else 'FAIL'}  selftest: {name}")
    return all(results.values())


def main():
    parser = argparse.ArgumentParser(description="top IR drop with engine current along its pins")
    parser.add_argument("--top", type=Path, help="sign-off output folder of the top")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF of the top")
    parser.add_argument("--engine-lef", type=Path, help="abstract of the engine")
    parser.add_argument("--runs", type=Path, default=Path("runs/signoff.csv"))
    parser.add_argument("--engine-run", default=ENGINE_CELL, help="name of the engine's rows in --runs")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, help="build folder")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="piece length in um")
    parser.add_argument("--no-split", action="store_true", help="keep the engine pins whole")
    parser.add_argument("--sources", type=Path, help="sign-off file with the bump feed points")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0, help="the top's share in percent")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(0 if selftest() else 1)
    if None in (args.top, args.def_file, args.engine_lef, args.out):
        parser.error("--top, --def, --engine-lef and --out are needed")
    print(f"ir_spread: {args.def_file} with {args.engine_lef}, "
          f"{'whole pins' if args.no_split else f'pieces of {args.pitch} um'}, "
          f"fed {f'at the points of {args.sources}' if args.sources else 'over the M9 block pins'}")
    try:
        passed = run(args)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL  ir spread: {error}")
        sys.exit(1)
    print(f"IR SPREAD {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
