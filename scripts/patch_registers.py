#!/usr/bin/env python3
# ==========================================================================
# patch_registers.py : changed and new registers of a functional patch
# ==========================================================================

import argparse
import json
import re
import sys


def registers(path):
    text = open(path).read()
    names = re.findall(r"^\s*(?:DFF|SDF)\w+\s+\\?(\S+)\s*\(", text, re.M)
    return set(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    diagnosis = report.get("diagnosis")
    if not diagnosis:
        sys.exit("changed registers: the report has no diagnosis")
    failing = diagnosis.get("failing", [])
    if diagnosis.get("undecided", 0) or diagnosis.get("open"):
        sys.exit("changed registers: the comparison left points undecided")
    if diagnosis.get("failing_found") != len(failing):
        sys.exit(f"changed registers: {diagnosis.get('failing_found')} points differ, "
                 f"{len(failing)} are listed")

    released = registers(args.released)
    patched = registers(args.patched)
    faults = []

    # A differing point must be a register's data input in both netlists
    changed = set()
    for point in failing:
        golden, candidate = point.get("golden", ""), point.get("candidate", "")
        name = candidate[:-len(":data")] if candidate.endswith(":data") else ""
        if golden != candidate or name not in released or name not in patched:
            faults.append(f"point {golden} / {candidate} is not the data of one register")
            continue
        changed.add(name)

    # Registers that only one side has: new ones are built, lost ones fail
    new = set()
    for entry in diagnosis.get("unmatched", []):
        name = entry.get("register", "")
        if entry.get("design") == "candidate" and name in patched and name not in released:
            new.add(name)
        else:
            faults.append(f"register {name} of the {entry.get('design')} has no partner")
    if patched - released != new:
        faults.append("registers only in the patched netlist: "
                      + " ".join(sorted((patched - released) ^ new)))
    if released - patched:
        faults.append("registers that the patch removes: " + " ".join(sorted(released - patched)))

    if faults:
        for fault in faults:
            print(f"changed registers: {fault}")
        sys.exit(1)
    if not changed and not new:
        sys.exit("changed registers: the patch changes no register")

    with open(args.output, "w") as handle:
        for name in sorted(changed):
            handle.write(f"changed {name}\n")
        for name in sorted(new):
            handle.write(f"new {name}\n")
    print(f"changed registers: {len(changed)} changed, {len(new)} new")


if __name__ == "__main__":
    main()
