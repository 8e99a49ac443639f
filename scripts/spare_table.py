#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d{2,})_(\d+)$")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SWAPPED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"spare table: FAIL: {message}")
    sys.exit(1)


def read_lef(files):
    sizes = {}
    directions = defaultdict(dict)
    sites = {}
    pin_boxes = defaultdict(dict)
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
        macro = pin = site = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if pin is None and macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif pin and words[0] == "RECT":
                # a pin with a shape that cannot be read gets no centre at all
                numbers = words[3:-1] if len(words) > 1 and words[1] == "MASK" else words[1:-1]
                try:
                    left, bottom, right, top = map(float, numbers)
                except ValueError:
                    pin_boxes[macro][pin] = None
                    continue
                box = pin_boxes[macro].get(pin, (left, bottom, right, top))
                if box:
                    pin_boxes[macro][pin] = (min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    centres = {macro: {pin: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for pin, box in boxes.items() if box}
               for macro, boxes in pin_boxes.items()}
    return sizes, directions, sites, centres


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        words = statement.replace("\\", "").split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", text, re.M):
        name, site, x, y, _, across, up, step_x, step_y = match.groups()
        rows.append((name, site, int(x) / scale, int(y) / scale, int(across or 1), int(up or 1),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))
    if not rows:
        fail(f"{path} has no ROW statement")
    if len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
        fail(f"{path} has a ROW statement that cannot be read")

    components = {}
    for words in statements(section(text, "COMPONENTS", path)):
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        location = None
        try:
            if place is not None:
                location = (int(words[place + 2]) / scale, int(words[place + 3]) / scale, words[place + 5])
            components[words[0]] = (words[1], location)
        except (IndexError, ValueError):
            fail(f"{path}: cannot read the component {' '.join(words[:8])}")

    nets = {}
    if re.search(r"^\s*NETS\s+\d+\s*;", text, re.M):
        for words in statements(section(text, "NETS", path)):
            end = words.index("+") if "+" in words else len(words)
            pins = []
            index = 1
            while index < end:
                if words[index] == "(" and index + 3 < end and words[index + 3] == ")":
                    pins.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            nets[words[0]] = pins
    else:
        nets = None

    # block pins by their placement point, for the distances of the ECO mode
    ports = {}
    if re.search(r"^\s*PINS\s+\d+\s*;", text, re.M):
        for words in statements(section(text, "PINS", path)):
            place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is not None and re.fullmatch(r"-?\d+", words[place + 2]):
                ports[words[0]] = (int(words[place + 2]) / scale, int(words[place + 3]) / scale)
    return rows, components, nets, ports


def cell_box(master, location, sizes):
    x, y, orientation = location
    width, height = sizes[master]
    if orientation in SWAPPED:
        width, height = height, width
    return x, y, x + width, y + height


def short(master):
    return re.sub(r"_ASAP7_75t_", "_", master)


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def by_master(counts):
    return ", ".join(f"{short(master)} {count}" for master, count in sorted(counts.items()))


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


def row_points(rows, sites):
    points = []
    for name, site, x, y, across, up, step_x, step_y in rows:
        if site not in sites and not (step_x and step_y):
            fail(f"row {name}: site {site} is in no LEF and the row has no step")
        site_width, site_height = sites.get(site, (step_x, step_y))
        width = across * step_x if step_x else site_width
        height = up * step_y if step_y else site_height
        points += [(x, y), (x + width, y), (x, y + height), (x + width, y + height)]
        for grid_y in range(math.ceil(y), math.floor(y + height) + 1):
            if grid_y >= y + height:
                continue
            points += [(float(grid_x), float(grid_y)) for grid_x in range(math.ceil(x), math.floor(x + width) + 1)]
    return points


# farthest point from its nearest centre, the first one in point order on a tie; a point is
# passed over once the centre nearest to the point before it is within the worst distance so far
def farthest(points, centres):
    worst = (-1.0, None, None)
    near = next(iter(centres.values()))
    for x, y in points:
        if math.hypot(x - near[0], y - near[1]) <= worst[0]:
            continue
        distance, group = min((math.hypot(x - centre[0], y - centre[1]), group) for group, centre in centres.items())
        near = centres[group]
        if distance > worst[0]:
            worst = (distance, (x, y), group)
    return worst


def spare_groups(components, nets, path, sizes, directions):
    groups = defaultdict(list)
    for name, (master, location) in components.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((name, master, location))
        elif name.startswith("spare_"):
            fail(f"{name} is not named spare_<group>_<index> with a group of two or more digits")
    if not groups:
        fail(f"{path} has no spare cell (spare_<group>_<index>)")
    if nets is None:
        fail(f"{path} has no NETS section to check the spare connections")
    errors = []
    for group, cells in groups.items():
        for name, master, location in cells:
            if master not in sizes or master not in directions:
                fail(f"{name}: {master} is in no LEF")
            if location is None:
                errors.append(f"{name} is not placed")
        ties = [name for name, master, _ in cells if TIE.match(master)]
        if len(ties) != 1:
            errors.append(f"group {group} has {len(ties)} tie cells, it needs one")
    if errors:
        fail("; ".join(errors))
    return groups


def nets_by_pin(nets):
    pin_nets = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_nets[(instance, pin)].append(net)
    return pin_nets


def tie_of(cells, directions, pin_nets):
    tie, tie_master = next((name, master) for name, master, _ in cells if TIE.match(master))
    tie_outputs = [pin for pin, direction in directions[tie_master].items() if direction == "OUTPUT"]
    return tie, {net for pin in tie_outputs for net in pin_nets[(tie, pin)]}


def tie_errors(groups, nets, directions):
    errors = []
    pin_nets = nets_by_pin(nets)
    for group, cells in sorted(groups.items()):
        tie, tie_nets = tie_of(cells, directions, pin_nets)
        if not tie_nets:
            errors.append(f"tie cell {tie} of group {group} drives no net")
        for name, master, _ in cells:
            if name == tie:
                continue
            for pin, direction in directions[master].items():
                if direction == "INPUT" and not set(pin_nets[(name, pin)]) & tie_nets:
                    on = ", ".join(pin_nets[(name, pin)]) or "no net"
                    errors.append(f"{name} pin {pin} is on {on}, not on the tie net of group {group}")
                elif direction == "OUTPUT":
                    for net in pin_nets[(name, pin)]:
                        others = [f"{instance}/{other}" for instance, other in nets[net] if (instance, other) != (name, pin)]
                        if others:
                            errors.append(f"{name} pin {pin} drives {net} to {', '.join(others[:3])}")
    return errors


# pin centre of a placed cell, or the placement point of a block pin, um
def pin_point(instance, pin, components, sizes, pin_centres, ports):
    if instance == "PIN":
        if pin not in ports:
            fail(f"block pin {pin} has no placement")
        return ports[pin]
    if instance not in components:
        fail(f"a net names {instance}, which is no component")
    master, location = components[instance]
    if location is None:
        fail(f"{instance} is not placed")
    centre = pin_centres.get(master, {}).get(pin)
    if master not in sizes or centre is None:
        fail(f"{master} pin {pin} has no readable shape in any LEF")
    x, y, orientation = location
    width, height = sizes[master]
    px, py = centre
    offsets = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
               "W": (height - py, px), "E": (py, width - px), "FE": (height - py, width - px), "FW": (py, px)}
    if orientation not in offsets:
        fail(f"{instance} has the orientation {orientation}")
    dx, dy = offsets[orientation]
    return x + dx, y + dy


def by_kind(cells):
    counts = Counter(kind(master) for _, master, _ in cells)
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"


def listed(names, limit=3):
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# spares that the ECO's DEF connects, against the release DEF that placed them
def eco_usage(args, sizes, directions, pin_centres, components, nets, ports):
    _, base_components, base_nets, _ = read_def(args.base)
    base_groups = spare_groups(base_components, base_nets, args.base, sizes, directions)
    errors = tie_errors(base_groups, base_nets, directions)
    if errors:
        fail(f"{args.base}: " + "; ".join(errors))
    groups = spare_groups(components, nets, args.def_file, sizes, directions)
    if sorted(groups) != sorted(base_groups):
        fail(f"groups differ: {args.base} has {len(base_groups)}, {args.def_file} has {len(groups)}")

    # a metal-only change keeps every cell, its master and its place
    added = sorted(set(components) - set(base_components))
    removed = sorted(set(base_components) - set(components))
    moved = sorted(name for name in set(components) & set(base_components) if components[name] != base_components[name])
    problems = [f"cells {what}: {count} ({listed(names)})" for count, what, names in
                ((len(added), "added", added), (len(removed), "removed", removed),
                 (len(moved), "moved or given another master", moved)) if count]

    pin_nets = nets_by_pin(nets)
    base_pin_nets = nets_by_pin(base_nets)
    used_rows = []
    group_rows = []
    totals = Counter()
    worst = (-1.0, "")
    for group, cells in sorted(groups.items(), key=lambda item: int(item[0])):
        tie, tie_nets = tie_of(cells, directions, pin_nets)
        if not tie_nets:
            fail(f"tie cell {tie} of group {group} drives no net in {args.def_file}")
        spares = {name for name, _, _ in cells}
        other_loads = [f"{instance}/{pin}" for net in sorted(tie_nets) for instance, pin in nets[net]
                       if instance not in spares]
        left = []
        for name, master, location in sorted(cells, key=lambda cell: int(SPARE.match(cell[0]).group(2))):
            if name == tie:
                continue
            inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
            outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
            off_tie = [pin for pin in inputs if not set(pin_nets[(name, pin)]) & tie_nets]
            driving = [pin for pin in outputs for net in pin_nets[(name, pin)]
                       if any(instance != name for instance, _ in nets[net])]
            if not off_tie and not driving:
                left.append((name, master, location))
                continue
            changed = [pin for pin in inputs + outputs if sorted(pin_nets[(name, pin)]) != sorted(base_pin_nets[(name, pin)])]
            floating = [pin for pin in inputs if not pin_nets[(name, pin)]]
            if floating:
                problems.append(f"{name} input {', '.join(floating)} on no net")

            # farthest pin of another cell on the nets that the spare joins
            joined = sorted({net for pin in inputs + outputs for net in pin_nets[(name, pin)]} - tie_nets)
            far = (-1.0, "")
            for net in joined:
                own = next(pin for instance, pin in nets[net] if instance == name)
                x, y = pin_point(name, own, components, sizes, pin_centres, ports)
                for instance, pin in nets[net]:
                    if instance == name:
                        continue
                    other_x, other_y = pin_point(instance, pin, components, sizes, pin_centres, ports)
                    distance = abs(other_x - x) + abs(other_y - y)
                    if distance > far[0]:
                        far = (distance, f"port {pin}" if instance == "PIN" else f"{instance}/{pin}")
            if far[0] > worst[0]:
                worst = (far[0], f"{name} to {far[1]}")
            used_rows.append([group, name, short(master), ", ".join(off_tie) or "none", ", ".join(driving) or "none",
                              ", ".join(changed) or "none", ", ".join(joined) or "none",
                              far[1] or "none", f"{far[0]:.2f}" if far[1] else "-"])
        used = len(cells) - 1 - len(left)
        totals.update(used=used, left=len(left))
        group_rows.append([group, len(cells) - 1, used, len(left), by_kind(left),
                           listed(other_loads) if other_loads else "none"])

    if not used_rows:
        used_rows.append(["-", "none"] + ["-"] * 7)
    header = ["group", "spare", "cell", "inputs off the tie net", "outputs driving", "pins changed from the base",
              "nets joined", "farthest pin", "Manhattan distance (um)"]
    caption = f"{args.def_file.name} against {args.base.name}"
    text = table(f"Spare cells used, {caption}", header, used_rows) + "\n"
    text += table(f"Spare cells left by group, tie cells not counted, {caption}",
                  ["group", "spares", "used", "left", "left by kind", "other loads on the tie net"], group_rows) + "\n"
    summary = [["groups", len(groups)], ["spares other than tie cells", totals["used"] + totals["left"]],
               ["used", totals["used"]], ["left", totals["left"]],
               ["cells added, removed, moved or given another master", len(added) + len(removed) + len(moved)],
               ["largest Manhattan distance to a pin on a joined net (um)", f"{worst[0]:.2f}" if worst[1] else "-"],
               ["between", worst[1] or "-"]]
    text += table(f"Spare-cell use, {caption}", ["item", "value"], summary)
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    if problems:
        fail("; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="spare-cell groups of a placed DEF and their coverage of the rows")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--max-distance", type=float, help="largest distance to a group centre, um")
    parser.add_argument("--out", type=Path, help="reStructuredText file")
    parser.add_argument("--base", type=Path,
                        help="DEF of the release whose spares an ECO's DEF (--def) uses, to report their use")
    args = parser.parse_args()

    sizes, directions, sites, pin_centres = read_lef(args.lef)
    rows, components, nets, ports = read_def(args.def_file)
    if args.base:
        if args.max_distance is not None:
            fail("--max-distance checks the group table, which --base does not print")
        eco_usage(args, sizes, directions, pin_centres, components, nets, ports)
        return

    groups = spare_groups(components, nets, args.def_file, sizes, directions)
    errors = tie_errors(groups, nets, directions)
    if errors:
        fail("; ".join(errors))

    # group table
    centres = {}
    group_rows = []
    all_masters = Counter()
    area = 0.0
    for group, cells in sorted(groups.items(), key=lambda item: int(item[0])):
        boxes = [cell_box(master, location, sizes) for _, master, location in cells]
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[group] = ((left + right) / 2, (bottom + top) / 2)
        masters = Counter(master for _, master, _ in cells)
        all_masters.update(masters)
        area += sum(sizes[master][0] * sizes[master][1] for _, master, _ in cells)
        group_rows.append([group, f"{centres[group][0]:.2f}", f"{centres[group][1]:.2f}",
                           f"{right - left:.2f} x {top - bottom:.2f}", len(cells), by_master(masters)])

    # coverage over the rows, by any group and by the groups that hold each kind of cell
    points = row_points(rows, sites)
    worst = farthest(points, centres)
    kinds = defaultdict(set)
    for group, cells in groups.items():
        for _, master, _ in cells:
            kinds[kind(master)].add(group)
    reach_rows = []
    for name, holders in sorted(kinds.items()):
        distance, (x, y), group = farthest(points, {group: centres[group] for group in holders})
        count = sum(kind(master) == name for master in all_masters.elements())
        reach_rows.append([name, len(holders), count, f"{distance:.2f}", f"{x:.2f}, {y:.2f}", group])

    # share of the placed cells other than fill, decap and taps
    placed = [master for master, location in components.values() if location and not PHYSICAL.match(master)]
    spares = sum(len(cells) for cells in groups.values())

    header = ["group", "x (um)", "y (um)", "box (um)", "cells", "cells by master"]
    text = table(f"Spare-cell groups, {args.def_file.name}", header, group_rows) + "\n"
    summary = [["groups", len(groups)], ["spare cells", spares],
               ["placed cells other than fill, decap and taps", len(placed)],
               ["spare share of them (%)", f"{100.0 * spares / len(placed):.2f}"],
               ["cells by master", by_master(all_masters)], ["spare area (um2)", f"{area:.3f}"],
               ["largest distance to a group centre (um)", f"{worst[0]:.2f}"],
               ["at (um)", f"{worst[1][0]:.2f}, {worst[1][1]:.2f} (nearest group {worst[2]})"]]
    text += table(f"Spare-cell summary, {args.def_file.name}", ["item", "value"], summary) + "\n"
    text += table(f"Reach of each kind of spare cell, {args.def_file.name}",
                  ["kind", "groups", "cells", "largest distance to a group centre (um)", "at (um)", "nearest group"],
                  reach_rows)
    print(text, end="")
    if args.out:
        args.out.write_text(text)

    if args.max_distance is not None and worst[0] > args.max_distance:
        fail(f"a row point at {worst[1][0]:.2f}, {worst[1][1]:.2f} um is {worst[0]:.2f} um from the nearest "
             f"group centre, above {args.max_distance:g} um")


if __name__ == "__main__":
    main()
