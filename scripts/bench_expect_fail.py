#!/usr/bin/env python3
"""Runs of the top's testbench that must fail, and the messages that they must fail with.

Each --expect names a run of the design description's bench as sign-off names it (for
example test=backpressure,seed=1), then patterns. A run counts as failed as expected
when it ends with BENCH FAIL, every pattern matches a failed check (a "check failed"
line) and every failed check matches a pattern. The script fails on a run that passes,
fails with other messages or prints fewer failed checks than it counts, on a simulator
error, a missing verdict or a time-out, and on a missing file or a run that the
description lacks.

--extra compiles more testbench files beside the description's, such as the bridge
scoreboard, and --plusargs adds plusargs to every run (+scoreboard).

Seen to pass on release 1.5's testbench with fabric_reset on release 1.4's RTL (31
failed checks: the cut writes read back the HWDATA driven after hresetn fell, STATUS
bit 7 is lost after a cut read, hreadyout waits with no transfer, and a write held on
the bus after the fall starts an ERROR), on release 1.5's RTL with
tests/negative/bridge_reset_synchronized.patch (14: the late-pin trials), on release
1.5's RTL with tests/negative/bridge_request_late_reset.patch and the scoreboard (13
accesses at the partitions' pins that no transfer asked for), and with backpressure and
registers on release 1.5's RTL with tests/negative/arbiter_skip_after_stall.patch
(grant 2 out of round-robin order in each). Seen to fail on the same runs on release
1.5's RTL without the fault, where they pass ("test=fabric_reset: BENCH PASS, expected
BENCH FAIL"), and on a pattern that no failed check matches, a failed check that no
pattern matches, a run name that the description lacks, a time-out, a simulator that
exits with an error, a missing design description and a missing extra file.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"bench expect fail: FAIL: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(returncode, output, patterns):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if returncode != 0:
        return f"exit {returncode}"
    if not lines or lines[-1] not in ("BENCH PASS", "BENCH FAIL"):
        return "no verdict at the end"
    if lines[-1] == "BENCH PASS" or not any(line == "BENCH FAIL" for line in lines):
        return "BENCH PASS, expected BENCH FAIL"
    failed = [line for line in lines if line.startswith("check failed")]
    counted = [int(match.group(1)) for match in map(re.compile(r"^(\d+) checks failed$").match, lines) if match]
    if counted and counted[-1] > len(failed):
        return f"{counted[-1]} checks failed but only {len(failed)} are printed"
    if not failed:
        return "BENCH FAIL with no failed check printed"
    unmatched = [pattern.pattern for pattern in patterns if not any(pattern.search(line) for line in failed)]
    if unmatched:
        return "no failed check matches " + ", ".join(repr(pattern) for pattern in unmatched)
    other = [line for line in failed if not any(pattern.search(line) for pattern in patterns)]
    if other:
        return f"{len(other)} failed checks match no pattern, first: {other[0]}"
    return "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, type=Path, help="the top's design description (JSON)")
    parser.add_argument("--models", nargs="*", default=[], help="cell models that the RTL instantiates")
    parser.add_argument("--extra", nargs="*", default=[], help="more testbench files, compiled beside the bench")
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs added to every run")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a testbench")
    parser.add_argument("--expect", nargs="+", action="append", required=True, metavar=("RUN", "PATTERN"),
                        help="a run's name, then the patterns of its failed checks")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for one run")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if not shlex.split(args.simulator):
        fail("no simulator command")

    if not args.design.is_file():
        fail(f"not found: {args.design}")
    design = json.loads(args.design.read_text())
    bench = design.get("bench") or {}
    runs = {run_name(plusargs): plusargs for plusargs in bench.get("plusargs") or []}
    sources = ([Path(name) for name in args.models] + [Path(name) for name in design.get("files") or []]
               + [Path(name) for name in bench.get("files") or []] + [Path(name) for name in args.extra])
    missing = [str(path) for path in sources if not path.is_file()]
    missing += [name for name in design.get("inc", []) + bench.get("inc", []) if not Path(name).is_dir()]
    if not bench.get("files"):
        missing.append("the bench's files")
    if missing:
        fail(f"not found: {' '.join(missing)}")

    expected = []
    for entry in args.expect:
        name = entry[0]
        if name not in runs:
            fail(f"{args.design} has no bench run {name} (it has {', '.join(runs) or 'none'})")
        if len(entry) < 2:
            fail(f"no pattern given for {name}")
        try:
            patterns = [re.compile(text) for text in entry[1:]]
        except re.error as error:
            fail(f"bad pattern for {name}: {error}")
        expected.append((name, patterns))

    args.out.mkdir(parents=True, exist_ok=True)
    file_list = args.out / "files.f"
    includes = list(dict.fromkeys(design.get("inc", []) + bench.get("inc", [])))
    file_list.write_text("".join(f"+incdir+{name}\n" for name in includes)
                         + "".join(f"{path}\n" for path in sources))
    period = next((clock["period_ns"] for clock in design.get("clocks") or []), None)

    results = []
    for name, patterns in expected:
        log = args.out / f"{name.replace('=', '_').replace(',', '_')}.log"
        command = shlex.split(args.simulator) + ["-f", str(file_list)] + runs[name].split() + args.plusargs
        if period is not None:
            command.append(f"+period_ns={period}")
        start = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            output = result.stdout
            outcome = judge(result.returncode, output, patterns)
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            outcome = f"time-out after {args.timeout} s"
        except OSError as error:
            output = ""
            outcome = f"the simulator did not start: {error}"
        log.write_text(" ".join(command) + "\n" + output)
        failed = [line.strip() for line in output.splitlines() if line.startswith("check failed")]
        results.append((name, outcome, time.time() - start, failed, log))

    summary = []
    for name, outcome, seconds, failed, log in results:
        if outcome == "pass":
            summary.append(f"{name}: failed as expected, {len(failed)} checks, {seconds:.1f} s ({log})")
            summary.extend(f"  {line}" for line in failed[:3])
        else:
            summary.append(f"{name}: {outcome} ({log})")
    misses = [name for name, outcome, _, _, _ in results if outcome != "pass"]
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if misses:
        fail(f"{len(misses)} of {len(results)} runs did not fail as expected: {' '.join(misses)}")
    print(f"bench expect fail: PASS, {len(results)} runs failed as expected")


if __name__ == "__main__":
    main()
