#!/usr/bin/env python3
"""Checks of the top's testbench that each run evaluates, counted on an instrumented copy.

Every check of the testbench is an 'if' whose condition, when true, calls
report_error. In a copy of the testbench each such condition COND becomes
bench_check(ID, (COND) != 0), which counts the evaluation for its site and
returns the same truth value (an unknown condition stays false, as in 'if').
The copy prints the counts at the end of the run. For every run the table
gives the sites reached, the sites reached that never failed, and the
evaluations. The design and the checks' logic are not changed; only the copy
is simulated.

A report_error that does not directly follow an 'if (...)' or 'if (...) begin'
(other than a case's default) stops the script, as does a run that prints no
counts. Seen to fail on a bad input: a copy with 'else report_error(...)'
stops with the site's line.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def fail(message):
    print(f"bench checks: FAIL: {message}")
    sys.exit(1)


def matching_open(text, close):
    depth = 0
    for index in range(close, -1, -1):
        if text[index] == ")":
            depth += 1
        elif text[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    return -1


def instrument(text):
    """Wraps the guard of every report_error site; returns the new text and the sites' lines."""
    edits = []
    lines = []
    for match in re.finditer(r"\breport_error\(", text):
        before = text[:match.start()].rstrip()
        if before.endswith("function automatic void"):
            continue
        if before.endswith("default:"):
            continue
        if before.endswith("begin"):
            before = before[:-len("begin")].rstrip()
        line = text.count("\n", 0, match.start()) + 1
        if not before.endswith(")"):
            fail(f"the report_error at line {line} does not follow an if (...)")
        close = len(before) - 1
        open_ = matching_open(text, close)
        if open_ < 0 or not re.search(r"\bif\s*$", text[:open_]):
            fail(f"the report_error at line {line} does not follow an if (...)")
        edits.append((open_, close, len(lines)))
        lines.append(line)
    if not edits:
        fail("no report_error site found")
    for open_, close, site in sorted(edits, reverse=True):
        condition = text[open_ + 1:close]
        text = text[:open_ + 1] + f"bench_check({site}, ({condition}) != 0)" + text[close:]

    declaration = "  int errors = 0;\n"
    if text.count(declaration) != 1:
        fail("no single 'int errors = 0;' to place the counters after")
    text = text.replace(declaration, declaration + (
        f"  int unsigned bench_check_hits [{len(lines)}];\n"
        "  int unsigned bench_check_fails [" + str(len(lines)) + "];\n"
        "  function automatic bit bench_check(input int site, input bit failed);\n"
        "    bench_check_hits[site]++;\n"
        "    if (failed)\n"
        "      bench_check_fails[site]++;\n"
        "    return failed;\n"
        "  endfunction\n"))
    report = '    $display("%0d packets and %0d words checked", packets_seen, words_seen);\n'
    if text.count(report) != 1:
        fail("no single end-of-run report to place the counts after")
    text = text.replace(report, report + (
        "    begin\n"
        "      int reached;\n"
        "      int passed;\n"
        "      longint evaluations;\n"
        "      reached = 0;\n"
        "      passed = 0;\n"
        "      evaluations = 0;\n"
        f"      for (int site = 0; site < {len(lines)}; site++) begin\n"
        "        reached += int'(bench_check_hits[site] > 0);\n"
        "        passed += int'(bench_check_hits[site] > 0 && bench_check_fails[site] == 0);\n"
        "        evaluations += bench_check_hits[site];\n"
        "      end\n"
        f'      $display("BENCH CHECKS sites %0d reached %0d passed %0d evaluations %0d", {len(lines)}, reached, passed,\n'
        "               evaluations);\n"
        "    end\n"))
    return text, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, type=Path, help="the top's design description (JSON)")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--period", default="1.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    bench = design["bench"]
    benches = [Path(name) for name in bench["files"] if name.endswith("scdma_tb.sv")]
    if len(benches) != 1:
        fail("the design description names no single scdma_tb.sv")
    args.out.mkdir(parents=True, exist_ok=True)
    text, lines = instrument(benches[0].read_text())
    copy = args.out / "scdma_tb_counted.sv"
    copy.write_text(text)
    (args.out / "sites.txt").write_text("".join(f"{site} {line}\n" for site, line in enumerate(lines)))

    sources = ([Path(name) for name in args.models] + [Path(name) for name in design["files"]]
               + [copy if Path(name) == benches[0] else Path(name) for name in bench["files"]])
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"not found: {' '.join(missing)}")
    file_list = args.out / "files.f"
    includes = list(dict.fromkeys(design.get("inc", []) + bench.get("inc", [])))
    file_list.write_text("".join(f"+incdir+{name}\n" for name in includes) + "".join(f"{path}\n" for path in sources))

    def simulate(plusargs):
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        command = (shlex.split(args.simulator) + ["-f", str(file_list)] + plusargs.split()
                   + [f"+period_ns={args.period}"])
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            output = result.stdout
        except subprocess.TimeoutExpired:
            return name, None, "time-out"
        (args.out / f"{name.replace('=', '_').replace(',', '_')}.log").write_text(" ".join(command) + "\n" + output)
        counts = re.search(r"BENCH CHECKS sites (\d+) reached (\d+) passed (\d+) evaluations (\d+)", output)
        tail = [line.strip() for line in output.splitlines() if line.strip()]
        status = "pass" if result.returncode == 0 and tail and tail[-1] == "BENCH PASS" else "FAIL"
        return name, counts.groups() if counts else None, status

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(simulate, bench["plusargs"]))
    table = [f"checks of {benches[0]} at {args.period} ns: {len(lines)} report_error sites",
             f"{'run':28s}{'reached':>9s}{'passed':>9s}{'evaluations':>13s}  verdict"]
    problems = []
    for name, counts, status in results:
        if counts is None:
            problems.append(f"{name}: no counts printed ({status})")
            table.append(f"{name:28s}{'-':>9s}{'-':>9s}{'-':>13s}  {status}")
            continue
        _, reached, passed, evaluations = counts
        table.append(f"{name:28s}{reached:>9s}{passed:>9s}{evaluations:>13s}  {status}")
    (args.out / "summary.txt").write_text("\n".join(table + problems) + "\n")
    print("\n".join(table + problems))
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
