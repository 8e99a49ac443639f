#!/usr/bin/env python3
"""Four-state simulation of the RTL top in which no control output may be unknown after reset.

Seen to fail on a bad input: a design description whose arbiter copy leaves
mac_valid out of its reset gives "unknown: mac_valid" from the first cycle
checked during the reset, and a non-zero exit.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, type=Path, help="the top's design description (JSON)")
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros and the clock gate")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a testbench")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()
    if not shlex.split(args.simulator):
        fail("no simulator command")

    design = json.loads(args.design.read_text())
    sources = [Path(name) for name in design["files"]] + [Path(name) for name in args.models] + [args.bench]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"not found: {' '.join(missing)}")
    args.out.mkdir(parents=True, exist_ok=True)
    file_list = args.out / "files.f"
    file_list.write_text("".join(f"+incdir+{name}\n" for name in design.get("inc", []))
                         + "".join(f"{path}\n" for path in sources))

    command = shlex.split(args.simulator) + ["-f", str(file_list)]
    log = args.out / "xcheck.log"
    print(f"xcheck: {design['top']}, log {log}")
    try:
        with log.open("w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    output = log.read_text()

    for line in output.splitlines():
        if "xcheck:" in line or line.startswith(("unknown:", "read ")):
            print(line)
    figures = re.search(r"xcheck: (\d+) core and (\d+) fabric cycles checked, (\d+) register reads, "
                        r"(\d+) beats in (\d+) packets", output)
    if not figures:
        fail("the testbench gave no summary line")
    core, fabric = int(figures.group(1)), int(figures.group(2))
    if core < 4000 or fabric < 1000:
        fail(f"only {core} core and {fabric} fabric cycles were checked")
    if "xcheck: no unknown control output" not in output or result.returncode != 0:
        fail(f"unknown values or errors, simulator exit {result.returncode}; see {log}")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
