#!/usr/bin/env python3
"""Compare points that differ, from the equivalence checker's report: one 'NAME:KIND' a line."""

import json
import sys


def main():
    report_path, exit_path = sys.argv[1:3]
    with open(exit_path) as handle:
        code = int(handle.read().strip())
    if code not in (0, 1):
        sys.exit(f"equiv_points: the checker gave no verdict (exit {code})")
    with open(report_path) as handle:
        report = json.load(handle)
    comparison = report["comparison"]
    if code == 0:
        if report["verdict"] != "EQUIVALENT":
            sys.exit(f"equiv_points: exit 0 with verdict {report['verdict']}")
        return
    if report["verdict"] != "NOT-EQUIVALENT" or not comparison["differences"]:
        sys.exit(f"equiv_points: exit 1 with verdict {report['verdict']} and no difference listed")
    if comparison["differences_truncated"]:
        sys.exit("equiv_points: the list of differences was cut short")
    for difference in comparison["differences"]:
        if difference["golden"] != difference["candidate"]:
            sys.exit(f"equiv_points: unpaired difference {difference['golden']} / {difference['candidate']}")
        print(difference["candidate"])


if __name__ == "__main__":
    main()
