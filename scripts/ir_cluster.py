#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_BUFFER = re.compile(r"^(clkbuf_|clk_root|clock_macro_)")
REGISTER = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VIA_NAME = re.compile(r"^via(\d)_?(\d)", re.I)
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SHAPE = re.compile(rf"^(?:\+\s*ROUTED|NEW)\s+(\w+)\s+(\d+)\s*(?:\+\s*SHAPE\s+(\w+))?\s*{POINT}\s*(?:{POINT}|(\S+))\s*;?$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RC = re.compile(r"^set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)")


def fail(message):
    print(f"ir cluster: FAIL: {message}")
    sys.exit(1)


def read_lef(files):
    sizes = {}
    blocks = set()
    widths = {}
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
        macro = layer = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "WIDTH":
                widths.setdefault(layer, float(words[1]))
            elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "COVER"):
                blocks.add(macro)
            elif macro and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
    return sizes, blocks, widths


def read_rc(path):
    # per micron at the layer's minimum width, and per cut
    if not path.is_file():
        fail(f"{path} not found")
    wires = {}
    cuts = {}
    for line in path.read_text().splitlines():
        match = RC.match(line.strip())
        if match:
            kind, layer, value = match.groups()
            (wires if kind == "layer" else cuts)[layer] = float(value) * 1e3
    if not wires or not cuts:
        fail(f"{path} sets no layer or via resistance")
    return wires, cuts


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path, net):
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    components = []
    for line in section(text, "COMPONENTS", path).splitlines():
        line = line.strip()
        if not line.startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            fail(f"{path}: cannot read component line {line[:80]!r}")
        name, master, _, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))

    # cut layer and cuts of every via, by rule or by rectangles
    vias = {}
    for entry in section(text, "VIAS", path).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", entry)
        if layers:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[words[1]] = (layers.group(1), count)
        else:
            cut_layers = Counter(re.findall(r"\+\s*RECT\s+(V\d+)\s", entry))
            if len(cut_layers) != 1:
                fail(f"{path}: via {words[1]} has cuts on {len(cut_layers)} layers")
            vias[words[1]] = next(iter(cut_layers.items()))

    nets = section(text, "SPECIALNETS", path)
    start = re.search(rf"^\s*-\s+{re.escape(net)}\s", nets, re.M)
    if not start:
        fail(f"{path} has no special net {net}")
    end = re.search(r"^\s*-\s+\S+", nets[start.end():], re.M)
    body = nets[start.end():start.end() + end.start()] if end else nets[start.end():]
    wires = []
    points = []
    for line in body.splitlines():
        line = line.strip()
        if not (line.startswith("NEW") or line.startswith("+ ROUTED")):
            continue
        match = SHAPE.match(line)
        if not match:
            fail(f"{path}: cannot read the {net} shape {line[:80]!r}")
        layer, width, shape, x0, y0, x1, y1, via = match.groups()
        if via:
            if via not in vias:
                fail(f"{path}: {net} uses via {via}, which the VIAS section does not define")
            points.append((layer, int(x0) / dbu, int(y0) / dbu, via))
        else:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append((layer, int(width) / dbu, shape, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    return components, vias, wires, points


def read_power(path):
    if not path.is_file():
        fail(f"{path} not found")
    power = {}
    with path.open(newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                power[row[0].replace("\\", "")] = tuple(float(value) for value in row[2:6])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {row}")
    return power


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} not found")
    nodes = {}
    with path.open(newline="") as table:
        rows = csv.DictReader(table)
        for number, row in enumerate(rows, start=2):
            try:
                nodes.setdefault(row["Instance"].replace("\\", ""), []).append(
                    (float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{number}: cannot parse {row}")
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


def read_stack_currents(path, rail_ys):
    # current from each strap into the band's stacks, by the sign-off's own report
    if not path.is_file():
        fail(f"{path} not found")
    currents = {}
    with path.open(newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or len(header) != 7:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                fail(f"{path}:{number}: cannot parse {row}")
            if {row[0], row[3]} != {"M6", "M7"}:
                continue
            try:
                x, y, current = float(row[1]), round(float(row[2]), 3), float(row[6])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {row}")
            if y in rail_ys:
                currents[round(x, 3), y] = currents.get((round(x, 3), y), 0.0) + current
    if not currents:
        fail(f"{path} holds no current from M6 to M7 on the rails")
    return currents


def read_supply(path):
    if not path.is_file():
        fail(f"{path} not found")
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", path.read_text())
    if not match:
        fail(f"{path} gives no supply voltage")
    return float(match.group(1))


def solve(length_positions, loads, stacks, ohms_per_um):
    # drop along one rail piece: loads and stack conductances on a resistive line (Thomas algorithm)
    positions = sorted(set(length_positions) | set(loads) | set(stacks))
    if not positions:
        return {}
    count = len(positions)
    lower = [0.0] * count
    diagonal = [0.0] * count
    upper = [0.0] * count
    right = [loads.get(x, 0.0) for x in positions]
    for index in range(count - 1):
        span = positions[index + 1] - positions[index]
        conductance = 1.0 / (ohms_per_um * max(span, 1e-4))
        diagonal[index] += conductance
        diagonal[index + 1] += conductance
        upper[index] = -conductance
        lower[index + 1] = -conductance
    for index, x in enumerate(positions):
        if x in stacks:
            diagonal[index] += 1.0 / stacks[x]
    if not stacks:
        fail("a rail piece with load has no stack to the straps")
    for index in range(1, count):
        factor = lower[index] / diagonal[index - 1]
        diagonal[index] -= factor * upper[index - 1]
        right[index] -= factor * right[index - 1]
    drops = [0.0] * count
    drops[-1] = right[-1] / diagonal[-1]
    for index in range(count - 2, -1, -1):
        drops[index] = (right[index] - upper[index] * drops[index + 1]) / diagonal[index]
    return dict(zip(positions, drops))


def drop_at(profile, x):
    positions = sorted(profile)
    for left, right in zip(positions, positions[1:]):
        if left <= x <= right:
            share = (x - left) / (right - left) if right > left else 0.0
            return profile[left] + share * (profile[right] - profile[left])
    return profile[positions[0]] if x < positions[0] else profile[positions[-1]]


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


def kind_of(name, master):
    if CLOCK_BUFFER.match(name):
        return "clock buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(REGISTER):
        return "flops"
    return "other cells"


def main():
    parser = argparse.ArgumentParser(description="current, clock buffers and grid at the worst static drop of a level's standard-cell rows")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="final DEF of the level")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="technology LEF first, then the cell and block LEFs")
    parser.add_argument("--rc", required=True, type=Path, help="the kit's set_layer_rc script")
    parser.add_argument("--net", default="VDD", choices=["VDD", "VSS"])
    parser.add_argument("--point", nargs=2, type=float, metavar=("X", "Y"), help="study this rail point instead of the worst one")
    parser.add_argument("--segments", type=int, default=8, help="rail segments to list")
    parser.add_argument("--out", type=Path, help="reStructuredText file")
    args = parser.parse_args()

    sizes, blocks, min_widths = read_lef(args.lef)
    wire_ohms, cut_ohms = read_rc(args.rc)
    components, vias, wires, points = read_def(args.def_file, args.net)
    power = read_power(args.signoff / "power" / "instances.tsv")
    nodes = read_voltages(args.signoff / "ir" / f"{args.net}.voltage.csv")
    supply = read_supply(args.signoff / "ir" / "VDD.log")
    log_drop = re.search(r"Worstcase IR drop:\s*(\S+)", (args.signoff / "ir" / f"{args.net}.log").read_text())
    if not log_drop:
        fail(f"{args.signoff / 'ir' / (args.net + '.log')} gives no worst drop")
    ground = args.net == "VSS"

    # rails: M1 and M2 followpins of the net tied by a cut array along their length
    rails = defaultdict(list)
    for layer, width, shape, x0, y0, x1, y1 in wires:
        if shape == "FOLLOWPIN" and y0 == y1:
            rails[y0].append((layer, width, min(x0, x1), max(x0, x1)))
    if not rails:
        fail(f"{args.def_file}: {args.net} has no followpin rail")
    tied = defaultdict(list)
    for layer, x, y, via in points:
        if layer == "M1" and y in rails and vias[via][0] == "V1":
            tied[y].append(x)
    rail_layers = sorted({layer for pieces in rails.values() for layer, _, _, _ in pieces})
    if rail_layers != ["M1", "M2"]:
        fail(f"{args.net} rails are on {rail_layers}; the model takes M1 and M2 rails")
    pieces = {}
    for y, shapes in rails.items():
        spans = defaultdict(dict)
        for layer, width, x0, x1 in shapes:
            spans[x0, x1][layer] = width
        for (x0, x1), widths in spans.items():
            if set(widths) != {"M1", "M2"}:
                fail(f"{args.net} rail at y {y:.3f} from x {x0:.3f} has {sorted(widths)} alone")
            if not any(abs(x - (x0 + x1) / 2) < 1.0 for x in tied[y]):
                fail(f"{args.net} rail at y {y:.3f} from x {x0:.3f} has no M1 to M2 cut array")
            conductance = sum(widths[layer] / (wire_ohms[layer] * min_widths[layer]) for layer in widths)
            pieces[y, x0, x1] = 1.0 / conductance

    # stacks from a rail up to a strap, one resistance each from cut counts
    straps = sorted(((x0, width) for layer, width, shape, x0, y0, x1, y1 in wires
                     if shape == "STRIPE" and x0 == x1 and layer == "M7"))
    stacks = defaultdict(dict)
    stack_layers = defaultdict(set)
    for layer, x, y, via in points:
        cut_layer, cuts = vias[via]
        if cut_layer == "V1" or y not in rails:
            continue
        stacks[y].setdefault(x, 0.0)
        stacks[y][x] += cut_ohms[cut_layer] / cuts
        stack_layers[y, x].add((cut_layer, cuts))
    layer_sets = Counter(tuple(sorted(value)) for value in stack_layers.values())
    if not stacks:
        fail(f"{args.net} has no via stack on its rails")

    # cells on their supply rail
    loads = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(list)
    unplaced = []
    cell_count = 0
    for name, master, x, y, orient in components:
        if master in blocks or PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no size in the LEF files for {master}")
        width, height = sizes[master]
        top_pin = orient in ("N", "FN") if not ground else orient in ("FS", "S")
        rail_y = round(y + height if top_pin else y, 4)
        centre = round(x + width / 2, 4)
        piece = next(((py, x0, x1) for py, x0, x1 in pieces if abs(py - rail_y) < 1e-4 and x0 <= centre <= x1), None)
        watts = power.get(name)
        if watts is None:
            fail(f"{name} has no row in the power table")
        if piece is None:
            if watts[3] > 0:
                unplaced.append(name)
            continue
        current = watts[3] / supply
        loads[piece][centre] += current
        cells[piece].append((centre, name, master, watts, current))
        cell_count += 1
    if unplaced:
        fail(f"{len(unplaced)} cells that draw current sit on no {args.net} rail, first {unplaced[0]}")

    def piece_stacks(piece, extra=None, cut_ohms_override=None):
        y, x0, x1 = piece
        found = {x: ohms for x, ohms in stacks.get(y, {}).items() if x0 <= x <= x1}
        if cut_ohms_override is not None:
            found = {x: cut_ohms_override for x in found}
        for x in extra or []:
            found[x] = next(iter(found.values()))
        return found

    rail_ohms = dict(pieces)

    def model(piece, piece_loads=None, extra=None, stack_ohms=None):
        y, x0, x1 = piece
        return solve([x0, x1], piece_loads if piece_loads is not None else loads[piece],
                      piece_stacks(piece, extra, stack_ohms), rail_ohms[piece])

    # worst standard-cell node, or the node nearest the point asked for
    masters = {name: master for name, master, _, _, _ in components}
    cell_nodes = []
    for name, found in nodes.items():
        if name not in power or masters.get(name) in blocks:
            continue
        for x, y, volts in found:
            drop = volts if ground else supply - volts
            cell_nodes.append((drop, x, y, name))
    if not cell_nodes:
        fail("no voltage node belongs to a standard cell")
    if args.point:
        px, py = args.point
        worst = min(cell_nodes, key=lambda node: (abs(node[1] - px) + abs(node[2] - py), -node[0]))
    else:
        worst = max(cell_nodes)
    drop, wx, wy, wname = worst
    piece = next(((y, x0, x1) for y, x0, x1 in pieces if abs(y - wy) < 1e-3 and x0 <= wx <= x1), None)
    if piece is None:
        fail(f"node of {wname} at ({wx:.3f}, {wy:.3f}) lies on no {args.net} rail of the DEF")
    here = sorted(piece_stacks(piece))
    left = max((x for x in here if x <= wx), default=None)
    right = min((x for x in here if x >= wx), default=None)
    if left is None or right is None:
        fail(f"the point at x {wx:.3f} is not between two stacks")

    # measured drop along the rail, and at the nodes next to each stack
    rail_nodes = sorted((x, (v if ground else supply - v), name) for name, found in nodes.items()
                        if name in power and masters.get(name) not in blocks for x, y, v in found if abs(y - wy) < 1e-3 and piece[1] <= x <= piece[2])
    near_left = min(rail_nodes, key=lambda node: abs(node[0] - left))
    near_right = min(rail_nodes, key=lambda node: abs(node[0] - right))

    def misfit(scale):
        rail_ohms[piece] = pieces[piece] * scale
        profile = model(piece)
        errors = [drop_at(profile, x) - measured for x, measured, _ in rail_nodes]
        return (sum(error * error for error in errors) / len(errors)) ** 0.5, errors, profile

    kit_rms, kit_errors, kit_profile = misfit(1.0)
    kit_modelled = drop_at(kit_profile, wx)

    # The solver's M1 to M2 cut edges also carry current along the rail, so its rail conducts
    # better than the two wires alone. One factor on the rail resistance, fitted to the
    # sign-off's own voltages on this rail, takes that in.
    low, high = 0.3, 1.5
    for _ in range(40):
        first, second = low + (high - low) / 3, high - (high - low) / 3
        if misfit(first)[0] < misfit(second)[0]:
            high = second
        else:
            low = first
    scale = (low + high) / 2
    rms, errors, profile = misfit(scale)
    for each in pieces:
        rail_ohms[each] = pieces[each] * scale
    modelled = drop_at(profile, wx)

    lines = []
    lines.append(f"{args.net}: sign-off worst drop {float(log_drop.group(1)) * 1e3:.2f} mV over all nodes; "
                 f"worst in the standard-cell rows {drop * 1e3:.2f} mV at {wname} ({wx:.3f}, {wy:.3f}) "
                 f"on a supply of {supply:.2f} V.")
    lines.append(f"The rail at y {wy:.3f} runs from x {piece[1]:.3f} to {piece[2]:.3f} um, M1 and M2 of "
                 f"{min_widths['M1']:.3f} um in parallel, {pieces[piece]:.1f} ohm/um. Its stacks on either "
                 f"side of the point stand at x {left:.3f} and {right:.3f} um ({right - left:.3f} um apart, "
                 f"the point {wx - left:.3f} and {right - wx:.3f} um from them).")
    stack_text = "; ".join(", ".join(f"{layer} {cuts} cut{'s' if cuts > 1 else ''}" for layer, cuts in layers)
                           + f" ({count} stacks)" for layers, count in layer_sets.most_common())
    lines.append(f"Stacks of {args.net} (rail to M7): {stack_text}; {piece_stacks(piece)[left]:.1f} ohm each from "
                 f"the kit's cut resistances. M7 straps of {args.net}: {len(straps)}, {straps[0][1]:.3f} um wide, "
                 f"pitch {straps[1][0] - straps[0][0]:.3f} um.")
    stack_currents = read_stack_currents(args.signoff / "ir" / f"{args.net}.current.csv", {round(y, 3) for y in rails})
    by_strap = defaultdict(float)
    for (x, y), current in stack_currents.items():
        by_strap[x] += current
    beside = [stack_currents.get((round(x, 3), round(wy, 3))) for x in (left, right)]
    if None in beside:
        fail(f"the current report has no M6 to M7 current at the stacks at x {left:.3f} and {right:.3f}")
    strap_mean = sum(by_strap.values()) / len(by_strap)
    ranked = sorted(by_strap.values(), reverse=True)
    lines.append(f"The sign-off's current report gives {beside[0] * 1e6:.1f} and {beside[1] * 1e6:.1f} uA through "
                 f"these two stacks (band mean {1e6 * sum(stack_currents.values()) / len(stack_currents):.1f} uA a stack), "
                 f"and the band's rails draw {by_strap[round(left, 3)] * 1e6:.0f} and {by_strap[round(right, 3)] * 1e6:.0f} uA "
                 f"from the two straps (mean {strap_mean * 1e6:.0f} uA, most {ranked[0] * 1e6:.0f} uA, "
                 f"{len(by_strap)} straps).")
    lines.append(f"Measured drop next to the stacks {near_left[1] * 1e3:.2f} mV (x {near_left[0]:.3f}) and "
                 f"{near_right[1] * 1e3:.2f} mV (x {near_right[0]:.3f}); along the rail to the point "
                 f"{(drop - near_left[1]) * 1e3:.2f} and {(drop - near_right[1]) * 1e3:.2f} mV more.")
    lines.append(f"With the wires' own {pieces[piece]:.1f} ohm/um the rail model gives {kit_modelled * 1e3:.2f} mV at "
                 f"the point against {drop * 1e3:.2f} mV from sign-off ({kit_rms * 1e3:.3f} mV rms over the "
                 f"{len(rail_nodes)} nodes of the rail). Fitted to the sign-off's voltages, the rail takes "
                 f"{pieces[piece] * scale:.1f} ohm/um (factor {scale:.3f}), and the model gives {modelled * 1e3:.2f} mV "
                 f"at the point, {rms * 1e3:.3f} mV rms and {max(abs(e) for e in errors) * 1e3:.3f} mV at most off. "
                 f"The figures below use the fitted rail.")
    text = "\n".join(lines) + "\n\n"

    # draw of each rail segment between stacks, with the sign-off's worst node in it
    measured_on = defaultdict(list)
    for name, found in nodes.items():
        if name not in power or masters.get(name) in blocks:
            continue
        for x, y, volts in found:
            measured_on[round(y, 3)].append((x, volts if ground else supply - volts))
    segments = []
    for each in pieces:
        positions = sorted(piece_stacks(each))
        for x0, x1 in zip(positions, positions[1:]):
            members = [cell for cell in cells[each] if x0 <= cell[0] < x1]
            current = sum(cell[4] for cell in members)
            clocks = [cell for cell in members if kind_of(cell[1], cell[2]) == "clock buffers"]
            segments.append((current, each, x0, x1, members, clocks))
    segments.sort(key=lambda item: -item[0])
    average = sum(item[0] for item in segments) / len(segments)
    rows = []
    for current, each, x0, x1, members, clocks in segments[:args.segments]:
        modelled_peak = max(drop for x, drop in model(each).items() if x0 <= x <= x1)
        measured_peak = max((drop for x, drop in measured_on[round(each[0], 3)] if x0 <= x <= x1), default=0.0)
        masters = ", ".join(f"{count} {master.split('_')[0]}" for master, count in Counter(c[2] for c in clocks).most_common())
        rows.append([f"{each[0]:.3f}", f"{x0:.3f} to {x1:.3f}", len(members), f"{current * 1e6:.1f}",
                     f"{sum(c[4] for c in clocks) * 1e6:.1f}", masters or "-", f"{measured_peak * 1e3:.2f}",
                     f"{modelled_peak * 1e3:.2f}"])
    text += table(f"{args.net} rail segments between stacks with the most current ({len(segments)} segments, "
                  f"{average * 1e6:.1f} uA on average)",
                  ["rail y (um)", "x (um)", "cells", "current (uA)", "clock buffers (uA)", "clock buffers",
                   "sign-off peak (mV)", "model peak (mV)"], rows) + "\n"

    # the studied segment and the rows around it
    members = [cell for cell in cells[piece] if left <= cell[0] < right]
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for centre, name, master, watts, current in members:
        row = kinds[kind_of(name, master)]
        row[0] += 1
        row[1] += watts[0]
        row[2] += watts[1]
        row[3] += current
    rows = [[kind, count, f"{internal * 1e6:.2f}", f"{switching * 1e6:.2f}", f"{current * 1e6:.1f}",
             f"{100 * current / sum(r[3] for r in kinds.values()):.0f}"]
            for kind, (count, internal, switching, current) in sorted(kinds.items(), key=lambda item: -item[1][3])]
    text += table(f"Cells on the {args.net} rail at y {wy:.3f} between x {left:.3f} and {right:.3f} um",
                  ["kind", "cells", "internal (uW)", "switching (uW)", "current (uA)", "share (%)"], rows) + "\n"

    # clock buffers within two rails of the same net on either side
    pitch = min(abs(a - b) for a in rails for b in rails if a != b)
    around = []
    for each, found in cells.items():
        if abs(each[0] - wy) > 2 * pitch + 1e-4:
            continue
        for centre, name, master, watts, current in found:
            if left <= centre < right and kind_of(name, master) == "clock buffers":
                around.append((each[0], centre, name, master, watts, current))
    around.sort(key=lambda item: (item[0], item[1]))
    rows = [[name, master, f"{y:.3f}", f"{centre:.3f}", f"{watts[0] * 1e6:.2f}", f"{watts[1] * 1e6:.2f}",
             f"{current * 1e6:.1f}"] for y, centre, name, master, watts, current in around]
    text += table(f"Clock buffers between the two stacks on the {args.net} rails from y {wy - 2 * pitch:.3f} to "
                  f"{wy + 2 * pitch:.3f} um", ["buffer", "cell", "rail y", "x", "internal (uW)", "switching (uW)",
                                               "current (uA)"], rows) + "\n"

    # changes to the studied rail, by the same model
    def peak(profile, x0=left, x1=right):
        return max(drop_at(profile, x0 + (x1 - x0) * step / 200) for step in range(201))

    clocks = sorted((cell for cell in members if kind_of(cell[1], cell[2]) == "clock buffers"), key=lambda cell: -cell[4])
    elsewhere = max(max(drop for x, drop in profile.items() if not left <= x <= right),
                    max((max(model(each).values()) for each in pieces if each != piece and loads[each]), default=0.0))
    cases = [("as built", peak(profile), elsewhere)]

    without = dict(loads[piece])
    for centre, name, master, watts, current in clocks:
        without[centre] -= current
    cases.append(("the segment's clock buffers drawing nothing", peak(model(piece, without)), None))

    # every clock buffer but the largest moved to a rail of its own, in the same column
    moved = dict(without)
    if clocks:
        moved[clocks[0][0]] = moved.get(clocks[0][0], 0.0) + clocks[0][4]
    worst_other = 0.0
    others = sorted((each for each in pieces if each != piece and each[1] <= wx <= each[2]), key=lambda each: abs(each[0] - wy))
    for (centre, name, master, watts, current), each in zip(clocks[1:], others):
        taken = dict(loads[each])
        taken[centre] = taken.get(centre, 0.0) + current
        worst_other = max(worst_other, peak(model(each, taken)))
    cases.append((f"the largest clock buffer left, the other {max(len(clocks) - 1, 0)} each on a rail of its own",
                  peak(model(piece, moved)), worst_other))

    under = dict(without)
    for centre, name, master, watts, current in clocks:
        target = left if centre - left <= right - centre else right
        under[target] = under.get(target, 0.0) + current
    cases.append(("the segment's clock buffers moved beside the nearer stack", peak(model(piece, under)), None))
    cases.append(("one more stack midway (a strap of the net there)",
                  peak(model(piece, extra=[round((left + right) / 2, 4)])), None))
    halved = 0.0
    for each in pieces:
        if not loads[each]:
            continue
        positions = sorted(piece_stacks(each))
        midpoints = [round((a + b) / 2, 4) for a, b in zip(positions, positions[1:])]
        halved = max(halved, max(model(each, extra=midpoints).values()))
    cases.append(("straps of the net at half the pitch over the whole band", halved, halved))

    stack_now = piece_stacks(piece)[left]
    v5 = [cuts for layer, cuts in stack_layers[wy, left] if layer == "V5"]
    if v5:
        two_cuts = stack_now - cut_ohms["V5"] / v5[0] + cut_ohms["V5"] / (2 * v5[0])
        cases.append((f"V5 with {2 * v5[0]} cuts ({two_cuts:.1f} ohm a stack)", peak(model(piece, stack_ohms=two_cuts)), None))
    rows = [[label, f"{value * 1e3:.2f}", f"{100 * value / supply:.2f}", "-" if other is None else f"{other * 1e3:.2f}"]
            for label, value, other in cases]
    text += table(f"Peak drop between the two stacks on the {args.net} rail at y {wy:.3f} um by the rail model",
                  ["case", "drop (mV)", "drop (%)", "worst elsewhere (mV)"], rows)
    text += (f"\nThe model is a line of the rail's resistance with a stack resistance at each stack and each cell's "
             f"sign-off power drawn at its centre; rails of one net meet only at the M7 straps, which the model "
             f"holds at the supply. {cell_count} cells were placed on rails.\n")

    print(text, end="")
    if args.out:
        args.out.write_text(text)


if __name__ == "__main__":
    main()
