#!/usr/bin/env python3
"""Design description of a speed grade: a copy of another with one clock's period and target, and
the flow's constraint files, changed."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the grade's constraints, same file names")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design.get("clocks") or [] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    flow = design.get("flow") or {}
    flow["sdc"] = [os.path.join(args.sdc_dir, os.path.basename(path)) for path in flow.get("sdc") or []]
    for path in flow["sdc"]:
        if not os.path.exists(path):
            raise SystemExit(f"grade_design: no constraint file {path}")
    design["flow"] = flow
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
