#!/usr/bin/env python3
# ==========================================================================
# patch_design.py : design file of a patched source copy
# ==========================================================================

import argparse
import json
import os
import sys


def moved(path, sources):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(sources, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL and bench files come from the copy, data and documents stay
    design["files"] = [moved(path, args.sources) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.sources) for path in bench["files"]]
    for run in args.run:
        if run in bench["plusargs"]:
            sys.exit(f"patch design: run {run} is already listed")
        bench["plusargs"].append(run)

    missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        sys.exit("patch design: missing " + " ".join(missing))

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
