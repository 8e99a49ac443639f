#!/usr/bin/env python3
"""Scan shift simulation of one level's final netlist through every chain.

Seen to fail on a bad input: a copy of the partition netlist in which one
flop of chain 1 takes its SI from the net ahead of the flop before it gives
"chain 1: length 3500 measured 3499, inversion 1 expected 0" and a non-zero
exit.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

# run lengths of the opening patterns: a walking one in zeros, then a walking
# zero in ones, then a sequence of each chain's own
RUN = 32
ONE_AT = RUN
ZERO_AT = 3 * RUN
OWN_FROM = 4 * RUN
OWN_WINDOW = 256

# the clock tree has no delay in this simulation, so a flop on a deeper branch would
# take its neighbour's new value; every sequential output gets a small delay instead
CLOCK_TO_OUTPUT_NS = 0.05

KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)", re.M)


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def module_text(netlist, name):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(name)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{netlist} has no module {name}")
    return match.group(0)


def ports(text):
    found = []
    for direction, low, high, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M):
        width = abs(int(low) - int(high)) + 1 if low else 1
        found.append((direction, name, width))
    if not found:
        fail("no port declarations in the netlist's top module")
    return found


def instances(text):
    return [(master, name) for master, name in INSTANCE.findall(text)
            if master not in ("module", "input", "output", "inout", "wire", "assign", "reg")]


# spare flops stand outside the chains until an ECO joins them, and then the chain table names them
def chained_spares(path):
    names = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2].startswith("spare_"):
            names.add(fields[2])
    return names


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        bit, position = int(fields[0]), int(fields[1])
        chains.setdefault(bit, []).append(position)
    if not chains:
        fail(f"{path} lists no chain")
    lengths = {}
    for bit, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {bit} positions are not 0 to {len(positions) - 1}")
        lengths[bit] = len(positions)
    return lengths


def kit_models(kit_dir, flavours):
    sources = sorted(kit_dir.glob("asap7sc7p5t_*.v")) + [kit_dir / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 2:
        fail(f"kit cell models not found in {kit_dir}")
    text = "\n".join(path.read_text() for path in sources)

    # the timing checks' delayed copies become plain copies once the specify blocks go
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)

    def copies(module):
        header = re.match(r"module\s+\w+\s*\(([^)]*)\)", module.group(0))
        pins = {name.strip() for name in header.group(1).split(",")} if header else set()

        def assign(match):
            names = [name for name in re.findall(r"delayed_(\w+)", match.group(0)) if name in pins]
            return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)

        declaration = r"^\s*wire\s+delayed_\w+(?:\s*,\s*delayed_\w+)*\s*;"
        return re.sub(declaration, assign, module.group(0), flags=re.M)

    text = re.sub(r"^module\b.*?^endmodule", copies, text, flags=re.M | re.S)
    text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)",
                  rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2)", text)

    return "\n".join(text.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}") for flavour in sorted(flavours))


def testbench(top, port_list, clocks, widths, lengths, cycles):
    scan_width = widths["scan_in"]
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {scan_width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int ONE_AT = {ONE_AT};")
    lines.append(f"  localparam int ZERO_AT = {ZERO_AT};")
    lines.append(f"  localparam int OWN_FROM = {OWN_FROM};")
    table = ", ".join(str(lengths[bit]) for bit in range(scan_width))
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{table}}};")
    lines.append("")
    lines.append("  logic shift_clock = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in;")
    lines.append(f"  wire  [{scan_width - 1}:0] scan_out;")
    lines.append("  logic pattern [CHAINS][CYCLES];")
    lines.append("")
    lines.append("  always #5 shift_clock = ~shift_clock;")
    lines.append("")

    connections = []
    for direction, name, width in port_list:
        if name in clocks:
            signal = "shift_clock"
        elif name == "scan_en":
            signal = "1'b1"
        elif name in ("scan_in", "scan_out"):
            signal = name
        elif direction == "input":
            signal = f"{width}'d0"
        else:
            signal = ""
        connections.append(f"    .{name} ({signal})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("""
  // a walking one, a walking zero, then a sequence of each chain's own
  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'(chain) * 16'h3D47);
      for (int k = 0; k < CYCLES; k++) begin
        if (k < 2 * ONE_AT)
          pattern[chain][k] = k == ONE_AT;
        else if (k < OWN_FROM)
          pattern[chain][k] = k != ZERO_AT;
        else begin
          pattern[chain][k] = state[0];
          state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
      end
    end
  end

  int first_known [CHAINS];
  int change_at [CHAINS];
  logic first_value [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failed;
    logic expected;
    logic observed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      change_at[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    // edge s shifts in the bit driven before it, which leaves after LENGTH edges
    for (int s = 0; s < CYCLES; s++) begin
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (!$isunknown(observed)) begin
          if (first_known[chain] < 0) begin
            first_known[chain] = s;
            first_value[chain] = observed;
          end else if (change_at[chain] < 0 && observed !== first_value[chain]) begin
            change_at[chain] = s;
          end
        end
        if (s >= LENGTH[chain] - 1) begin
          expected = pattern[chain][s - LENGTH[chain] + 1] ^ LENGTH[chain][0];
          compared[chain]++;
          if (observed !== expected) begin
            if (mismatches[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, s, observed, expected);
            mismatches[chain]++;
          end
        end
      end
      if (s % 1000 == 999)
        $display("cycle %0d of %0d", s + 1, CYCLES);
      if (s + 1 < CYCLES)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][s + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = change_at[chain] < 0 ? -1 : change_at[chain] - ONE_AT + 1;
      $display("chain %0d length %0d measured %0d inverts %0d expected %0d compared %0d mismatches %0d",
               chain, LENGTH[chain], measured, first_known[chain] < 0 ? -1 : int'(first_value[chain]),
               LENGTH[chain] % 2, compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || measured != LENGTH[chain] || compared[chain] == 0
          || first_known[chain] < 0 || first_value[chain] !== LENGTH[chain][0])
        failed++;
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, help="the level's design description (JSON)")
    parser.add_argument("--netlist", required=True, type=Path, help="the level's final netlist")
    parser.add_argument("--chains", required=True, type=Path, help="the level's chain order from the flow")
    parser.add_argument("--block", help="module of the partition placed at this level")
    parser.add_argument("--block-netlist", type=Path, help="the partition's final netlist")
    parser.add_argument("--block-chains", type=Path, help="the partition's chain order")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--kit-models", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a testbench")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    args = parser.parse_args()
    if not shlex.split(args.simulator):
        fail("no simulator command")

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = {clock["port"] for clock in design.get("clocks", [])}
    if not clocks:
        fail(f"{args.design} names no clock")
    for path in [args.netlist, args.chains] + [Path(model) for model in args.models]:
        if not path.is_file():
            fail(f"{path} not found")
    args.out.mkdir(parents=True, exist_ok=True)

    # ports and cells of the level
    top_text = module_text(args.netlist, top)
    port_list = ports(top_text)
    widths = {name: width for _, name, width in port_list}
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in widths:
            fail(f"{top} has no port {name}")
    if widths["scan_in"] != widths["scan_out"]:
        fail("scan_in and scan_out differ in width")
    top_cells = instances(top_text)
    netlists = [args.netlist]

    lengths = read_chains(args.chains)
    spares = chained_spares(args.chains)
    scan_cells = sum(1 for master, name in top_cells
                     if master.startswith("SDF") and (not name.startswith("spare_") or name in spares))
    if scan_cells != sum(lengths.values()):
        fail(f"{args.netlist} has {scan_cells} scan flops and {args.chains} lists {sum(lengths.values())}"
             " (chain order and netlist from different runs?)")

    # chains through the partition instances: port bits 2*i and 2*i+1 are the chains of instance i
    cells = list(top_cells)
    if args.block:
        if not args.block_netlist or not args.block_chains:
            fail("a level with a partition needs --block-netlist and --block-chains")
        for path in (args.block_netlist, args.block_chains):
            if not path.is_file():
                fail(f"{path} not found")
        block_text = module_text(args.block_netlist, args.block)
        block_cells = instances(block_text)
        block_lengths = read_chains(args.block_chains)
        block_spares = chained_spares(args.block_chains)
        block_scan = sum(1 for master, name in block_cells
                         if master.startswith("SDF") and (not name.startswith("spare_") or name in block_spares))
        if block_scan != sum(block_lengths.values()):
            fail(f"{args.block_netlist} has {block_scan} scan flops and {args.block_chains} lists "
                 f"{sum(block_lengths.values())}")
        placed = sum(1 for master, _ in top_cells if master == args.block)
        per_block = len(block_lengths)
        shared = sorted(set(range(widths["scan_in"])) - set(lengths))
        if len(shared) != placed * per_block or shared != list(range(placed * per_block)):
            fail(f"{len(shared)} scan bits left for {placed} instances of {per_block} chains")
        for bit in shared:
            lengths[bit] = block_lengths[bit % per_block]
        cells += block_cells
        netlists.append(args.block_netlist)
    if sorted(lengths) != list(range(widths["scan_in"])):
        fail(f"chains {sorted(lengths)} do not cover scan_in[{widths['scan_in'] - 1}:0]")

    # cell models for every threshold flavour in the netlists
    masters = {master for master, _ in cells}
    flavours = {FLAVOUR.search(master).group(1) for master in masters if FLAVOUR.search(master)}
    cell_models = args.out / "cells.v"
    cell_models.write_text(kit_models(args.kit_models, flavours))
    defined = set(MODULE.findall(cell_models.read_text()))
    for model in args.models:
        defined.update(MODULE.findall(Path(model).read_text()))
    if args.block:
        defined.add(args.block)
    unmodelled = sorted(masters - defined)
    if unmodelled:
        fail(f"no model for {len(unmodelled)} cells: {' '.join(unmodelled[:10])}")

    cycles = max(lengths.values()) + OWN_FROM + OWN_WINDOW
    bench = args.out / "scan_shift_tb.sv"
    bench.write_text(testbench(top, port_list, clocks, widths, lengths, cycles))
    file_list = args.out / "files.f"
    file_list.write_text("\n".join([str(bench)] + [str(path) for path in netlists] + args.models) + "\n")

    # the simulator: the testbench is the only top, every model file is a library
    command = shlex.split(args.simulator) + ["-v", str(cell_models), "-f", str(file_list)]
    log = args.out / "scan_shift.log"
    print(f"scan shift: {top}, {len(lengths)} chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops, {cycles} cycles, log {log}")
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

    # every chain must report, and the simulator must end cleanly
    reported = {}
    for line in output.splitlines():
        match = re.match(r"chain (\d+) length (\d+) measured (-?\d+) inverts (-?\d+) expected (\d+) "
                         r"compared (\d+) mismatches (\d+)$", line.strip())
        if match:
            reported[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    summary = [f"{top}: scan shift of {args.netlist}", "chain  length  measured  inverts  compared  mismatches"]
    failures = []
    for bit in range(widths["scan_in"]):
        if bit not in reported:
            failures.append(f"chain {bit} did not report")
            continue
        length, measured, inverts, expected, compared, mismatches = reported[bit]
        summary.append(f"{bit:5d}  {length:6d}  {measured:8d}  {inverts:7d}  {compared:8d}  {mismatches:10d}")
        if length != lengths[bit] or measured != length or inverts != expected or compared == 0 or mismatches:
            failures.append(f"chain {bit}: length {length} measured {measured}, inversion {inverts} "
                            f"expected {expected}, {mismatches} mismatches")
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode}")
    if "scan shift: all" not in output:
        failures.append("no pass line from the testbench")
    (args.out / "summary.txt").write_text("\n".join(summary + failures) + "\n")
    print("\n".join(summary))
    if failures:
        fail("; ".join(failures[:6]))
    print(f"scan shift: PASS, {len(lengths)} chains")


if __name__ == "__main__":
    main()
