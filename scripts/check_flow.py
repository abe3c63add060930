#!/usr/bin/env python3
# ==========================================================================
# check_flow.py : hold layout stages to slack, DRC and pending rows
# ==========================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

STAGES = ["eco", "route", "cts", "place"]
ROUTED = ("route", "eco")

SETUP_PATTERNS = [
    re.compile(r"^worst setup slack\s+(-?[\d.]+)\s*ps", re.M),
    re.compile(r"^worst slack max\s+(-?[\d.]+)", re.M),
]
HOLD_PATTERNS = [
    re.compile(r"^worst hold slack\s+(-?[\d.]+)\s*ps", re.M),
    re.compile(r"^worst slack min\s+(-?[\d.]+)", re.M),
]
DRC_PATTERN = re.compile(r"Number of violations = (\d+)")
ECO_DRC_PATTERN = re.compile(r"^eco: router violations after the ECO: (\d+)", re.M)
ECO_UNCHANGED = re.compile(r"^eco: nothing to place or route", re.M)
PATCH_AFTER = re.compile(r"^patch1: after\s+setup slow (-?[\d.]+) fast (-?[\d.]+) ps, "
                         r"hold slow (-?[\d.]+) fast (-?[\d.]+) ps", re.M)
PATCH_DRC = re.compile(r"^patch1: router violations: (\d+)", re.M)


# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

def last_stage(build, level):
    for stage in STAGES:
        folder = build / level / stage
        if (folder / f"{level}.odb").exists():
            return stage, folder
    return None, None


def first_figure(patterns, texts):
    for pattern in patterns:
        for text in texts:
            match = pattern.search(text)
            if match:
                return float(match.group(1))
    return None


def read_figures(level, stage, folder):
    slow = [p.read_text(errors="replace") for p in sorted(folder.glob("timing.rpt"))]
    slow += [p.read_text(errors="replace") for p in sorted(folder.glob("report_slow.log"))]
    fast = [p.read_text(errors="replace") for p in sorted(folder.glob("timing_fast.rpt"))]
    fast += [p.read_text(errors="replace") for p in sorted(folder.glob("report_fast.log"))]

    # Hold is set at the fast corner, which a routed stage must report. The
    # worse of the two corners is judged.
    hold_slow = first_figure(HOLD_PATTERNS, slow)
    hold_fast = first_figure(HOLD_PATTERNS, fast)
    if stage in ROUTED:
        hold = None if hold_slow is None or hold_fast is None else min(hold_slow, hold_fast)
    else:
        hold = hold_fast if hold_fast is not None else hold_slow
    figures = {
        "setup": first_figure(SETUP_PATTERNS, slow),
        "hold": hold,
        "hold_corners": (hold_slow, hold_fast),
        "drc": None,
    }
    if stage == "eco":
        text = "\n".join(p.read_text(errors="replace") for p in sorted(folder.glob("eco.rpt")))
        counts = [int(n) for n in ECO_DRC_PATTERN.findall(text)]
        if counts:
            figures["drc"] = counts[-1]
        elif ECO_UNCHANGED.search(text):
            # Nothing was routed again, so the routing stage's count stands
            figures["drc"] = read_figures(level, "route", folder.parent / "route")["drc"]
    if stage == "route":
        logs = sorted(folder.glob("*.txt")) + sorted(folder.glob("*.log"))
        logs += sorted(folder.parent.glob("orfs/logs/*/*/*/5_2_route.log"))
        counts = []
        for log in logs:
            counts += [int(n) for n in DRC_PATTERN.findall(log.read_text(errors="replace"))]
        if counts:
            figures["drc"] = counts[-1]
    return figures


# --------------------------------------------------------------------------
# Pending rows
# --------------------------------------------------------------------------

def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def judge(level, stage, figures, keys, grade=""):
    failures = []
    lines = []
    for name in ("setup", "hold", "drc"):
        value = figures[name]
        key = f"flow-{level}{grade}-{name}"
        if value is None:
            if name == "drc" and stage not in ROUTED:
                continue
            if name == "hold" and stage in ROUTED:
                failures.append(f"{level} {stage}: no hold figure at both corners in the stage's reports")
                continue
            failures.append(f"{level} {stage}: no {name} figure in the stage's reports")
            continue
        bad = value > 0 if name == "drc" else value < 0
        unit = "" if name == "drc" else " ps"
        state = "listed" if bad and key in keys else ("FAIL" if bad else "ok")
        corners = ""
        if name == "hold" and "hold_corners" in figures:
            corners = "  ({})".format(", ".join(
                f"{corner} {'none' if figure is None else f'{figure:.1f} ps'}"
                for corner, figure in zip(("slow", "fast"), figures["hold_corners"])))
        lines.append(f"{level:11s} {stage:6s} {name:6s} {value:10.1f}{unit:3s} {state}{corners}")
        if bad and key not in keys:
            failures.append(f"{level} {stage}: {name} {value}{unit}, and signoff/pending has no row {key}")
    return lines, failures


def patch_figures(folder):
    # A functional ECO's stage report: its figures after the last round
    report = folder / "patch1.rpt"
    text = report.read_text(errors="replace") if report.exists() else ""
    after = PATCH_AFTER.findall(text)
    counts = [int(n) for n in PATCH_DRC.findall(text)]
    return {
        "setup": min(float(after[-1][0]), float(after[-1][1])) if after else None,
        "hold": min(float(after[-1][2]), float(after[-1][3])) if after else None,
        "drc": counts[-1] if counts and after else None,
    }


def run(build, levels, pending, grade="", patch=None):
    keys = pending_keys(pending)
    failures = []
    if patch is not None:
        lines, patch_failures = judge("patch1", "eco", patch_figures(patch), keys, grade)
        print("\n".join(lines))
        failures += patch_failures
    for level in levels:
        stage, folder = last_stage(build, level)
        if stage is None:
            failures.append(f"{level}: no placed, clock-tree, routed or repaired database")
            continue
        lines, level_failures = judge(level, stage, read_figures(level, stage, folder), keys, grade)
        print("\n".join(lines))
        failures += level_failures
    for failure in failures:
        print(f"FAIL  {failure}")
    print("FLOW CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# --------------------------------------------------------------------------
# Self-test on made-up reports
# --------------------------------------------------------------------------

def selftest():
    with tempfile.TemporaryDirectory() as scratch:
        build = Path(scratch) / "build"
        pending = Path(scratch) / "pending"
        folder = build / "blk" / "route"
        folder.mkdir(parents=True)
        (folder / "blk.odb").write_text("")
        (folder / "timing.rpt").write_text("worst setup slack  -12.5 ps\nworst hold slack   3.0 ps\n")
        (folder / "timing_fast.rpt").write_text("worst setup slack  80.0 ps\nworst hold slack   2.0 ps\n")
        (folder / "route.txt").write_text("[INFO DRT-0199]   Number of violations = 4.\n")

        pending.write_text("")
        unlisted = run(build, ["blk"], pending)
        pending.write_text("flow-blk-setup  -12.5 ps\nflow-blk-drc  4 markers\n")
        listed = run(build, ["blk"], pending)
        other_grade = run(build, ["blk"], pending, "-1300")
        pending.write_text("flow-blk-1300-setup  -12.5 ps\nflow-blk-1300-drc  4 markers\n")
        grade_listed = run(build, ["blk"], pending, "-1300")
        (folder / "timing.rpt").write_text("nothing here\n")
        unread = run(build, ["blk"], pending)

        # A repaired stage: its own router count, or the routing stage's
        eco = build / "blk" / "eco"
        eco.mkdir()
        (eco / "blk.odb").write_text("")
        (eco / "timing.rpt").write_text("worst setup slack  5.0 ps\nworst hold slack   3.0 ps\n")
        (eco / "report_fast.log").write_text("worst slack min 2.0\n")
        (eco / "eco.rpt").write_text("eco: router violations after the ECO: 2\n")
        eco_routed = run(build, ["blk"], Path(scratch) / "none")
        (eco / "eco.rpt").write_text("eco: nothing to place or route\n")
        (folder / "route.txt").write_text("[INFO DRT-0199]   Number of violations = 0.\n")
        eco_unchanged = run(build, ["blk"], Path(scratch) / "none")

        # Hold at the fast corner: negative, listed, and not reported
        (eco / "report_fast.log").write_text("worst slack min -1.5\n")
        fast_negative = run(build, ["blk"], Path(scratch) / "none")
        pending.write_text("flow-blk-hold  -1.5 ps\n")
        fast_listed = run(build, ["blk"], pending)
        (eco / "report_fast.log").unlink()
        fast_missing = run(build, ["blk"], Path(scratch) / "none")
        (eco / "timing_fast.rpt").write_text("worst hold slack   2.0 ps\n")
        (eco / "eco.rpt").write_text("eco: level blk\n")
        eco_unread = run(build, ["blk"], Path(scratch) / "none")

        # A functional ECO's report: its last figures, listed or not
        patch = Path(scratch) / "patch"
        patch.mkdir()
        (patch / "patch1.rpt").write_text("patch1: router violations: 0\n"
                                          "patch1: after   setup slow -3.0 fast 20.0 ps, hold slow 4.0 fast 1.0 ps\n")
        patch_unlisted = run(build, [], Path(scratch) / "none", patch=patch)
        pending.write_text("flow-patch1-setup  -3.0 ps\n")
        patch_listed = run(build, [], pending, patch=patch)
        (patch / "patch1.rpt").write_text("patch1: router violations: 0\n")
        patch_unread = run(build, [], Path(scratch) / "none", patch=patch)
    ok = (unlisted == 1 and listed == 0 and other_grade == 1 and grade_listed == 0 and unread == 1
          and eco_routed == 1 and eco_unchanged == 0 and eco_unread == 1
          and fast_negative == 1 and fast_listed == 0 and fast_missing == 1
          and patch_unlisted == 1 and patch_listed == 0 and patch_unread == 1)
    print("SELFTEST " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--grade", default="", help="suffix of the speed grade in the rows' keys, such as -1300")
    parser.add_argument("--patch", type=Path, help="folder of a functional ECO's stage report")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("levels", nargs="*", default=["mf_engine", "altmuhl_mf"])
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    return run(Path(args.build), args.levels, Path(args.pending), args.grade, args.patch)


if __name__ == "__main__":
    sys.exit(main())
