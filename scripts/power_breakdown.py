#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from itertools import combinations
from pathlib import Path

from hold_buffers import Netlist, ParseError, bit_names, read_lef

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIND_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
GIVEN_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")
HOLD = re.compile(r"^hold\d+$")
TIE = re.compile(r"^TIE(LO|HI)")
REGISTER = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")

# implementation classes, ahead of the units
IMPLEMENTATION = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_macro_|clk_root)")),
    ("hold buffers", HOLD),
    ("scan-enable tree", re.compile(r"^scan_en_tree_")),
    ("repair buffers", re.compile(r"^(rebuffer|split|input|output|load_slew|max_length|remap|wire)\d+$")),
    ("spare cells", re.compile(r"^spare_")),
]

# units by name, first match wins
UNITS = {
    "chan": [
        ("chip store", re.compile(r"^u_chip_store\.")),
        ("despread lanes", re.compile(r"^(lanes\[|u_streams\.)")),
        ("branch metrics", re.compile(r"^u_decoder\.u_branch\.")),
        ("ACS", re.compile(r"^u_decoder\.u_acs\.")),
        ("trace-back", re.compile(r"^u_decoder\.u_traceback\.")),
        ("decoder other", re.compile(r"^u_decoder\.")),
        ("registers and bridge", re.compile(r"^u_regs\.")),
        ("control", re.compile(r"^u_\w+\.")),
        ("port registers", re.compile(r"^\w+_q(\[\d+\])*\$")),
    ],
    "top": [
        ("bridge", re.compile(r"^u_bridge_")),
        ("chip feed", re.compile(r"^u_chip_feed")),
        ("stream stations", re.compile(r"^g_stream\[")),
        ("frame timing", re.compile(r"^u_frame_timing\.")),
        ("arbiter", re.compile(r"^u_mac_arbiter\.")),
        ("column stations", re.compile(r"^g_column\[")),
        ("reset synchronizers", re.compile(r"^u_\w*reset_sync\.")),
        ("partitions", re.compile(r"^u_chan\d+$")),
        ("port registers", re.compile(r"^\w+_q(\[\d+\])*\$")),
    ],
}

LEVEL_MARKS = {
    "chan": ("u_chip_store.*", re.compile(r"^u_chip_store\.")),
    "top": ("u_chan0", re.compile(r"^u_chan0$")),
}

FLOP = ("SDF", "DFF", "ASYNC")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# a CLK pin that toggles at this share of its clock port's rate or more runs free
FREE_RUNNING = 0.95

# register kinds by the suffix that synthesis gives the register's name
KINDS = [
    ("spare", re.compile(r"^spare_")),
    ("plain", re.compile(r"\$_DFF_[PN]_$")),
    ("enable", re.compile(r"\$_DFFE_[PN]{2}_$")),
    ("reset", re.compile(r"\$_SDFF_[PN]{2}[01]_$")),
    ("reset and enable", re.compile(r"\$_SDFFC?E_[PN]{2}[01][PN]_$")),
    ("asynchronous reset", re.compile(r"\$_DFFE?_[PN]{2}[01][PN]?_$")),
]
CLOCKS = ["free-running", "gated", "tied"]

CELL_CLASSES = ["flops", "clock gates", "inverters and buffers", "hold buffers", "other logic", "tie cells",
                "macros and partitions", "fill and tap"]


def fail(message):
    print(f"power breakdown: FAIL: {message}")
    sys.exit(1)


def read_sizes(files):
    sizes = {}
    blocks = set()
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "COVER"):
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return sizes, blocks


def read_instances(path):
    if not path.is_file():
        fail(f"{path} not found")
    instances = []
    with path.open(newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS) or not row[0] or not row[1]:
                fail(f"{path}:{number}: cannot parse {row}")
            try:
                power = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {row}")
            instances.append((row[0], row[1], power))
    if not instances:
        fail(f"{path} lists no instance")
    repeated = [name for name, count in Counter(name for name, _, _ in instances).items() if count > 1]
    if repeated:
        fail(f"{path}: {len(repeated)} instances are listed more than once, first {repeated[0]}")
    return instances


def unit_of(name, cell, rules):
    if PHYSICAL.match(cell):
        return "fill and tap"
    if cell.startswith("ICG"):
        return "clock gates"
    for label, pattern in IMPLEMENTATION:
        if pattern.match(name):
            return label
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAM macros"
    for label, pattern in rules:
        if pattern.match(name):
            return label
    return "other"


def cell_class(name, cell, blocks):
    if PHYSICAL.match(cell):
        return "fill and tap"
    if cell in blocks:
        return "macros and partitions"
    if HOLD.match(name):
        return "hold buffers"
    if cell.startswith(REGISTER):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("INV", "BUF", "CKINV", "HB")):
        return "inverters and buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    return "other logic"


def plain(name):
    return name.replace("\\", "")


def check_level(level, names, source):
    shown, pattern = LEVEL_MARKS[level]
    if not any(pattern.match(plain(name)) for name in names):
        fail(f"{source} has no instance {shown}, so it is not a {level} level")


def read_netlist(path, level):
    if not path.is_file():
        fail(f"{path} not found")
    try:
        modules = Netlist(path.read_text()).parse()
    except ParseError as error:
        fail(f"{path}: {error}")
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    module = modules[0]
    check_level(level, [name for name, _, _ in module["instances"]], path)
    return module


def compare_instances(module, instances, path):
    netlist = {}
    for name, cell, _ in module["instances"]:
        if PHYSICAL.match(cell):
            continue
        if plain(name) in netlist:
            fail(f"{path}: instance {name} appears twice")
        netlist[plain(name)] = cell
    listed = {plain(name): cell for name, cell, _ in instances if not PHYSICAL.match(cell)}

    only_netlist = sorted(set(netlist) - set(listed))
    only_listed = sorted(set(listed) - set(netlist))
    if only_netlist or only_listed:
        fail(f"{path} and the power table hold different instances: {len(only_netlist)} only in the netlist "
             f"{only_netlist[:3]}, {len(only_listed)} only in the table {only_listed[:3]}")
    resized = sorted(name for name in netlist if netlist[name] != listed[name])
    if resized:
        fail(f"{path}: {len(resized)} instances have another cell than in the power table, "
             f"first {resized[0]} ({netlist[resized[0]]} against {listed[resized[0]]})")


def net_finder(module):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in module["assigns"]:
        if left is not None and right is not None:
            parent[find(left)] = find(right)
    return find


def fanout_units(module, lef_files, blocks, rules):
    directions, _ = read_lef(lef_files)

    def named_unit(name):
        return next((label for label, pattern in rules if pattern.match(name)), None)

    find = net_finder(module)

    # loads of every net, output ports as None
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for port, direction in module["directions"].items():
        if direction == "input":
            continue
        widths = module["widths"].get(port)
        for bit in bit_names(port, *widths) if widths else [port]:
            loads[find(bit)].append(None)
    for name, cell, pins in module["instances"]:
        known = directions.get(cell, {})
        for pin, bits in pins.items():
            if pin not in known:
                fail(f"{cell} has no pin {pin} in the LEF files")
            for net in bits:
                if net is None:
                    continue
                if known[pin] == "OUTPUT":
                    outputs[plain(name)].append(find(net))
                else:
                    loads[find(net)].append(plain(name))

    # Clock gates that synthesis inserted carry no unit in their names. The walk passes
    # through them to the registers they clock, so their enable logic gets that unit.
    endpoints = {}
    unnamed_gates = 0
    for name, cell, _ in module["instances"]:
        if cell.startswith(REGISTER + ("ICG",)) or cell in blocks:
            unit = named_unit(plain(name))
            if unit is None and cell.startswith("ICG"):
                unnamed_gates += 1
                continue
            endpoints[plain(name)] = unit

    def first_step(name):
        units = set()
        following = set()
        for net in outputs[name]:
            for load in loads[net]:
                if load is None:
                    units.add("ports")
                elif load in endpoints:
                    if endpoints[load]:
                        units.add(endpoints[load])
                else:
                    following.add(load)
        return units, following

    # reverse topological order over the combinational cells
    walked = [plain(name) for name, _, _ in module["instances"] if plain(name) not in endpoints]
    reached = {}
    pending = {}
    fanin = defaultdict(list)
    for name in walked:
        reached[name], following = first_step(name)
        pending[name] = len(following)
        for load in following:
            fanin[load].append(name)
    ready = [name for name in walked if not pending[name]]
    while ready:
        name = ready.pop()
        for driver in fanin[name]:
            reached[driver] |= reached[name]
            pending[driver] -= 1
            if not pending[driver]:
                ready.append(driver)
    looped = sorted(name for name in walked if pending[name])
    if looped:
        fail(f"combinational loop through {looped[0]} ({len(looped)} cells on or before a loop)")

    # walks that start at a register or macro
    for name in endpoints:
        units, following = first_step(name)
        reached[name] = units.union(*(reached[load] for load in following))
    return reached, unnamed_gates


def read_activity(path):
    if not path.is_file():
        fail(f"{path} not found")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path} holds no activity line")
    return activity


def register_kind(name):
    return next((kind for kind, pattern in KINDS if pattern.search(name)), "other")


def clock_roots(module, lef_files, flops):
    directions, _ = read_lef(lef_files)
    find = net_finder(module)
    drivers = {}
    inputs = {}
    cells = {}
    for port, direction in module["directions"].items():
        if direction != "input":
            continue
        widths = module["widths"].get(port)
        for bit in bit_names(port, *widths) if widths else [port]:
            drivers[find(bit)] = (None, bit)
    for name, cell, pins in module["instances"]:
        known = directions.get(cell, {})
        cells[plain(name)] = cell
        for pin, bits in pins.items():
            if pin not in known:
                fail(f"{cell} has no pin {pin} in the LEF files")
            if known[pin] == "OUTPUT":
                for net in bits:
                    if net is not None:
                        drivers[find(net)] = (plain(name), pin)
            elif len(bits) == 1 and bits[0] is not None:
                inputs[plain(name), pin] = find(bits[0])

    # from each flop's CLK pin back through buffers, inverters and clock gates
    roots = {}
    for flop in flops:
        instance, pin = flop, "CLK"
        gates = 0
        tied = False
        for _ in range(100):
            source = drivers.get(inputs.get((instance, pin)))
            if source is None:
                root = f"an open pin {instance}/{pin}"
                break
            instance, output = source
            if instance is None:
                root = output
                break
            if cells[instance].startswith("ICG"):
                gates += 1
            pin = next((name for name in ("A", "CLK") if (instance, name) in inputs), None)
            if pin is None:
                root = f"cell {instance} ({cells[instance]})"
                tied = TIE.match(cells[instance]) is not None
                break
        else:
            fail(f"the clock path of {flop} does not end")
        roots[flop] = (root, gates, tied)
    return roots


def table(caption, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", "   " + rule]
    for index, row in enumerate(cells):
        lines.append("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("   " + rule)
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power, cell count and area of a signed-off level by kind, unit and cell class")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", type=Path, help="final netlist, to give cells without a unit in their name the unit of their fan-out")
    parser.add_argument("--out", type=Path, help="reStructuredText file")
    args = parser.parse_args()

    report_file = args.signoff / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} not found")
    try:
        figures = json.loads(report_file.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        fail(f"{report_file}: {error}")
    missing = [key for key in KIND_FIGURES + GIVEN_FIGURES + ["cell_area_um2"]
               if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{report_file} has no figure {', '.join(missing)}")
    sizes, blocks = read_sizes(args.lef)
    instances = read_instances(args.signoff / "power" / "instances.tsv")
    unsized = sorted({cell for _, cell, _ in instances if cell not in sizes})
    if unsized:
        fail(f"no size in the LEF files for {', '.join(unsized)}")
    check_level(args.level, [name for name, _, _ in instances], args.signoff / "power" / "instances.tsv")

    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    flops = [(plain(name), power) for name, cell, power in instances if cell.startswith(FLOP)]

    reached = {}
    unnamed_gates = 0
    roots = None
    if args.netlist:
        module = read_netlist(args.netlist, args.level)
        compare_instances(module, instances, args.netlist)
        reached, unnamed_gates = fanout_units(module, args.lef, blocks, UNITS[args.level])
        roots = clock_roots(module, args.lef, [name for name, _ in flops])

    # power by kind
    sums = [sum(power[index] for _, _, power in instances) for index in range(4)]
    errors = []
    for value, key in zip(sums, KIND_FIGURES):
        if abs(value - figures[key]) > 1e-3 * abs(figures[key]):
            errors.append(f"{key}: instances sum to {value:.6f} mW, the report gives {figures[key]:.6f} mW")
    kind_rows = [[label, f"{value:.4f}"] for label, value in zip(["internal", "switching", "leakage", "total"], sums)]
    kind_rows += [[f"{key} (report)", f"{figures[key]:.4f}"] for key in GIVEN_FIGURES]

    # by unit and by cell class
    units = defaultdict(lambda: [0, 0.0, 0.0])
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    others = Counter()
    by_fanout = Counter()
    pairs = defaultdict(lambda: [0, 0.0])
    widest = 0
    cell_area = 0.0
    for name, cell, power in instances:
        counted = not PHYSICAL.match(cell) and cell not in blocks
        area = sizes[cell] if counted else 0.0
        cell_area += area
        unit = unit_of(name, cell, UNITS[args.level])
        found = reached.get(plain(name), set()) if unit == "other" else set()
        if len(found) == 1:
            unit = next(iter(found))
            by_fanout[unit] += 1
        elif found:
            unit = "shared"
            by_fanout[unit] += 1
            widest = max(widest, len(found))
            for first, second in combinations(sorted(found), 2):
                pairs[first, second][0] += 1
                pairs[first, second][1] += power[3]
        if unit == "other":
            others[re.sub(r"\d+", "N", name.split(".")[0])] += 1
        for row in (units[unit], classes[cell_class(name, cell, blocks)]):
            row[0] += 1
            row[1] += area
            row[2] += power[3]
    if abs(cell_area - figures["cell_area_um2"]) > 0.01:
        errors.append(f"cell area is {cell_area:.5f} um2, the report gives {figures['cell_area_um2']:.5f} um2")

    order = [label for label, _ in UNITS[args.level]] + ["clock gates"] + [label for label, _ in IMPLEMENTATION]
    order += ["SRAM macros", "fill and tap", "ports", "shared", "other"]
    if set(units) - set(order):
        errors.append(f"no row for {', '.join(sorted(set(units) - set(order)))}")
    for groups, caption in ((units, "unit"), (classes, "cell class")):
        if sum(row[0] for row in groups.values()) != len(instances):
            errors.append(f"the rows by {caption} hold {sum(row[0] for row in groups.values())} instances, "
                          f"the power table {len(instances)}")
    total_power = sums[3]

    def rows_of(groups, labels, fanout=None):
        rows = []
        for label in labels:
            if label not in groups:
                continue
            count, area, power = groups[label]
            blank = label in ("SRAM macros", "partitions", "fill and tap", "macros and partitions") and not area
            shown = "" if blank else f"{area:.3f}"
            share = f"{100.0 * power / total_power:.1f}" if total_power else "-"
            rows.append([label, count, shown, f"{power:.4f}", share] + ([fanout[label]] if fanout is not None else []))
        total = ["total", len(instances), f"{cell_area:.3f}", f"{total_power:.4f}", "100.0" if total_power else "-"]
        rows.append(total + ([sum(fanout.values())] if fanout is not None else []))
        return rows

    header = ["group", "cells", "area (um2)", "power (mW)", "power (%)"]
    name = args.signoff.name
    text = table(f"Power by kind, {name}", ["kind", "power (mW)"], kind_rows) + "\n"
    if args.netlist:
        text += table(f"Cells, area and power by unit, {name}", header + ["by fan-out"],
                      rows_of(units, order, by_fanout)) + "\n"
    else:
        text += table(f"Cells, area and power by unit, {name}", header, rows_of(units, order)) + "\n"
    text += table(f"Cells, area and power by cell class, {name}", header, rows_of(classes, CELL_CLASSES))

    # fan-out summary and shared pairs
    if args.netlist:
        shared = by_fanout["shared"]
        text += (f"\n{sum(by_fanout.values())} cells without a unit in their name were attributed by fan-out, "
                 f"{sum(by_fanout.values()) - shared} to one unit and {shared} to the row shared.")
        if unnamed_gates:
            text += f" {unnamed_gates} clock gates without a unit in their name pass their fan-out on to the registers they clock."
        text += "\n"
        if pairs:
            ranked = sorted(pairs.items(), key=lambda item: (-item[1][0], item[0]))[:10]
            pair_rows = [[first, second, count, f"{power:.4f}"] for (first, second), (count, power) in ranked]
            text += "\n" + table(f"Unit pairs that share most cells, {name}",
                                  ["unit", "with unit", "cells", "power (mW)"], pair_rows)
            if widest > 2:
                text += (f"\nA shared cell counts once for every pair of units it reaches, "
                         f"and the widest reaches {widest} units.\n")
    if others:
        listed = ", ".join(f"{pattern} {count}" for pattern, count in others.most_common())
        reason = "no unit rule matches and whose fan-out reaches no unit" if args.netlist else "no unit rule matches"
        text += f"\nThe row other holds the instances that {reason}: {listed}.\n"

    # flops by register kind and clock, each clock pin against its clock port
    if roots is None and args.level == "top":
        text += "\nThe flops by clock are left out: at the top they need --netlist to find each flop's clock port.\n"
    else:
        flop_rows = defaultdict(lambda: [0, 0.0, 0.0])
        nesting = defaultdict(Counter)
        ports = Counter()
        for flop, power in flops:
            if f"{flop}.CLK" not in activity:
                fail(f"flop {flop} has no activity line for its CLK pin")
            rate = activity[f"{flop}.CLK"][0]
            root, gates, tied = roots[flop] if roots else ("clk", 0, False)
            if tied:
                if rate > 0:
                    fail(f"flop {flop} has its clock pin tied in the netlist, yet it toggles in the activity")
                clock = "tied"
            else:
                if root not in activity or activity[root][0] <= 0:
                    fail(f"the clock of flop {flop} comes from {root}, which has no activity line with a toggle rate")
                ports[root] += 1
                clock = "free-running" if rate >= FREE_RUNNING * activity[root][0] else "gated"
            row = flop_rows[register_kind(flop), clock]
            row[0] += 1
            row[1] += power[0]
            row[2] += power[3]
            nesting[gates][clock] += 1
        rows = []
        for kind in [kind for kind, _ in KINDS] + ["other"]:
            for clock in CLOCKS:
                if (kind, clock) in flop_rows:
                    count, internal, total = flop_rows[kind, clock]
                    rows.append([kind, clock, count, f"{internal:.3f}", f"{total:.3f}", f"{1e3 * total / count:.2f}"])
        count = len(flops)
        internal = sum(row[1] for row in flop_rows.values())
        total = sum(row[2] for row in flop_rows.values())
        rows.append(["total", "", count, f"{internal:.3f}", f"{total:.3f}", f"{1e3 * total / count:.2f}" if count else "-"])
        text += "\n" + table(f"Flops by register kind and clock, {name}",
                              ["kind", "clock", "flops", "internal (mW)", "total (mW)", "uW per flop"], rows)
        rates = ", ".join(f"{port} at {activity[port][0]:.4g} for {count} flops" for port, count in sorted(ports.items()))
        found = "traced through the netlist" if roots else "taken as clk, the partition's one clock"
        text += (f"\nA flop runs free when its CLK pin toggles at {100 * FREE_RUNNING:.0f}% or more of the rate of its "
                 f"clock port, which is {found} (toggles per second: {rates}).\n")
        if roots:
            gate_rows = [[gates] + [nesting[gates][clock] for clock in CLOCKS] + [sum(nesting[gates].values())]
                         for gates in sorted(nesting)]
            text += "\n" + table(f"Flops by the clock gates on their clock path, {name}",
                                  ["clock gates"] + CLOCKS + ["flops"], gate_rows)

    print(text, end="")
    if args.out:
        args.out.write_text(text)

    if errors:
        for error in errors:
            print(f"power breakdown: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
