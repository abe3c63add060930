#!/usr/bin/env python3
# ==========================================================================
# release_pins.py : south pins and engine abstract against release 1.0
# ==========================================================================

import argparse
import hashlib
import os
import pathlib
import re
import sys
import tempfile

SECTIONS = ("south", "def", "lef")
SHOWN = 12


class InputError(Exception):
    pass


def read_text(path):
    file = pathlib.Path(path)
    if not file.is_file():
        raise InputError(f"{path} is missing")
    return file.read_text()


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


# --------------------------------------------------------------------------
# Hand-off pin list
# --------------------------------------------------------------------------

def south_lines(path):
    text = read_text(path)
    header = re.search(r"^# south edge, west to east: (\d+) pins, x in um$", text, re.M)
    if header is None:
        raise InputError(f"{path} has no pin list header")
    lines = {}
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or not re.fullmatch(r"-?\d+\.\d{3}", words[0]):
            raise InputError(f"{path}: unread line '{line}'")
        lines[words[1]] = f"{words[1]} x {words[0]}"
    if len(lines) != int(header.group(1)):
        raise InputError(f"{path} lists {len(lines)} pins, its header {header.group(1)}")
    return lines


# --------------------------------------------------------------------------
# DEF pins
# --------------------------------------------------------------------------

def def_lines(path):
    text = read_text(path)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if die is None or section is None:
        raise InputError(f"{path} has no DIEAREA or PINS section")
    lines = {"(die)": "(die) " + " ".join(die.group(1).split()),
             "(section)": f"(section) sha256 {digest(section.group(0))}"}
    entries = [entry for entry in section.group(2).split(";\n") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise InputError(f"{path} holds {len(entries)} pins, its PINS line {section.group(1)}")
    for entry in entries:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{path}: unread pin entry '{' '.join(words[:6])}'")
        name = words[1]
        flat = " ".join(words[2:])
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", flat)
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        if "USE POWER" in flat or "USE GROUND" in flat:
            lines[name] = f"{name} supply, {len(shapes)} shapes, sha256 {digest(flat)}"
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", flat)
        kind = re.search(r"\+ DIRECTION (\w+)", flat)
        if place is None or kind is None:
            raise InputError(f"{path}: pin {name} is not placed or has no direction")
        boxes = " ".join(f"{layer} {x1} {y1} {x2} {y2}" for layer, x1, y1, x2, y2 in shapes)
        lines[name] = f"{name} {kind.group(1)} {place.group(1)} {place.group(2)} {place.group(3)} {place.group(4)} {boxes}"
    return lines


def shift_def(path, pin, step, out):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"(-\s+" + re.escape(pin) + r"\s[^;]*?(?:PLACED|FIXED)\s+\(\s*)(-?\d+)"
    text, count = re.subn(pattern, lambda match: match.group(1) + str(int(match.group(2)) + round(step * units)),
                          text, count=1)
    if count != 1:
        raise InputError(f"{path} has no placed pin {pin}")
    pathlib.Path(out).write_text(text)


# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------

def lef_lines(path):
    text = read_text(path)
    words = []
    for line in text.splitlines():
        words += line.split("#", 1)[0].split()
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise InputError(f"{path} holds {len(macros)} macros, not one")
    name = words[macros[0] + 1]
    end = next((index for index in range(macros[0], len(words) - 1)
                if words[index] == "END" and words[index + 1] == name), None)
    if end is None:
        raise InputError(f"{path}: macro {name} has no end")
    body = " ".join(words[macros[0] + 2:end])

    lines = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(r"(?:^| )" + key + r" ([^;]*);", body.split(" PIN ")[0])
        if found:
            lines[f"({key.lower()})"] = f"({key.lower()}) {found.group(1).strip()}"
    if "(size)" not in lines:
        raise InputError(f"{path}: macro {name} has no size")

    pins = re.findall(r"(?:^| )PIN (\S+) (.*?) END \1(?= |$)", body)
    if not pins:
        raise InputError(f"{path}: macro {name} has no pins")
    for pin, content in pins:
        lines[pin] = f"{pin} " + " ".join(content.replace(";", " ").split())
    obstruction = re.search(r" OBS (.*?) END(?= |$)", body)
    if obstruction:
        lines["(obstructions)"] = "(obstructions) " + " ".join(obstruction.group(1).replace(";", " ").split())
    return lines


# --------------------------------------------------------------------------
# Reference and comparison
# --------------------------------------------------------------------------

READERS = {"south": south_lines, "def": def_lines, "lef": lef_lines}


def write_reference(out, sources, generator):
    parts = [
        "# " + "=" * 74,
        f"# {pathlib.Path(out).name} : release 1.0's south pins, top pins and engine abstract",
        "# " + "=" * 74,
        f"# Generated by scripts/release_pins.py --write ({generator})",
        "# from the following files, shown with the first 16 digits of their",
        "# SHA-256. Each line below holds one pin, or in brackets an entry of the",
        "# whole section.",
    ]
    parts += [f"#   {section:5} {digest(read_text(path))[:16]}  {os.path.relpath(path)}"
              for section, path in sources.items()]
    for section, path in sources.items():
        parts.append(f"[{section}]")
        parts += READERS[section](path).values()
    pathlib.Path(out).write_text("\n".join(parts) + "\n")


def read_reference(path):
    sections = {}
    current = None
    for line in read_text(path).splitlines():
        if not line or line.startswith("#"):
            continue
        if re.fullmatch(r"\[\w+\]", line):
            current = line[1:-1]
            sections[current] = {}
        elif current is None:
            raise InputError(f"{path}: line before the first section")
        else:
            sections[current][line.split()[0]] = line
    for section in SECTIONS:
        if not sections.get(section):
            raise InputError(f"{path} has no {section} section")
    return sections


def compare(title, reference, found):
    # Pins first, then the whole-section entries, whose names are in brackets
    order = lambda names: sorted(names, key=lambda name: (name.startswith("("), name))
    faults = []
    for name in order(set(reference) - set(found)):
        faults.append(f"{title}: {name} is missing")
    for name in order(set(found) - set(reference)):
        faults.append(f"{title}: {name} is not in release 1.0")
    for name in order(set(reference) & set(found)):
        if reference[name] != found[name]:
            was = reference[name].split(" ", 1)[1]
            now = found[name].split(" ", 1)[1]
            if len(was) > 90 or len(now) > 90:
                faults.append(f"{title}: {name} differs")
            else:
                faults.append(f"{title}: {name} is '{now}', release 1.0 '{was}'")
    return faults


def check(reference_path, sources, verbose=True):
    reference = read_reference(reference_path)
    faults = []
    for section, path in sources.items():
        found = READERS[section](path)
        section_faults = compare(section, reference[section], found)
        state = f"{len(section_faults)} differences" if section_faults else "equal"
        if verbose:
            print(f"release_pins: {section:5} {len(found):4d} entries, {state} ({path})")
        faults += section_faults
    return faults


# --------------------------------------------------------------------------
# Self-test on small inputs
# --------------------------------------------------------------------------

SAMPLE_SOUTH = """# south edge, west to east: 2 pins, x in um
   172.812  s_axis_tdata[0]
   173.388  s_axis_tdata[1]
"""

SAMPLE_DEF = """UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 705024 460890 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 5000 460870 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 172812 0 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 173388 0 ) N ;
END PINS
"""

SAMPLE_LEF = """# generated-by: a layout tool
VERSION 5.8 ;
MACRO mf_engine
  FOREIGN mf_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 291.438 BY 210.33 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  291.354 126.24 291.438 126.264 ;
    END
  END in_valid
  OBS
    LAYER M1 ;
     RECT  0 0 291.438 210.33 ;
  END
END mf_engine
END LIBRARY
"""


def selftest():
    with tempfile.TemporaryDirectory() as folder:
        base = pathlib.Path(folder)
        sources = {"south": base / "south_pins.txt", "def": base / "top.def", "lef": base / "engine.lef"}
        for section, text in zip(SECTIONS, (SAMPLE_SOUTH, SAMPLE_DEF, SAMPLE_LEF)):
            sources[section].write_text(text)
        reference = base / "reference.txt"
        write_reference(reference, sources, "self-test")
        if check(reference, sources, verbose=False):
            sys.exit("release_pins: self-test: equal inputs gave differences")

        # Each bad input must give a fault or an input error
        bad = {
            "south pin one track east": ("south", SAMPLE_SOUTH.replace("172.812", "172.860")),
            "DEF pin one track east": ("def", SAMPLE_DEF.replace("( 172812 0 )", "( 172860 0 )")),
            "DEF supply shape moved": ("def", SAMPLE_DEF.replace("-800 -20", "-800 -22")),
            "LEF pin moved": ("lef", SAMPLE_LEF.replace("126.24 291.438", "126.288 291.438")),
            "LEF wider": ("lef", SAMPLE_LEF.replace("SIZE 291.438", "SIZE 291.978")),
            "LEF obstruction changed": ("lef", SAMPLE_LEF.replace("LAYER M1", "LAYER M2")),
            "pin list without header": ("south", SAMPLE_SOUTH.split("\n", 1)[1]),
            "DEF pin count off": ("def", SAMPLE_DEF.replace("PINS 3", "PINS 4")),
            "missing file": ("lef", None),
        }
        for label, (section, text) in bad.items():
            case = dict(sources)
            case[section] = base / f"bad_{section}"
            if text is not None:
                case[section].write_text(text)
            else:
                case[section].unlink(missing_ok=True)
            try:
                faults = check(reference, case, verbose=False)
            except InputError as error:
                faults = [str(error)]
            if not faults:
                sys.exit(f"release_pins: self-test: '{label}' passed")
            print(f"release_pins: self-test: '{label}' fails: {faults[0]}")
    print("release_pins: self-test passed")


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="south pins and engine abstract against release 1.0")
    parser.add_argument("--reference", help="committed reference to check against")
    parser.add_argument("--write", metavar="FILE", help="write a reference from these inputs")
    parser.add_argument("--generator", default="", help="command that wrote the reference")
    parser.add_argument("--south", help="hand-off south_pins.txt")
    parser.add_argument("--def", dest="def_file", help="top DEF")
    parser.add_argument("--lef", help="engine abstract")
    parser.add_argument("--shift", nargs=2, metavar=("PIN", "UM"), help="move a DEF pin east, with --out")
    parser.add_argument("--out", help="file for the copy that --shift writes")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        selftest()
        return 0
    try:
        if args.shift:
            if not (args.def_file and args.out):
                parser.error("--shift needs --def and --out")
            shift_def(args.def_file, args.shift[0], float(args.shift[1]), args.out)
            return 0
        sources = {"south": args.south, "def": args.def_file, "lef": args.lef}
        if None in sources.values():
            parser.error("--south, --def and --lef are all needed")
        if args.write:
            write_reference(args.write, sources, args.generator)
            return 0
        if not args.reference:
            parser.error("name --reference, --write, --shift or --selftest")
        faults = check(args.reference, sources)
    except InputError as error:
        print(f"release_pins: {error}")
        print("release_pins: FAIL, an input could not be read")
        return 1
    for fault in faults[:SHOWN]:
        print(f"release_pins: {fault}")
    if len(faults) > SHOWN:
        print(f"release_pins: and {len(faults) - SHOWN} more")
    if faults:
        print(f"release_pins: FAIL, {len(faults)} differences from release 1.0")
        return 1
    print("release_pins: PASS, south pins, top pins and engine abstract are release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
