#!/usr/bin/env python3

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"\bspare_\d+_\d+\b")
ROUTED = re.compile(r"^(\d+) nets routed again on M2-M4: (.*)$", re.M)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
METALS = ("M2", "M3", "M4")
NEW_NET = "eco2_"
NAME_KEY = 1

# colours on a white background: one per metal for the new nets, the same hues paler for
# the nets that were routed again
SPARE_COLOUR = 0xE000E0
WIRE_COLOURS = {"M2": 0x0050FF, "M3": 0x00A000, "M4": 0xFF7000}
PALE_COLOURS = {"M2": 0xA8C0FF, "M3": 0xA8DCA8, "M4": 0xFFCFA0}
CELL_FILL = 0xECECEC
CELL_FRAME = 0xC4C4C4
PHYSICAL_FRAME = 0xDCDCDC
TEXT_COLOUR = 0x202020

# sizes on the picture in pixels
RING_GAP_PX = 8
RING_MIN_PX = 34
RING_WIDTH_PX = 3
TEXT_PX = 15
GROUP_PX = 60


def fail(message):
    print(f"eco picture: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text()
    spares = sorted(set(SPARE.findall(text)))
    routed = ROUTED.search(text)
    if not routed:
        fail(f"{path} has no line of nets routed again on M2-M4")
    nets = [name.strip() for name in routed.group(2).split(",") if name.strip()]
    if len(nets) != int(routed.group(1)):
        fail(f"{path} counts {routed.group(1)} nets routed again but lists {len(nets)}")
    return spares, nets


def read_def(path, lefs, cells):
    if not path.is_file():
        fail(f"{path} not found")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.net_property_name = NAME_KEY
    config.instance_property_name = NAME_KEY
    config.produce_routing = True
    config.produce_via_geometry = False
    config.produce_cell_outlines = cells

    # the kit's macros are FOREIGN, for which the reader would wait for a GDS and leave every cell empty
    config.macro_resolution_mode = 1
    for kind in ("pins", "lef_pins", "obstructions", "blockages", "special_routing", "regions", "labels",
                 "lef_labels", "fills", "placement_blockages"):
        setattr(config, f"produce_{kind}", False)
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def net_wires(layout, names):
    top = layout.top_cell()
    wires = {}
    kinds = {}
    for index in layout.layer_indexes():
        metal = layout.get_info(index).name
        if metal not in METALS:
            continue
        for shape in top.shapes(index).each():
            key = shape.prop_id
            if not key:
                continue
            if key not in kinds:
                name = shape.property(NAME_KEY)
                kinds[key] = name if name in names or str(name).startswith(NEW_NET) else None
            name = kinds[key]
            if name:
                wires.setdefault(name, {}).setdefault(metal, db.Region()).insert(shape.polygon)
    return wires


# pins that a net of the DEF joins; an ECO can leave a net with its driver alone, and such a
# net has no wires
def net_pins(path, name):
    text = path.read_text()
    nets = text.find("\nNETS ")
    match = re.compile(r"^\s*- " + re.escape(name) + r"\s(.*?);", re.M | re.S).search(text, nets)
    if nets < 0 or not match:
        fail(f"{path} has no net {name}")
    body = match.group(1).split("+ ROUTED")[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body))


def find_cells(layout, names):
    wanted = set(names)
    found = {}
    for instance in layout.top_cell().each_inst():
        name = instance.property(NAME_KEY)
        if name in wanted:
            found[name] = instance.bbox()
    return found


def groups_of(boxes, reach):
    groups = [([name], db.Box(box)) for name, box in sorted(boxes.items())]
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if groups[first][1].enlarged(reach, reach).overlaps(groups[second][1]):
                    groups[first] = (groups[first][0] + groups[second][0], groups[first][1] + groups[second][1])
                    del groups[second]
                    merged = True
                    break
            if merged:
                break
    return groups


def group_label(names):
    prefixes = {name.rsplit("_", 1)[0] for name in names}
    if len(names) > 1 and len(prefixes) == 1:
        numbers = sorted(int(name.rsplit("_", 1)[1]) for name in names)
        return f"{prefixes.pop()}: {', '.join(map(str, numbers))}"
    return ", ".join(sorted(names))


def text_width(text, size):
    return int((len(text) + 2) * 0.83 * size)


# the viewer marks a text's origin with a dot, so each text starts with a space and has its origin
# under a shape drawn later or on the picture's edge
def add_text(shapes, text, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    label = db.Text(f" {text} ", db.Trans(int(x), int(y)))
    label.size = int(size)
    label.font = 2
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def main():
    global NEW_NET
    parser = argparse.ArgumentParser(description="Picture of the region that a metal-only ECO changed.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the ECO's DEF")
    parser.add_argument("--base", type=Path, help="the DEF before the ECO, to keep only the wires it added")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path, help="the ECO report")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    parser.add_argument("--margin-um", type=float, default=5.0)
    parser.add_argument("--new-prefix", default=NEW_NET, help="name prefix of the ECO's new nets")
    args = parser.parse_args()
    NEW_NET = args.new_prefix
    start = time.time()

    for lef in args.lef:
        if not lef.is_file():
            fail(f"{lef} not found")
    spares, routed = read_report(args.report)

    # the ECO's layout
    layout = read_def(args.def_file, args.lef, True)
    dbu = layout.dbu
    spare_boxes = find_cells(layout, spares)
    missing = [name for name in spares if name not in spare_boxes]
    if missing:
        fail(f"{args.def_file} has no cell {', '.join(missing)}")
    empty = [name for name, box in spare_boxes.items() if box.empty()]
    if empty:
        fail(f"no LEF outline for cell {', '.join(sorted(empty))}")
    wires = net_wires(layout, set(routed))
    missing = [name for name in routed if name not in wires and net_pins(args.def_file, name) > 1]
    if missing:
        fail(f"{args.def_file} has no wires on {METALS[0]}-{METALS[-1]} for net {', '.join(missing)}")

    # wires that release 1.3 already had are left out
    if args.base:
        before = net_wires(read_def(args.base, args.lef, False), set(routed))
        for name, metals in wires.items():
            for metal, region in metals.items():
                metals[metal] = region - before.get(name, {}).get(metal, db.Region())
    new_nets = sorted(name for name in wires if name.startswith(NEW_NET))
    wire_count = sum(region.count() for metals in wires.values() for region in metals.values())

    # the extent of the spares and the new wires
    extent = db.Box()
    for box in spare_boxes.values():
        extent += box
    for metals in wires.values():
        for region in metals.values():
            extent += region.bbox()
    if extent.empty():
        fail("the changed region is empty")
    margin = int(round(args.margin_um / dbu))
    frame = extent.enlarged(margin, margin)
    source = layout.top_cell()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE" and not source.bbox_per_layer(index).empty():
            frame &= source.bbox_per_layer(index)
    pixel = frame.width() / args.width

    # the picture's own layout, one layer for each style
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("eco_region")
    styles = []

    def style(name, fill, frame_colour, width=1):
        index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
        styles.append((index, fill, frame_colour, width))
        return top.shapes(index)

    # later layers are drawn over earlier ones
    physical_shapes = style("physical", None, PHYSICAL_FRAME)
    cell_shapes = style("cells", CELL_FILL, CELL_FRAME)
    pale_shapes = {metal: style(f"{metal} routed again", PALE_COLOURS[metal], PALE_COLOURS[metal], 2)
                   for metal in METALS}
    wire_shapes = {metal: style(f"{metal} {NEW_NET}*", WIRE_COLOURS[metal], WIRE_COLOURS[metal], 3)
                   for metal in METALS}
    text_shapes = style("text", None, TEXT_COLOUR)
    spare_shapes = style("spares", SPARE_COLOUR, SPARE_COLOUR)

    # every cell under the frame
    cells = 0
    for instance in source.each_overlapping_inst(frame):
        box = instance.bbox() & frame
        if box.empty():
            continue
        if PHYSICAL.match(instance.cell.name):
            physical_shapes.insert(box)
        else:
            cell_shapes.insert(box)
        cells += 1

    # spares filled, and ringed in groups so that a cell a few pixels wide still shows
    for box in spare_boxes.values():
        spare_shapes.insert(box)
    gap = int(RING_GAP_PX * pixel)
    ring_width = int(RING_WIDTH_PX * pixel)
    ring_size = int(RING_MIN_PX * pixel)
    text_size = TEXT_PX * pixel
    groups = groups_of(spare_boxes, int(GROUP_PX * pixel))
    for names, box in groups:
        inner = box.enlarged(gap, gap)
        inner = inner.enlarged(max(0, ring_size - inner.width()) // 2, max(0, ring_size - inner.height()) // 2)
        spare_shapes.insert(db.Region(inner.enlarged(ring_width, ring_width)) - db.Region(inner))
        label = group_label(names)
        outer = inner.enlarged(ring_width // 2, ring_width // 2)
        halign = db.HAlign.HAlignLeft
        label_x = outer.left
        if outer.left + text_width(label, text_size) > frame.right:
            halign = db.HAlign.HAlignRight
            label_x = outer.right
        if outer.top + text_size < frame.top:
            add_text(text_shapes, label, label_x, outer.top, text_size, halign)
        else:
            add_text(text_shapes, label, label_x, outer.bottom, text_size, halign, db.VAlign.VAlignTop)

    # wires, clipped to the frame
    for name, metals in wires.items():
        shapes = wire_shapes if name.startswith(NEW_NET) else pale_shapes
        for metal, region in metals.items():
            shapes[metal].insert(region & db.Region(frame))

    # legend, in rows as wide as the picture, and a title line
    swatch = int(text_size)
    step = int(TEXT_PX * 1.8 * pixel)
    x = frame.left + int(10 * pixel)
    row = frame.bottom - int(12 * pixel) - step
    entries = [(spare_shapes, "used spare"), (cell_shapes, "cell")]
    entries += [(wire_shapes[metal], f"{metal} {NEW_NET}*") for metal in METALS]
    entries += [(pale_shapes[metal], f"{metal} routed again") for metal in METALS]
    for shapes, text in entries:
        width = swatch + text_width(text, text_size) + int(20 * pixel)
        if x + width > frame.right:
            x = frame.left + int(10 * pixel)
            row -= step
        shapes.insert(db.Box(x, row, x + swatch, row + swatch))
        add_text(text_shapes, text, x + swatch - int(2 * pixel), row, text_size)
        x += width
    left, bottom, right, upper = (value * dbu for value in (frame.left, frame.bottom, frame.right, frame.top))
    window = f"({left:.1f}, {bottom:.1f}) to ({right:.1f}, {upper:.1f}) um"
    title = [f"{source.name}: {len(spares)} spares taken, {len(new_nets)} new nets, {len(routed)} nets routed again"
             f" ({'wires added' if args.base else 'all wires'}),", f"window {window}"]
    if text_width(" ".join(title), text_size) > frame.width():
        lines = title
    else:
        lines = [" ".join(title)]
    for line in lines:
        row -= step
        add_text(text_shapes, line, frame.left, row, text_size)
    view_box = db.Box(frame.left, row - int(12 * pixel), frame.right, frame.top)
    height = int(round(view_box.height() / pixel))

    # render without a display
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-lazy-rendering", "false"), ("bitmap-oversampling", "1")):
        view.set_config(key, value)
    view.show_layout(picture, False)
    view.clear_layers()
    for index, fill, frame_colour, width in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.source_cellview = 0
        node.frame_color = frame_colour
        node.fill_color = fill if fill is not None else 0xFFFFFF
        node.dither_pattern = 0 if fill is not None else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(view_box.left * dbu, view_box.bottom * dbu, view_box.right * dbu, view_box.top * dbu))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.out), args.width, height)
    if not args.out.is_file():
        fail(f"no picture written to {args.out}")

    print(f"eco picture: {len(spares)} spares in {len(groups)} groups, {len(new_nets)} {NEW_NET}* nets, "
          f"{len(routed)} nets routed again, {wire_count} wire shapes, {cells} cells")
    print(f"eco picture: window {window}, {args.width} x {height} pixels, {time.time() - start:.0f} s, {args.out}")


if __name__ == "__main__":
    main()
