#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level's final netlist.

Cells are counted by the threshold flavour at the end of their name (R, L or
SL). Tap, filler and decap cells carry no logic and are left out of the
total, which can only raise the share. Macros and placed partitions are
counted apart and do not enter it. Each level fails above the limit.

Seen to fail on a bad input: a copy of the partition netlist with every RVT
logic cell renamed to its SLVT twin gives a share of 87% and a non-zero exit.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
CELL = re.compile(r"_ASAP7_75t_([A-Za-z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def fail(message):
    print(f"slvt: FAIL: {message}")
    sys.exit(1)


def count(netlist, top):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{netlist} has no module {top}")
    flavours = Counter()
    physical = 0
    other = Counter()
    for master, _ in INSTANCE.findall(match.group(0)):
        if master in KEYWORDS:
            continue
        found = CELL.search(master)
        if not found:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        elif found.group(1) in FLAVOURS:
            flavours[found.group(1)] += 1
        else:
            fail(f"{netlist}: {master} has an unknown threshold flavour")
    return flavours, physical, other


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DESIGN", "NETLIST"),
                        help="a level's design description (JSON) and its final netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="most SLVT cells, percent")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    lines = [f"{'level':12s} {'RVT':>7s} {'LVT':>7s} {'SLVT':>7s} {'total':>7s} {'SLVT %':>7s}  left out"]
    failures = []
    for design_file, netlist_file in args.level:
        top = json.loads(Path(design_file).read_text())["top"]
        netlist = Path(netlist_file)
        if not netlist.is_file():
            fail(f"{netlist} not found")
        flavours, physical, other = count(netlist, top)
        total = sum(flavours.values())
        if total == 0:
            fail(f"{netlist}: no standard cell of a known flavour in {top}")
        share = 100.0 * flavours["SL"] / total
        left_out = [f"{physical} tap, filler and decap"] + [f"{number} {name}" for name, number in sorted(other.items())]
        lines.append(f"{top:12s} {flavours['R']:7d} {flavours['L']:7d} {flavours['SL']:7d} {total:7d} "
                     f"{share:7.2f}  {', '.join(left_out)}")
        if share > args.limit:
            failures.append(f"{top}: {share:.2f}% SLVT cells, above the limit of {args.limit:g}%")

    report = "\n".join(lines + failures) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(report)
    print(report, end="")
    if failures:
        fail("; ".join(failures))
    print(f"slvt: PASS, limit {args.limit:g}% at each level")


if __name__ == "__main__":
    main()
