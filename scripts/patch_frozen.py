#!/usr/bin/env python3
# ==========================================================================
# patch_frozen.py : frozen table of an ECO from its stage report
# ==========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.report).read()
    if not re.search(r"^patch1: after ", text, re.M):
        sys.exit(f"patch frozen: {args.report} is not the report of a finished ECO stage")
    removed = re.findall(r"^patch1:   removed (\S+)$", text, re.M)
    summary = re.search(r"^patch1: cells added (\d+), removed (\d+), moved or resized (\d+)$", text, re.M)
    if summary is None or int(summary.group(2)) != len(removed):
        sys.exit("patch frozen: the report's count of removed cells does not match its list")

    lines = [
        "# " + "=" * 74,
        f"# {args.name} : frozen table of ECO 1, written by scripts/patch_frozen.py",
        "# " + "=" * 74,
        "",
        "# Generated from the ECO stage's report by make patch1-frozen. Every",
        "# start cell keeps its place but the dead gates that the stage swept.",
        "[frozen]",
        f'start  = "{args.start}"',
        'keep   = ["ports", "pins", "pin_order", "outline", "placement"]',
        "except = [",
    ]
    lines += [f'  "{name}",' for name in removed]
    lines += [
        "]",
        'reason = "each listed cell is a gate or buffer that drove only the old data cones of the'
        ' changed registers, and was swept as dead once they took their new cones"',
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
