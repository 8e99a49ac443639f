#!/usr/bin/env python3
"""Chip-feed and frame-strobe latency of the RTL top, for every partition instance.

The partition's input registers are the ones that take chip_valid, chip_i,
chip_q, frame_start and frame_number straight from its ports. A latency counts
the edge at which the top's port register takes the input as cycle 1, and
ends in the cycle in which the partition's input register holds it.

Seen to fail on a bad input: a design description whose band column copy
adds one register on the chip valid of the upper partitions gives latency 5
for channels 0 to 3 and a non-zero exit.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

INPUTS = {"chip_valid": "FEED_VALID", "chip_i": "FEED_I", "chip_q": "FEED_Q",
          "frame_start": "FEED_START", "frame_number": "FEED_NUMBER"}


def fail(message):
    print(f"feed latency: FAIL: {message}")
    sys.exit(1)


def input_registers(files, block):
    texts = [path.read_text() for path in files]
    matches = [text for text in texts if re.search(rf"^\s*module\s+{block}\b", text, re.M)]
    if len(matches) != 1:
        fail(f"{len(matches)} files define {block}")
    text = re.sub(r"//[^\n]*", "", matches[0])
    registers = {}
    for port in INPUTS:
        found = re.findall(rf"^\s*(\w+)\s*<=\s*{port}\s*;", text, re.M)
        if len(found) != 1:
            fail(f"{len(found)} registers take {port} straight from the port in {block}")
        registers[port] = found[0]
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, type=Path, help="the top's design description (JSON)")
    parser.add_argument("--block", required=True, help="module of the partition")
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros and the clock gate")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a testbench")
    parser.add_argument("--limit", type=int, default=4, help="most cycles from the top's port")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    if not shlex.split(args.simulator):
        fail("no simulator command")

    design = json.loads(args.design.read_text())
    sources = [Path(name) for name in design["files"]] + [Path(name) for name in args.models] + [args.bench]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"not found: {' '.join(missing)}")
    registers = input_registers([Path(name) for name in design["files"]], args.block)
    print("feed latency: input registers " + ", ".join(f"{port} -> {name}" for port, name in registers.items()))

    args.out.mkdir(parents=True, exist_ok=True)
    file_list = args.out / "files.f"
    file_list.write_text("".join(f"+incdir+{name}\n" for name in design.get("inc", []))
                         + "".join(f"+define+{INPUTS[port]}={name}\n" for port, name in registers.items())
                         + "".join(f"{path}\n" for path in sources))
    command = shlex.split(args.simulator) + ["-f", str(file_list)]
    log = args.out / "feed_latency.log"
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

    # one figure for every instance, chips by channel and each strobe
    chips = {}
    strobes = defaultdict(dict)
    for line in output.splitlines():
        match = re.match(r"chip channel (\d+) instance (\d+) latency (\d+)$", line.strip())
        if match:
            chips[int(match.group(2))] = int(match.group(3))
        match = re.match(r"frame strobe (\d+) instance (\d+) latency (\d+)$", line.strip())
        if match:
            strobes[int(match.group(1))][int(match.group(2))] = int(match.group(3))
        if "feed latency:" in line or "chip for channel" in line or "strobe " in line and "never" in line:
            print(line.strip())

    failures = []
    expected = set(range(args.instances))
    rows = [("chip_valid", chips)] + [(f"frame_strobe {strobe}", figures) for strobe, figures in sorted(strobes.items())]
    if set(chips) != expected:
        failures.append(f"chip latency reported for instances {sorted(chips)}")
    if len(strobes) < 1 or any(set(figures) != expected for figures in strobes.values()):
        failures.append("frame strobe latency missing for some instance")
    summary = [f"{'input':15s}" + "".join(f"{'u_chan' + str(index):>9s}" for index in sorted(expected))]
    for name, figures in rows:
        summary.append(f"{name:15s}" + "".join(f"{figures.get(index, 0):9d}" for index in sorted(expected)))
        values = set(figures.values())
        if len(values) > 1:
            failures.append(f"{name}: latency differs between instances ({sorted(values)})")
        if any(value < 1 or value > args.limit for value in values):
            failures.append(f"{name}: latency {max(values)} beyond the limit of {args.limit}")
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode}")
    if "feed latency: measured" not in output:
        failures.append("the testbench did not finish its measurement")
    (args.out / "summary.txt").write_text("\n".join(summary + failures) + "\n")
    print("\n".join(summary))
    if failures:
        fail("; ".join(failures))
    print(f"feed latency: PASS, {chips[0]} cycles for chips and {rows[1][1][0]} for the frame strobe "
          f"at all {args.instances} instances, limit {args.limit}")


if __name__ == "__main__":
    main()
