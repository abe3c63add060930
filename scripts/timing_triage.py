#!/usr/bin/env python3
# ==========================================================================
# timing_triage.py : worst timing paths sorted into classes
# ==========================================================================

import argparse
import collections
import csv
import dataclasses
import os
import re
import signal
import sys
from pathlib import Path

DESIGN_LEVELS = {"mf_engine": "engine", "altmuhl_mf": "top"}
SIGNOFF_MODES = {"func", "shift"}
SIGNOFF_CORNERS = {"SS", "TT", "FF"}
SIGNOFF_NAMES = ("setup.rpt", "hold.rpt")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
MACRO_CELLS = {"fakeram_256x128": "sram", "mf_engine": "model"}
ENGINE_COPY = re.compile(r"(u_engine\d+)(?:/(.*))?$")

STAGE_LOGS = {"report.log", "report_slow.log", "report_fast.log"}
STAGE_PATH_REPORTS = {"worst_paths.rpt": "setup", "worst_hold.rpt": "hold"}
FLAT_SUFFIXES = {".rpt", ".log"}

# ==========================================================================
# Report lines
# ==========================================================================

NUMBER = re.compile(r"-?\d+(\.\d+)?$")
COLUMN_WORDS = {"Fanout", "Cap", "Slew", "Delay", "Time", "Description"}
PIN_ROW = re.compile(r"(\S+) \((\S+)\)$")
PHRASE_ROW = re.compile(
    r"(clock \S+ \((rise|fall) edge\)"
    r"|clock source latency"
    r"|clock network delay \((propagated|ideal)\)"
    r"|clock uncertainty"
    r"|clock reconvergence pessimism"
    r"|(input|output) external delay"
    r"|data (arrival|required) time"
    r"|library (setup|hold|recovery|removal) time"
    r"|clock gating (setup|hold) time"
    r"|(max|min)_delay"
    r"|time (borrowed from endpoint|given to startpoint)"
    r"|slack \((MET|VIOLATED)\))$"
)
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
POINT_TYPE = re.compile(r"\s+\((.*)\)$")
END_GROUP = re.compile(r"(max_delay/setup|min_delay/hold) group (.+)$")
END_ROW = re.compile(r"(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
TOOL_MESSAGE = re.compile(r"\[(WARNING|INFO) [A-Z]+-\d+\]")

FLAT_LINE = re.compile(r"flat: ")
FLAT_CORNER = re.compile(r"flat: corner (\w+) ")
FLAT_MODE = re.compile(r"flat: .*(?:\bmode[ :=]+([a-z]+)\b|\b([a-z]+) mode\b)")
NAME_WORDS = re.compile(r"[a-z]+")
STAGE_SECTION = re.compile(r"report: worst (\S+) paths, (\w+) corner$")
STAGE_FIGURE = re.compile(r"(worst (setup|hold) slack|utilization:)")


class ReportError(Exception):
    pass


@dataclasses.dataclass
class Report:
    path: Path
    origin: str
    level: str
    mode: str
    corner: str
    scale: float
    strict: bool
    check: str = ""
    mode_named: bool = True


@dataclasses.dataclass
class TimingPath:
    origin: str
    level: str
    mode: str
    corner: str
    check: str
    start: str
    start_port: bool
    end: str
    end_port: bool
    rows: tuple
    slack: float

    def key(self):
        return (self.origin, self.level, self.mode, self.corner, self.check, self.start, self.end, self.rows,
                round(self.slack, 1))


@dataclasses.dataclass
class Block:
    line: int
    start: str
    start_type: str = None
    end: str = None
    end_type: str = None
    path_type: str = ""
    rows: list = dataclasses.field(default_factory=list)
    started: bool = False
    arrival: float = None
    capture: float = None


def split_row(text):
    tokens = text.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    transition = ""
    if tokens and tokens[0] in ("^", "v"):
        transition = tokens.pop(0)
    return numbers, transition, " ".join(tokens)


# Rows that only a path holds, unlike the clock skew and check summaries
def is_path_row(text):
    numbers, _, description = split_row(text)
    if not numbers:
        return False
    return bool(PIN_ROW.match(description)) or description.startswith(("data arrival", "data required", "slack ("))


def is_rule(text):
    return bool(text) and set(text) == {"-"}


# ==========================================================================
# Path blocks
# ==========================================================================

class BlockReader:
    def __init__(self, report):
        self.report = report
        self.paths = []
        self.endpoints = []
        self.block = None
        self.pending = None
        self.end_check = ""
        self.mode = report.mode

    def fail(self, number, message):
        raise ReportError(f"{self.report.path}:{number}: {message}")

    def cut_short(self):
        self.fail(self.block.line, f"path from {self.block.start} has no slack line, so the report is cut short")

    def open_block(self, number, name, point_type):
        if self.block is not None:
            self.cut_short()
        self.block = Block(number, name, start_type=point_type)
        self.pending = "start" if point_type is None else None

    def header_line(self, number, line):
        block = self.block
        text = line.strip()
        point = POINT.match(text)
        if point and point.group(1) == "Endpoint":
            if self.pending is not None or block.end is not None:
                self.fail(number, "endpoint out of place in a path header")
            block.end = point.group(2)
            block.end_type = point.group(3)
            self.pending = "end" if point.group(3) is None else None
            return True
        continuation = POINT_TYPE.match(line)
        if continuation and self.pending is not None:
            setattr(block, f"{self.pending}_type", continuation.group(1))
            self.pending = None
            return True
        if text.startswith("Path Type: "):
            block.path_type = text.split(": ", 1)[1]
            if block.path_type not in ("max", "min"):
                self.fail(number, f"unknown path type {block.path_type}")
            return True
        if text.startswith(("Path Group: ", "Corner: ")):
            return True
        return not text or is_rule(text) or set(text.split()) <= COLUMN_WORDS

    def row_line(self, number, line):
        block = self.block
        numbers, transition, description = split_row(line)
        if not numbers:
            self.fail(number, f"not a row of the path from {block.start}: {line.strip()[:80]}")
        phrase = PHRASE_ROW.match(description)
        pin = None if phrase else PIN_ROW.match(description)
        if not phrase and not pin:
            self.fail(number, f"unknown entry in the path from {block.start}: {description[:80]}")

        # The data path runs from the startpoint's own pin to the arrival time
        if pin and block.arrival is None:
            name, cell = pin.groups()
            instance = name if cell in ("in", "out") else name.rsplit("/", 1)[0]
            block.started = block.started or instance == block.start
            if block.started:
                block.rows.append((name, cell, transition))
        elif description == "data arrival time" and block.arrival is None:
            if not block.started:
                self.fail(number, f"the startpoint {block.start} has no pin row in its path")
            block.arrival = numbers[-1]
        elif description.startswith(("clock ", "max_delay")) and block.arrival is not None \
                and block.capture is None:
            block.capture = numbers[-1]
        elif description.startswith("slack "):
            self.close_block(number, numbers[-1])

    def close_block(self, number, slack):
        block = self.block
        report = self.report
        if None in (block.start_type, block.end, block.end_type) or not block.path_type:
            self.fail(block.line, f"path from {block.start} lacks its endpoint or a point or path type")
        if block.arrival is None:
            self.fail(number, f"path from {block.start} has a slack line without an arrival time")
        check = "setup" if block.path_type == "max" else "hold"
        if report.check and check != report.check:
            self.fail(block.line, f"a {check} path in a {report.check} report")

        # A setup capture edge stays under 100 in ns and above it in ps
        if check == "setup" and block.capture:
            if (report.scale == 1.0) != (block.capture > 100.0):
                self.fail(number, f"capture edge {block.capture} does not fit the report's time unit")

        self.paths.append(TimingPath(
            origin=report.origin, level=report.level, mode=self.mode, corner=report.corner, check=check,
            start=block.start, start_port=block.start_type.startswith("input port"),
            end=block.end, end_port=block.end_type.startswith("output port"),
            rows=tuple(block.rows), slack=slack * report.scale))
        self.block = None

    def outside_line(self, number, line):
        report = self.report
        text = line.strip()
        if FLAT_LINE.match(line):
            corner = FLAT_CORNER.match(line)
            if corner and CORNER_NAMES.get(corner.group(1), corner.group(1)) != report.corner:
                self.fail(number, f"corner {corner.group(1)} in a report taken for {report.corner}")
            mode = FLAT_MODE.match(line)
            if mode:
                self.mode = mode.group(1) or mode.group(2)
            return
        section = STAGE_SECTION.match(text)
        if section:
            if CORNER_NAMES.get(section.group(2), section.group(2)) != report.corner:
                self.fail(number, f"{section.group(2)} corner section in a report taken for {report.corner}")
            return
        group = END_GROUP.match(text)
        if group:
            self.end_check = "setup" if group.group(1).startswith("max") else "hold"
            return
        row = END_ROW.match(text)
        if row:
            if not self.end_check:
                self.fail(number, "endpoint row without its path group line")
            self.endpoints.append((report.origin, report.level, self.mode, report.corner, self.end_check,
                                   row.group(1), float(row.group(5)) * report.scale))
            return
        if text.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")) or is_path_row(line):
            self.fail(number, f"path line outside a path: {text[:80]}")

        # Sign-off and path reports hold nothing else, where a log holds the whole session
        if report.strict and text and not TOOL_MESSAGE.match(text) and not is_rule(text):
            self.fail(number, f"not part of a timing report: {text[:80]}")

    def read(self, file):
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            point = POINT.match(line) if line.startswith("Startpoint:") else None
            if point:
                self.open_block(number, point.group(2), point.group(3))
            elif self.block is None:
                self.outside_line(number, line)
            elif not self.block.rows and self.block.arrival is None and self.header_line(number, line):
                continue
            elif line.strip() and not is_rule(line.strip()):
                self.row_line(number, line)
        if self.block is not None:
            self.cut_short()


def read_report(report):
    reader = BlockReader(report)
    with open(report.path, errors="replace") as file:
        reader.read(file)
    if not reader.paths:
        raise ReportError(f"{report.path}: holds no timing paths")
    return reader.paths, reader.endpoints


# ==========================================================================
# Report kinds
# ==========================================================================

def level_of(design, forced, path):
    level = forced or DESIGN_LEVELS.get(design, "")
    if not level:
        raise ReportError(f"{path}: {design} names no known design, so --level is needed")
    return level


def signoff_report(path, forced_level):
    corner = path.parent.name
    mode = path.parent.parent.name
    if len(path.parents) < 4 or path.parents[2].name != "timing" \
            or mode not in SIGNOFF_MODES or corner not in SIGNOFF_CORNERS:
        raise ReportError(f"{path}: not in a sign-off timing/<mode>/<corner> folder")
    run = path.parents[3].name
    level = level_of(run.split(".")[0], forced_level, path)
    return Report(path, "signoff", level, mode, corner, 1000.0, True, check=path.stem)


# Corner and mode come from the report's own lines first, then from its file name
def flat_report(path, forced_level):
    with open(path, errors="replace") as file:
        lines = [line for line in file if FLAT_LINE.match(line)]
    if not lines:
        raise ReportError(f"{path}: not a timing report that this script reads")
    words = set(NAME_WORDS.findall(path.stem))
    corners = {match.group(1) for match in map(FLAT_CORNER.match, lines) if match} \
        or words & set(CORNER_NAMES)
    if len(corners) != 1:
        raise ReportError(f"{path}: names no single corner, in its lines or its file name")
    name = corners.pop()
    modes = words & SIGNOFF_MODES
    mode = modes.pop() if len(modes) == 1 else "func"
    named = bool(modes) or any(FLAT_MODE.match(line) for line in lines)
    return Report(path, "flat", forced_level or "top", mode, CORNER_NAMES.get(name, name), 1.0, False,
                  mode_named=named)


def stage_reports(path, forced_level):
    level = level_of(path.parent.parent.name, forced_level, path)
    stage = path.parent.name
    if path.name in STAGE_PATH_REPORTS:
        return [Report(path, stage, level, "func", "SS", 1.0, True, check=STAGE_PATH_REPORTS[path.name])]

    # The engine's stage log holds no paths, which its stage writes to two reports beside it
    if path.name == "report.log":
        reports = []
        for name in STAGE_PATH_REPORTS:
            if not (path.parent / name).is_file():
                raise ReportError(f"{path}: holds no timing paths, and {name} is missing beside it")
            reports.extend(stage_reports(path.parent / name, forced_level))
        return reports

    with open(path, errors="replace") as file:
        lines = file.readlines()
    if not any(STAGE_FIGURE.match(line) for line in lines):
        raise ReportError(f"{path}: holds no stage figures, so it is not a stage report")
    corner = CORNER_NAMES[path.stem.split("_")[1]]
    return [Report(path, stage, level, "flow", corner, 1.0, False)]


def reports_of_file(path, forced_level):
    if path.name in SIGNOFF_NAMES:
        return [signoff_report(path, forced_level)]
    if path.name in STAGE_LOGS or path.name in STAGE_PATH_REPORTS:
        return stage_reports(path, forced_level)
    if path.suffix in FLAT_SUFFIXES:
        return [flat_report(path, forced_level)]
    raise ReportError(f"{path}: not a timing report that this script reads")


# The floorplan stage times nothing, and a flat log repeats its report.
# Flat path reports may also stand in a folder for each session.
def files_of_folder(folder):
    found = []
    for root, folders, files in os.walk(folder):
        folders.sort()
        here = Path(root)
        for name in sorted(files):
            path = here / name
            if name in SIGNOFF_NAMES and here.parent.parent.name == "timing":
                for other in SIGNOFF_NAMES:
                    if not (here / other).is_file():
                        raise ReportError(f"{here}: has {name} but no {other}")
                found.append(path)
            elif path.suffix in FLAT_SUFFIXES and here.name == "flat":
                if path.suffix == ".rpt" or not path.with_suffix(".rpt").is_file():
                    found.append(path)
            elif path.suffix == ".rpt" and here.parent.name == "flat":
                found.append(path)
            elif name in STAGE_LOGS and here.parent.name in DESIGN_LEVELS and here.name != "floorplan":
                found.append(path)
    return found


def collect_reports(arguments, forced_level):
    reports = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            files = files_of_folder(path)
            if not files:
                raise ReportError(f"{path}: holds no timing reports")
        elif path.is_file():
            files = [path]
        else:
            raise ReportError(f"{path}: no such file or folder")
        for file in files:
            reports.extend(reports_of_file(file, forced_level))
    return reports


# ==========================================================================
# Classes
# ==========================================================================

# Generate scopes stay with the unit below them (g_walker[1].u_walker)
def local_unit(name, depth, own):
    parts = name.split(".")
    if len(parts) == 1:
        return name if name.startswith("u_") else own
    prefix = []
    units = 0
    for part in parts[:-1]:
        prefix.append(part)
        if part.startswith("u_"):
            units += 1
            if units == depth:
                break
    if units == 0:
        return own
    while not prefix[-1].startswith("u_"):
        prefix.pop()
    return ".".join(prefix)


def unit_of(name, is_port, level, depth):
    if is_port:
        return "port"
    if level == "engine":
        return local_unit(name, depth, "(engine)")
    copy = ENGINE_COPY.match(name)
    if copy and copy.group(2) is None:
        return copy.group(1)
    if copy:
        return local_unit(copy.group(2), depth, "(engine)")
    return local_unit(name, depth, "(top)")


def partition_of(name):
    copy = ENGINE_COPY.match(name)
    return copy.group(1) if copy else "top"


def classify(path, depth):
    start_unit = unit_of(path.start, path.start_port, path.level, depth)
    end_unit = unit_of(path.end, path.end_port, path.level, depth)
    macros = sorted({MACRO_CELLS[cell] for _, cell, _ in path.rows if cell in MACRO_CELLS})

    # An engine read alone shows its boundary only as ports
    if path.level == "engine":
        engine = "engine"
        crossing = "across" if path.start_port or path.end_port else "inside"
    else:
        names = [path.start, path.end]
        names += [name.rsplit("/", 1)[0] for name, cell, _ in path.rows if cell not in ("in", "out")]
        partitions = {partition_of(name) for name in names}
        engines = sorted(partitions - {"top"})
        engine = "+".join(engines) if engines else "top"
        crossing = "across" if len(partitions) > 1 else "inside"
    return (path.origin, path.mode, path.corner, path.check, start_unit, end_unit, engine, crossing,
            "+".join(macros) if macros else "-")


def worst_of_groups(paths, count):
    groups = collections.defaultdict(list)
    for path in paths:
        groups[(path.origin, path.level, path.mode, path.corner, path.check)].append(path)
    kept = []
    for members in groups.values():
        members.sort(key=lambda path: path.slack)
        kept.extend(members[:count] if count else members)
    return kept


# ==========================================================================
# Table
# ==========================================================================

COLUMNS = ("report", "mode", "corner", "check", "start", "end", "engine", "crossing", "macro", "paths",
           "worst_ps")
CORNER_ORDER = {"SS": 0, "TT": 1, "FF": 2}
CHECK_ORDER = {"setup": 0, "hold": 1}


def class_rows(paths, depth):
    classes = {}
    for path in paths:
        key = classify(path, depth)
        count, worst = classes.get(key, (0, path.slack))
        classes[key] = (count + 1, min(worst, path.slack))
    rows = [key + (count, f"{worst:.1f}") for key, (count, worst) in classes.items()]
    rows.sort(key=lambda row: (row[:2], CORNER_ORDER.get(row[2], 9), CHECK_ORDER[row[3]], float(row[10])))
    return rows


def text_table(rows):
    cells = [COLUMNS] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(COLUMNS))]
    lines = []
    for line in cells:
        fields = [value.rjust(width) if index >= 9 else value.ljust(width)
                  for index, (value, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(fields).rstrip())
    return lines


def write_csv(rows, file):
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Sort the worst paths of sign-off, flat and stage timing reports into classes.")
    parser.add_argument("reports", nargs="+", help="report files, or folders to search for them")
    parser.add_argument("--level", choices=("engine", "top"),
                        help="level that the names in the reports belong to, in place of the folder names")
    parser.add_argument("--worst", type=int, default=0, metavar="N",
                        help="keep the N worst paths of each report kind, level, mode, corner and check")
    parser.add_argument("--depth", type=int, default=1, metavar="N",
                        help="unit instances in a unit name (2 gives g_walker[1].u_walker.u_compare)")
    parser.add_argument("--csv", metavar="FILE", help="write the classes as CSV as well, or alone with '-'")
    options = parser.parse_args()
    if options.worst < 0 or options.depth < 1:
        parser.error("--worst must be 0 or more, and --depth 1 or more")
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    try:
        reports = collect_reports(options.reports, options.level)
        paths = []
        endpoints = []
        for report in reports:
            found, ends = read_report(report)
            paths.extend(found)
            endpoints.extend(ends)
    except (ReportError, OSError) as error:
        print(f"timing_triage: {error}", file=sys.stderr)
        return 1

    # Report sections overlap, so the same path can come more than once
    unique = {}
    for path in paths:
        unique.setdefault(path.key(), path)
    endpoints = set(endpoints)
    kept = worst_of_groups(list(unique.values()), options.worst)
    rows = class_rows(kept, options.depth)
    if options.csv == "-":
        write_csv(rows, sys.stdout)
        return 0

    kinds = collections.Counter("signoff" if report.origin == "signoff" else "flat" if report.origin == "flat"
                                else "stage" for report in reports)
    kind_text = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"reports {len(reports)} ({kind_text}), paths {len(unique)} after {len(paths) - len(unique)} repeats, "
          f"classified {len(kept)}")
    if endpoints:
        worst = {}
        for *_, check, _, slack in endpoints:
            worst[check] = min(worst.get(check, slack), slack)
        figures = ", ".join(f"{check} {worst[check]:.1f} ps" for check in sorted(worst, key=CHECK_ORDER.get))
        print(f"endpoint rows {len(endpoints)} not classified (no startpoint), worst {figures}")
    for report in reports:
        if not report.mode_named:
            print(f"note: {report.path} names no mode, taken as {report.mode}")
    for line in text_table(rows):
        print(line)
    if options.csv:
        with open(options.csv, "w", newline="") as file:
            write_csv(rows, file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
