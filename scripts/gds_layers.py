#!/usr/bin/env python3

import argparse
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

import klayout.db as db

# marker layers that the kit lists with a drawing purpose but that make no mask
MARKERS = {"BOUNDARY", "TEXT", "SRAMDRC"}

# both layouts, read once before the workers are forked
SOURCES = {}
STORE = None


def fail(message):
    print(f"gds layers: FAIL: {message}")
    sys.exit(1)


def read_names(kit):
    properties = kit / "KLayout" / "asap7.lyp"
    technology = kit / "KLayout" / "asap7.lyt"
    names = {}
    try:
        for node in ElementTree.parse(properties).iter("properties"):
            source = re.match(r"^(\d+)/(\d+)@", node.findtext("source") or "")
            name = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$", node.findtext("name") or "")
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
        mapping = list(ElementTree.parse(technology).getroot().iter("layer-map"))
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer names: {error}")
    if not names:
        fail(f"{properties} names no layer")

    # the LEF/DEF layer map fills in what the display list leaves out, such as the die area
    for node in mapping:
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", node.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def short_name(name):
    return re.sub(r"\s+drawing$", "", name)


def is_mask(name):
    if name is None:
        return None
    return name.endswith(" drawing") and short_name(name) not in MARKERS


def read_layout(path, top_name):
    if not path.is_file():
        fail(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, top


# flat shape count of every layer, from each cell's own shapes times its placements under the top
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(layout.cell(index).shapes(layer).size() * count
                                                  for index, count in placements.items())
    return counts, placements


# layers that hold any label under the top, since a region drops texts
def text_layers(layout, placements):
    keys = set()
    for layer in layout.layer_indexes():
        if any(next(iter(layout.cell(index).shapes(layer).each(db.Shapes.STexts)), None) for index in placements):
            info = layout.get_info(layer)
            keys.add((info.layer, info.datatype))
    return keys


# cells whose own shapes or instances differ, by name, as a pointer to where a change sits
def cell_differences(old_top, new_top):
    differing = set()
    only_old, only_new = [], []
    errors = []
    current = [None]

    def guarded(action):
        def handler(*arguments):
            try:
                action(*arguments)
            except Exception as error:
                errors.append(repr(error))
        return handler

    diff = db.LayoutDiff()

    def begin():
        current[0] = (diff.cell_a() or diff.cell_b()).name

    diff.on_begin_cell = guarded(begin)
    for event in ("inst", "polygon", "box", "path", "text", "edge"):
        setattr(diff, f"on_begin_{event}_differences", guarded(lambda: differing.add(current[0])))
    diff.on_cell_in_a_only = guarded(lambda cell: only_old.append(cell.name))
    diff.on_cell_in_b_only = guarded(lambda cell: only_new.append(cell.name))
    same = diff.compare(old_top, new_top, db.LayoutDiff.NoLayerNames)
    if errors:
        fail(f"cell comparison: {errors[0]}")
    if not same and not (differing or only_old or only_new):
        differing.add("(none by name, though the trees differ)")
    return sorted(differing), sorted(only_old), sorted(only_new)


# one layer in deep mode. Each worker keeps one shape store, so that it builds the
# hierarchy of each layout once.
def xor_layer(key, labelled):
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
    regions = []
    for side in ("old", "new"):
        layout, top = SOURCES[side]
        regions.append(db.Region(top.begin_shapes_rec(layout.find_layer(*key)), STORE))
    difference = (regions[0] ^ regions[1]).merged()

    # labels by string and flat position, counted one by one only where the sums of their hashes differ
    labels = 0
    if labelled:
        flat = [db.Texts(top.begin_shapes_rec(layout.find_layer(*key))) for layout, top in SOURCES.values()]
        digests = [sum(hash((text.string, text.x, text.y)) for text in texts.each()) for texts in flat]
        if digests[0] != digests[1]:
            counts = [Counter((text.string, text.x, text.y) for text in texts.each()) for texts in flat]
            labels = sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())
            if not labels:
                raise RuntimeError(f"labels on {key[0]}/{key[1]} differ by their hashes but not one by one")
    return key, difference.count(), difference.area(), labels


# the largest layers go first to even out the workers
def xor_layers(keys, labelled, sizes, threads):
    results = {}
    order = sorted(keys, key=lambda key: -sizes.get(key, 0))
    context = multiprocessing.get_context("fork")
    try:
        with ProcessPoolExecutor(max_workers=threads, mp_context=context) as pool:
            for key, count, area, labels in pool.map(xor_layer, order, [key in labelled for key in order]):
                results[key] = (count, area, labels)
    except BrokenProcessPool:
        fail("a comparison worker died")
    except Exception as error:
        fail(f"layer comparison: {error}")
    missing = [f"{key[0]}/{key[1]}" for key in keys if key not in results]
    if missing:
        fail(f"no comparison result for {', '.join(missing)}")
    return results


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


def listed(names, limit=12):
    if not names:
        return "none"
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def main():
    parser = argparse.ArgumentParser(description="layer-by-layer XOR of two GDS files of one level")
    parser.add_argument("--old", required=True, type=Path)
    parser.add_argument("--new", required=True, type=Path)
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--out", type=Path, help="reStructuredText file")
    parser.add_argument("--expect-unchanged", default="", metavar="NAME,...",
                        help="layers by name (M1, V0, Active) or layer/datatype that must not change")
    default_kit = os.environ.get("FLOW_PLATFORM_DIR") or str(Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    parser.add_argument("--kit", type=Path, default=Path(default_kit),
                        help="ASAP7 platform folder, for the layer names in KLayout/asap7.lyp and asap7.lyt")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one layer each at a time")
    args = parser.parse_args()
    if args.threads < 1:
        fail("--threads must be 1 or more")
    start = time.time()

    names = read_names(args.kit)
    old, old_top = read_layout(args.old, args.top)
    new, new_top = read_layout(args.new, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {old.dbu} um in {args.old}, {new.dbu} um in {args.new}")
    loaded = time.time()

    # every layer of either file, made empty in the other one where it lacks it
    old_keys = {(info.layer, info.datatype) for info in map(old.get_info, old.layer_indexes())}
    new_keys = {(info.layer, info.datatype) for info in map(new.get_info, new.layer_indexes())}
    keys = sorted(old_keys | new_keys)
    for key in keys:
        old.layer(*key)
        new.layer(*key)

    # layers that must stay as they are, by name or number
    by_name = {}
    for key in keys:
        by_name[f"{key[0]}/{key[1]}"] = key
        if key in names:
            by_name[short_name(names[key]).lower()] = key
    expected = [name.strip() for name in args.expect_unchanged.split(",") if name.strip()]
    unknown = [name for name in expected if name.lower() not in by_name]
    if unknown:
        fail(f"no layer named {', '.join(unknown)} in either file")

    old_counts, old_placements = flat_counts(old, old_top)
    new_counts, new_placements = flat_counts(new, new_top)
    labelled = text_layers(old, old_placements) | text_layers(new, new_placements)
    differing, only_old, only_new = cell_differences(old_top, new_top)
    SOURCES.update(old=(old, old_top), new=(new, new_top))
    sizes = {key: old_counts.get(key, 0) + new_counts.get(key, 0) for key in keys}
    xor = xor_layers(keys, labelled, sizes, args.threads)
    compared = time.time()

    rows = []
    changed = []
    masks = []
    square = old.dbu * old.dbu
    for key in keys:
        name = names.get(key)
        label = short_name(name) if name else "(not in the kit's layer map)"
        count, area, labels = xor[key]
        notes = []
        if count or labels:
            notes.append("changed")
        if key not in new_keys:
            notes.append("only in old")
        elif key not in old_keys:
            notes.append("only in new")
        if notes:
            changed.append(key)
            if is_mask(name) is None:
                masks.append(f"{key[0]}/{key[1]} (no name, taken as a mask)")
            elif is_mask(name):
                masks.append(label)
        mask = {True: "yes", False: "no", None: "unknown"}[is_mask(name)]
        rows.append([f"{key[0]}/{key[1]}", label, mask, old_counts.get(key, 0), new_counts.get(key, 0),
                     count, f"{area * square:.4f}", labels, ", ".join(notes) or "unchanged"])

    header = ["layer", "name", "mask", "old shapes", "new shapes", "XOR polygons", "XOR area (um2)",
              "labels differing", "result"]
    text = table(f"GDS layers of {args.top}, {args.old} against {args.new}", header, rows) + "\n"
    cells = [["top cell", args.top],
             ["cells in the top's tree, old", len(old_placements)],
             ["cells in the top's tree, new", len(new_placements)],
             ["cells only in old", listed(only_old)],
             ["cells only in new", listed(only_new)],
             ["cells whose own shapes or instances differ", listed(differing)],
             ["layers changed", len(changed)],
             ["masks to order", listed(masks, len(masks))]]
    text += table(f"Cells and masks, {args.top}", ["item", "value"], cells)
    print(text, end="")
    if args.out:
        args.out.write_text(text)

    # the workers' peak is that of the largest one, their layouts shared with this process
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    worker = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"gds layers: read in {loaded - start:.1f} s, compared in {compared - loaded:.1f} s with {args.threads} "
          f"workers, peak resident memory {own:.0f} MB, largest worker {worker:.0f} MB")

    broken = [name for name in expected if by_name[name.lower()] in changed]
    if broken:
        fail(f"layers expected unchanged have changed: {', '.join(broken)}")

if __name__ == "__main__":
    main()
