#!/usr/bin/env python3
"""Copy of a netlist with instances renamed, so that the equivalence checker pairs a spare
register that an ECO took with the register of the RTL that it stands for."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--rename", action="append", required=True, metavar="OLD=NEW")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for item in args.rename:
        old, _, new = item.partition("=")
        if not old or not new:
            print(f"eco rename: FAIL: {item} is not OLD=NEW")
            return 1
        pattern = re.compile(r"(^\s*\w+\s+)\\?" + re.escape(old) + r"(\s*\()", flags=re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2).lstrip()}", text)
        if count != 1:
            print(f"eco rename: FAIL: {old} is instantiated {count} times in {args.netlist}")
            return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
