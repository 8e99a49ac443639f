#!/usr/bin/env python3
# The abstract writer lists the metal under each pin among the obstructions too.
# Where that metal stands alone, as at the clock pin, it becomes a 24 nm
# obstruction whose ends count as line ends, and every wire that lands on the
# pin breaks the end-of-line keep-out rule. Such copies are dropped.
#
# It also merges the blockages beside the pins' exit lanes with the wires in
# the lanes into one obstruction along the pin edge, which buries every pin.
# Within a lane only the pin's own wire can run, so each lane is cut out of
# the obstructions again. The lane's column above the pin is left empty rather
# than added to the pin, because a wire that runs to the end of so long a pin
# ends against the obstruction above it (the clock leaves did, 32 end-of-line
# keep-out markers at sign-off).
import re
import sys

source, target, settings = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")


def setting(name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, open(settings).read(), re.M)
    if not match:
        sys.exit(f"{settings}: no setting {name}")
    return match.group(1).strip("{}").split()


lane_layers = setting("pin_layers")
lane_depth = float(setting("pin_exit_depth")[0])
lane_spacing = float(setting("pin_exit_spacing")[0])


def rect_text(indent, rect):
    return indent + "RECT  " + " ".join(("%.4f" % value).rstrip("0").rstrip(".") for value in rect) + " ;"


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    a0, b0, a1, b1 = hole
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [rect]
    pieces = []
    if b0 > y0:
        pieces.append((x0, y0, x1, b0))
    if b1 < y1:
        pieces.append((x0, b1, x1, y1))
    if a0 > x0:
        pieces.append((x0, max(y0, b0), a0, min(y1, b1)))
    if a1 < x1:
        pieces.append((a1, max(y0, b0), x1, min(y1, b1)))
    return pieces


# pin shapes by layer, and the lanes at the pin edge
pin_shapes = set()
lanes = {}
layer = None
in_pin = False
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        in_pin = True
    elif words[:1] == ["END"] and len(words) == 2 and in_pin and not line.startswith("    "):
        in_pin = False
    if in_pin and words[:1] == ["LAYER"]:
        layer = words[1]
    if in_pin and words[:1] == ["RECT"]:
        rect = tuple(float(value) for value in words[1:5])
        pin_shapes.add((layer, rect))
        x0, y0, x1, y1 = rect
        if layer in lane_layers and y0 == 0.0 and y1 < lane_depth:
            lanes.setdefault(layer, []).append((x0 - lane_spacing, 0.0, x1 + lane_spacing, lane_depth))

# the obstruction section, rect by rect, with the lanes cut out
kept = []
dropped = 0
cut = 0
in_obstruction = False
layer = None
for line in lines:
    words = line.split()
    if words == ["OBS"]:
        in_obstruction = True
    elif words == ["END"] and in_obstruction:
        in_obstruction = False
    if in_obstruction and words[:1] == ["LAYER"]:
        layer = words[1]
    if in_obstruction and words[:1] == ["RECT"]:
        rect = tuple(float(value) for value in words[1:5])
        if (layer, rect) in pin_shapes:
            dropped += 1
            continue
        pieces = [rect]
        for hole in lanes.get(layer, []):
            pieces = [piece for part in pieces for piece in subtract(part, hole)]
        if pieces != [rect]:
            cut += 1
            indent = line[: len(line) - len(line.lstrip())]
            kept.extend(rect_text(indent, piece) for piece in pieces)
            continue
    kept.append(line)

if not pin_shapes:
    sys.exit(f"{source}: no pin shapes found")
if not lanes:
    sys.exit(f"{source}: no pin on {' or '.join(lane_layers)} at the pin edge")
open(target, "w").write("\n".join(kept))
print(f"abstract: {dropped} obstructions that repeat a pin shape dropped, {len(pin_shapes)} pin shapes, "
      f"{sum(len(lane) for lane in lanes.values())} exit lanes cut out of {cut} obstructions")
