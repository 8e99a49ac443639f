#!/usr/bin/env python3
"""Every run of the top's testbench at several core clock periods and fabric clock phases.

The testbench takes the core clock's period from +period_ns and the fabric
clock's start from +hclk_offset_ns. Each run of the design description's bench
is made once for every pair, and passes when the simulator exits with 0, the
log's last printed line is BENCH PASS and no line says BENCH FAIL. Anything
else, a missing file or a time-out included, is a failure.

Seen to fail on a bad input: the testbench of release 1.2 with the release 1.1
patch, whose registers run writes 12 clk cycles after rst_n rises and aligns its
STATUS trials on 2.5 clk cycles of hclk, fails the registers run at 0.833 ns
(make bench-periods-1-2).
"""

import argparse
import json
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def fail(message):
    print(f"bench periods: FAIL: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(returncode, output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if returncode != 0:
        return f"exit {returncode}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, type=Path, help="the top's design description (JSON)")
    parser.add_argument("--models", nargs="*", default=[], help="cell models that the RTL instantiates")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a testbench")
    parser.add_argument("--periods", nargs="+", required=True, help="core clock periods in ns")
    parser.add_argument("--offsets", nargs="+", required=True, help="fabric clock start times in ns")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if not shlex.split(args.simulator):
        fail("no simulator command")

    design = json.loads(args.design.read_text())
    bench = design.get("bench") or {}
    runs = bench.get("plusargs") or []
    if not runs:
        fail(f"{args.design} lists no bench runs")
    sources = ([Path(name) for name in args.models] + [Path(name) for name in design["files"]]
               + [Path(name) for name in bench["files"]])
    missing = [str(path) for path in sources if not path.is_file()]
    missing += [name for name in design.get("inc", []) + bench.get("inc", []) if not Path(name).is_dir()]
    if missing:
        fail(f"not found: {' '.join(missing)}")
    for value in args.periods + args.offsets:
        try:
            float(value)
        except ValueError:
            fail(f"not a time in ns: {value}")

    args.out.mkdir(parents=True, exist_ok=True)
    file_list = args.out / "files.f"
    includes = list(dict.fromkeys(design.get("inc", []) + bench.get("inc", [])))
    file_list.write_text("".join(f"+incdir+{name}\n" for name in includes)
                         + "".join(f"{path}\n" for path in sources))

    jobs = [(period, offset, plusargs) for period in args.periods for offset in args.offsets for plusargs in runs]

    def simulate(job):
        period, offset, plusargs = job
        name = run_name(plusargs)
        log = args.out / f"p{period}_o{offset}_{name.replace('=', '_').replace(',', '_')}.log"
        command = (shlex.split(args.simulator) + ["-f", str(file_list)]
                   + plusargs.split() + [f"+period_ns={period}", f"+hclk_offset_ns={offset}"])
        start = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            output = result.stdout
            outcome = verdict(result.returncode, output)
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            outcome = f"time-out after {args.timeout} s"
        except OSError as error:
            output = ""
            outcome = f"the simulator did not start: {error}"
        log.write_text(" ".join(command) + "\n" + output)
        failed_lines = [line.strip() for line in output.splitlines() if line.startswith("check failed")]
        return period, offset, name, outcome, time.time() - start, failed_lines, log

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(simulate, jobs))

    names = [run_name(plusargs) for plusargs in runs]
    columns = [(period, offset) for period in args.periods for offset in args.offsets]
    outcome = {(period, offset, name): text for period, offset, name, text, _, _, _ in results}
    width = max(len(name) for name in names) + 2
    header = f"{'run':{width}s}" + "".join(f"{p + '/' + o:>12s}" for p, o in columns)
    table = [f"core period (ns) / hclk offset (ns); each cell is the run's verdict", header]
    for name in names:
        table.append(f"{name:{width}s}" + "".join(
            f"{'pass' if outcome[(p, o, name)] == 'pass' else 'FAIL':>12s}" for p, o in columns))
    failures = [(period, offset, name, text, lines, log)
                for period, offset, name, text, _, lines, log in results if text != "pass"]
    detail = []
    for period, offset, name, text, lines, log in failures:
        detail.append(f"FAIL {name} at {period} ns, hclk offset {offset} ns: {text} ({log})")
        detail.extend(f"  {line}" for line in lines[:5])
    summary = table + [""] + detail + [f"{len(results) - len(failures)} of {len(results)} runs passed"]
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        fail(f"{len(failures)} of {len(results)} runs failed")
    print(f"bench periods: PASS, {len(names)} runs at {len(args.periods)} periods and {len(args.offsets)} hclk offsets")


if __name__ == "__main__":
    main()
