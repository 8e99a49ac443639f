#!/usr/bin/env python3

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from hold_buffers import read_lef
from power_breakdown import net_finder, plain, read_activity, read_instances, read_netlist, table

FLOP = ("SDF", "DFF", "ASYNC")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_macro_|clk_root)")
ACTIVITIES = [0.0, 0.1, 0.25, 0.5, 0.75, 0.9, 0.95, 0.99]
BANDS = [(0.0, 0.05), (0.05, 0.5), (0.5, 0.9), (0.9, 0.95), (0.95, 1.01)]


def fail(message):
    print(f"clock gate payback: FAIL: {message}")
    sys.exit(1)


def read_clock_pins(files, cells):
    # CLK pin capacitance (fF) of the cells asked for, and the library's voltage
    found = {}
    volts = None
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else path.open()).read()
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if match:
            volts = float(match.group(1))
        for cell in cells:
            start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
            if not start:
                continue
            pin = re.search(r"\bpin\s*\(\s*\"?CLK\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)", text[start.end():], re.S)
            if pin:
                found[cell] = float(pin.group(1))
    missing = sorted(set(cells) - set(found))
    if missing:
        fail(f"no CLK capacitance in the libraries for {', '.join(missing)}")
    if volts is None:
        fail("no nom_voltage in the libraries")
    return found, volts


def fit_line(points):
    count = len(points)
    if count < 2:
        fail("too few points to fit a line")
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        fail("the points to fit all have one abscissa")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    offset = mean_y - slope * mean_x
    rms = math.sqrt(sum((offset + slope * x - y) ** 2 for x, y in points) / count)
    return offset, slope, rms


def median(values):
    ordered = sorted(values)
    if not ordered:
        fail("no value to take a median of")
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def class_sums(instances):
    sums = defaultdict(float)
    for name, cell, power in instances:
        if cell.startswith("ICG"):
            sums["clock gates"] += power[3]
        elif CLOCK_TREE.match(plain(name)):
            sums["clock tree"] += power[3]
        elif cell.startswith(FLOP):
            sums["flops"] += power[3]
    return sums


def main():
    parser = argparse.ArgumentParser(description="power of each inferred clock gate of a level against the clock power it saves")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the level")
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="libraries of the flops and gates, at the sign-off's power corner")
    parser.add_argument("--level", default="top", choices=["top", "chan"])
    parser.add_argument("--before", type=Path, help="sign-off output folder of the same level without the gates")
    parser.add_argument("--out", type=Path, help="reStructuredText file")
    args = parser.parse_args()

    instances = read_instances(args.signoff / "power" / "instances.tsv")
    power = {plain(name): (cell, values) for name, cell, values in instances}
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    module = read_netlist(args.netlist, args.level)
    directions, blocks = read_lef(args.lef)
    find = net_finder(module)

    cells = {}
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    pins_of = {}
    for name, cell, pins in module["instances"]:
        name = plain(name)
        cells[name] = cell
        pins_of[name] = pins
        known = directions.get(cell, {})
        for pin, bits in pins.items():
            if pin not in known:
                fail(f"{cell} has no pin {pin} in the LEF files")
            for bit in bits:
                if bit is None:
                    continue
                net = find(bit)
                if known[pin] == "OUTPUT":
                    drivers[net] = (name, pin)
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
    ports = {find(port) for port, direction in module["directions"].items() if direction == "output"}

    def rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity line for {key}")
        return activity[key][0]

    def watts(name):
        if name not in power:
            fail(f"{name} has no row in the power table")
        return [value * 1e-3 for value in power[name][1]]

    # the gates and the flops behind each
    gates = []
    for name, cell in cells.items():
        if not cell.startswith("ICG"):
            continue
        pins = pins_of[name]
        for pin in ("CLK", "GCLK", "ENA"):
            if not pins.get(pin) or pins[pin][0] is None:
                fail(f"clock gate {name} has no net on {pin}")
        behind = loads[find(pins["GCLK"][0])]
        others = [f"{load}/{pin}" for load, pin in behind if not (cells[load].startswith(FLOP) and pin == "CLK")]
        if others:
            fail(f"clock gate {name} drives {others[0]}, which is not a flop's clock pin")
        clock_rate = rate(name, "CLK")
        if clock_rate <= 0:
            fail(f"the clock pin of {name} does not toggle")
        gates.append({"name": name, "cell": cell, "flops": [load for load, _ in behind], "rate": clock_rate,
                      "share": rate(name, "GCLK") / clock_rate, "enable_net": find(pins["ENA"][0]),
                      "own": watts(name)[0] + watts(name)[2], "switching": watts(name)[1]})
    if not gates:
        fail(f"{args.netlist} holds no clock gate")

    # enable logic that serves the gates alone, shared out among the gates it reaches
    enable_pins = {gate["enable_net"]: gate["name"] for gate in gates}
    reaches = {}
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in reaches or cell.startswith(FLOP) or cell.startswith("ICG") or cell in blocks or not outputs[name]:
                continue
            reached = set()
            exclusive = True
            for net in outputs[name]:
                if net in ports or not loads[net]:
                    exclusive = False
                for load, pin in loads[net]:
                    if cells[load].startswith("ICG") and pin == "ENA":
                        reached.add(load)
                    elif load in reaches:
                        reached |= reaches[load]
                    else:
                        exclusive = False
            if exclusive and reached:
                reaches[name] = reached
                changed = True
    enable_power = defaultdict(float)
    for name, reached in reaches.items():
        for gate in reached:
            enable_power[gate] += watts(name)[3] / len(reached)
    undriven = [net for net in enable_pins if net not in drivers]
    if undriven:
        fail(f"the enable of {enable_pins[undriven[0]]} has no driver")

    # flop clock energy: each flop's internal power against its clock pin's toggle rate
    flop_points = []
    flop_cells = set()
    for name, cell in cells.items():
        if not cell.startswith(FLOP) or name.startswith("spare_"):
            continue
        toggles = rate(name, "CLK")
        flop_points.append((toggles, watts(name)[0]))
        flop_cells.add(cell)
    flop_offset, flop_per_toggle, flop_rms = fit_line(flop_points)

    # leaf buffers that drive flops alone: switching and internal power per clock pin
    leaf_switching = []
    leaf_internal = []
    for name, cell in cells.items():
        if not CLOCK_BUFFER.match(name):
            continue
        driven = [load for net in outputs[name] for load in loads[net]]
        if driven and all(cells[load].startswith(FLOP) and pin == "CLK" for load, pin in driven):
            toggles = rate(name, "Y")
            leaf_switching.append(watts(name)[1] / len(driven) / toggles)
            leaf_internal.append(watts(name)[0] / len(driven) / toggles)
    if not leaf_switching:
        fail("no clock buffer drives flops alone")
    switching_per_pin = median(leaf_switching)
    internal_per_pin = median(leaf_internal)

    gate_cells = {gate["cell"] for gate in gates}
    capacitance, volts = read_clock_pins(args.liberty, sorted(gate_cells | flop_cells))
    flop_pin = median([capacitance[cells[flop]] for gate in gates for flop in gate["flops"]])
    wire_per_pin = 2 * switching_per_pin / volts ** 2 * 1e15 - flop_pin

    # gate power without its output net, against the share of cycles that the gate passes
    for gate in gates:
        gate["own_per_toggle"] = gate["own"] / gate["rate"]
        gate["enable_per_toggle"] = enable_power.get(gate["name"], 0.0) / gate["rate"]
    own_offset, own_slope, own_rms = fit_line([(gate["share"], gate["own_per_toggle"]) for gate in gates])
    enable_mean = sum(gate["enable_per_toggle"] for gate in gates) / len(gates)
    gate_pin = median([capacitance[gate["cell"]] for gate in gates])
    gate_pin_switching = 0.5 * volts ** 2 * (gate_pin + wire_per_pin) * 1e-15

    # Two cases of the tree: one that sheds only the pins taken off it, as the rebuilt tree of the
    # level did, and one that also sheds a leaf buffer's share for each pin.
    cases = {"pins": 0.0, "leaves": internal_per_pin}

    def saved_per_flop(share, case):
        return (flop_per_toggle + switching_per_pin) * (1 - share) + cases[case]

    def gate_cost(own_per_toggle, enable_per_toggle, case):
        return own_per_toggle + enable_per_toggle + gate_pin_switching + cases[case]

    def least_flops(cost, saved):
        return math.ceil(cost / saved) if saved > 0 else None

    for gate in gates:
        for case in cases:
            cost = gate_cost(gate["own_per_toggle"], gate["enable_per_toggle"], case)
            saved = saved_per_flop(gate["share"], case)
            gate[case] = (cost * gate["rate"], len(gate["flops"]) * saved * gate["rate"], least_flops(cost, saved))

    def below(gate, case):
        least = gate[case][2]
        return least is None or len(gate["flops"]) < least

    clock = max(gate["rate"] for gate in gates)
    basis = [
        ["flop clock pin, internal, per toggle", f"{flop_per_toggle * 1e15:.3f} fJ",
         f"{len(flop_points)} flops, fit rms {flop_rms * 1e6:.3f} uW, offset {flop_offset * 1e6:.3f} uW"],
        ["clock net switching, per flop pin and toggle", f"{switching_per_pin * 1e15:.3f} fJ",
         f"median of {len(leaf_switching)} leaf buffers that drive flops alone"],
        ["leaf buffer internal, per flop pin and toggle", f"{internal_per_pin * 1e15:.3f} fJ", "same buffers"],
        ["flop CLK pin, gate CLK pin, wire per pin", f"{flop_pin:.3f}, {gate_pin:.3f}, {wire_per_pin:.3f} fF",
         f"libraries at {volts:.2f} V, wire from the leaf switching"],
        ["gate CLK pin switching on the tree, per toggle", f"{gate_pin_switching * 1e15:.3f} fJ", "gate pin and wire"],
        ["gate internal and leakage, per toggle of CLK", f"{own_offset * 1e15:.3f} + {own_slope * 1e15:.3f} x share fJ",
         f"fit over {len(gates)} gates, rms {own_rms * 1e15:.3f} fJ"],
        ["enable logic that serves the gates alone, per toggle", f"{enable_mean * 1e15:.4f} fJ",
         f"mean of {len(gates)} gates, {len(reaches)} cells in all"],
    ]
    text = table(f"Figures of the payback ({args.signoff.name})", ["figure", "value", "from"], basis) + "\n"

    rows = []
    for share in ACTIVITIES:
        row = [f"{share:.2f}"]
        for case in cases:
            cost = gate_cost(own_offset + own_slope * share, enable_mean, case)
            saved = saved_per_flop(share, case)
            row += [f"{cost * clock * 1e6:.3f}", f"{saved * clock * 1e6:.3f}", least_flops(cost, saved) or "never"]
        rows.append(row)
    text += table(f"Least flops for a gate to pay, clock at {clock / 2e9:.2f} GHz",
                  ["share of cycles passed", "gate (uW)", "saved a flop (uW)", "least flops",
                   "gate, leaf share (uW)", "saved a flop, leaf share (uW)", "least flops, leaf share"], rows) + "\n"

    rows = []
    for low, high in BANDS:
        members = [gate for gate in gates if low <= gate["share"] < high]
        if not members:
            continue
        counts = sorted({len(gate["flops"]) for gate in members})
        rows.append([f"{low:.2f} to {min(high, 1.0):.2f}", len(members), sum(len(gate["flops"]) for gate in members),
                     f"{counts[0]} to {counts[-1]}",
                     sum(below(gate, "pins") for gate in members), sum(below(gate, "leaves") for gate in members),
                     f"{sum(g['pins'][0] for g in members) * 1e3:.4f}", f"{sum(g['pins'][1] for g in members) * 1e3:.4f}"])
    rows.append(["all", len(gates), sum(len(gate["flops"]) for gate in gates), "",
                 sum(below(gate, "pins") for gate in gates), sum(below(gate, "leaves") for gate in gates),
                 f"{sum(g['pins'][0] for g in gates) * 1e3:.4f}", f"{sum(g['pins'][1] for g in gates) * 1e3:.4f}"])
    text += table(f"Gates by the share of cycles they pass ({args.signoff.name})",
                  ["share", "gates", "flops", "flops a gate", "below", "below, leaf share", "gates (mW)", "saved (mW)"],
                  rows) + "\n"

    measured_gates = sum(g["own"] + g["switching"] for g in gates)
    text += (f"{len(gates)} gates draw {measured_gates * 1e3:.4f} mW in the sign-off, of which "
             f"{sum(g['switching'] for g in gates) * 1e3:.4f} mW switch their output nets. A gate is below when it "
             f"drives fewer flops than the least number at its own share. The power columns take the tree that "
             f"sheds pins alone.\n")

    # what the figures expect of all the gates together, against two sign-offs of the level
    if args.before:
        before = class_sums(read_instances(args.before / "power" / "instances.tsv"))
        after = class_sums(instances)
        rows = []
        expected_sums = defaultdict(float)
        for label in ("flops", "clock tree", "clock gates"):
            row = [label, f"{before[label]:.4f}", f"{after[label]:.4f}", f"{after[label] - before[label]:+.4f}"]
            for case in cases:
                if label == "flops":
                    value = -sum(len(g["flops"]) * (1 - g["share"]) * flop_per_toggle * g["rate"] for g in gates)
                elif label == "clock tree":
                    value = sum((gate_pin_switching + cases[case]
                                 - len(g["flops"]) * (switching_per_pin + cases[case])) * g["rate"] for g in gates)
                else:
                    value = sum(g["own"] + len(g["flops"]) * g["share"] * switching_per_pin * g["rate"] for g in gates)
                expected_sums[case] += value
                row.append(f"{value * 1e3:+.4f}")
            rows.append(row)
        rows.append(["sum", "", "", f"{sum(after[label] - before[label] for label in ('flops', 'clock tree', 'clock gates')):+.4f}"]
                    + [f"{expected_sums[case] * 1e3:+.4f}" for case in cases])
        text += "\n" + table(f"Clock power of the level, {args.before.name} against {args.signoff.name} (sign-off, mW)",
                             ["class", "before", "after", "change", "expected, pins", "expected, leaf share"], rows)

    print(text, end="")
    if args.out:
        args.out.write_text(text)


if __name__ == "__main__":
    main()
