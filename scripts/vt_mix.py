#!/usr/bin/env python3
# ==========================================================================
# vt_mix.py : threshold-voltage mix of an ASAP7 netlist or DEF
# ==========================================================================

import argparse
import gzip
import io
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

CELL_NAME = re.compile(r"^[A-Za-z0-9]\w*_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0",
    "supply1", "assign", "parameter", "localparam", "defparam", "specify",
    "always", "initial", "genvar", "generate", "endgenerate", "function", "task",
}


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# ==========================================================================
# Cell counts
# ==========================================================================

def def_masters(text):
    # COMPONENTS entries read "- instance master ..."
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        return Counter()
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def verilog_masters(text, top=None):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
        children = Counter()
        for statement in match.group(2).split(";"):
            head = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(",
                            statement, re.S)
            if head and head.group(1) not in KEYWORDS:
                children[head.group(1)] += 1
        modules[match.group(1)] = children

    # Expand the hierarchy from the top, so that a module placed twice is
    # counted twice
    if top is None:
        placed = {child for children in modules.values() for child in children}
        tops = [name for name in modules if name not in placed]
        if len(tops) != 1:
            raise ValueError("cannot tell the top module from %s, give --top" % (tops or "none"))
        top = tops[0]
    if top not in modules:
        raise ValueError("no module %s in the netlist" % top)

    memo = {}

    def expand(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise ValueError("recursive hierarchy at %s" % name)
        counts = Counter()
        for child, number in modules[name].items():
            if child in modules:
                for master, inner in expand(child, trail | {name}).items():
                    counts[master] += inner * number
            else:
                counts[child] += number
        memo[name] = counts
        return counts

    return expand(top, frozenset())


def vt_counts(masters):
    counts = Counter()
    other = Counter()
    for master, number in masters.items():
        match = CELL_NAME.match(master)
        if match is None:
            other["macros and other"] += number
        elif PHYSICAL_ONLY.match(master):
            other["physical only"] += number
        else:
            counts[VT_NAMES[match.group(1)]] += number
    return counts, other


# ==========================================================================
# Report
# ==========================================================================

def check(path, limit, top=None, out=sys.stdout):
    text = read_text(path)
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        masters = def_masters(text)
    else:
        masters = verilog_masters(text, top)
    counts, other = vt_counts(masters)
    total = sum(counts.values())
    print("vt_mix: %s" % path, file=out)
    if total == 0:
        print("vt_mix: no ASAP7 logic cells found", file=out)
        print("CHECK FAIL no cells", file=out)
        return False

    print("%-18s %8s %8s" % ("threshold", "cells", "share"), file=out)
    for name in ("SLVT", "LVT", "RVT"):
        print("%-18s %8d %7.1f%%" % (name, counts[name], 100.0 * counts[name] / total), file=out)
    print("%-18s %8d" % ("logic cells", total), file=out)
    for name, number in sorted(other.items()):
        print("%-18s %8d   not counted" % (name, number), file=out)

    share = 100.0 * counts["SLVT"] / total
    print("FIGURE slvt_percent %.1f" % share, file=out)
    if share > limit:
        print("CHECK FAIL SLVT share %.1f%% above the limit of %.1f%%" % (share, limit), file=out)
        return False
    print("CHECK PASS", file=out)
    return True


# ==========================================================================
# Self-test
# ==========================================================================

SELFTEST_NETLIST = """
module leaf (input a, output y);
  INVx1_ASAP7_75t_SL u_fast (.A(a), .Y(y));
endmodule
module top (input a, output y, output z);
  wire b, c;
  leaf u_one (.a(a), .y(b));
  leaf u_two (.a(b), .y(c));
  BUFx2_ASAP7_75t_R u_buf (.A(c), .Y(y));
  NAND2xp33_ASAP7_75t_L \\u_nand[0] (.A(a), .B(c), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x128 u_ram (.clk(a));
endmodule
"""

SELFTEST_DEF = """VERSION 5.8 ;
DESIGN top ;
COMPONENTS 5 ;
- u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_b INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_c INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_e FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""


def selftest():
    # The netlist has 2 SLVT cells of 4 (50%), the DEF 1 of 4 (25%)
    cases = [
        ("netlist.v", SELFTEST_NETLIST, 35.0, False),
        ("netlist.v", SELFTEST_NETLIST, 50.0, True),
        ("placed.def", SELFTEST_DEF, 35.0, True),
        ("placed.def", SELFTEST_DEF, 20.0, False),
        ("empty.v", "module top; endmodule\n", 35.0, False),
    ]
    good = True
    with tempfile.TemporaryDirectory() as folder:
        for name, text, limit, expected in cases:
            path = Path(folder) / name
            path.write_text(text)
            result = check(path, limit, out=io.StringIO())
            verdict = "as expected" if result == expected else "wrong"
            print("selftest: %-10s limit %2.0f%%: %s, %s"
                  % (name, limit, "passes" if result else "fails", verdict))
            good = good and result == expected
    print("CHECK PASS" if good else "CHECK FAIL selftest")
    return good


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of an ASAP7 netlist or DEF")
    parser.add_argument("inputs", nargs="*", type=Path, help="netlist (.v) or DEF, optionally gzipped")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--selftest", action="store_true", help="check the script on built-in inputs")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    if not args.inputs:
        parser.error("no input given")
    good = True
    for path in args.inputs:
        if not path.is_file():
            print("vt_mix: %s not found" % path)
            print("CHECK FAIL missing input")
            good = False
            continue
        try:
            good = check(path, args.limit, args.top) and good
        except ValueError as error:
            print("vt_mix: %s: %s" % (path, error))
            print("CHECK FAIL unreadable input")
            good = False
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
