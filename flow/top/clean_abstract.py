#!/usr/bin/env python3
# The abstract writer lists the metal under each pin among the obstructions too.
# Where that metal stands alone, as at the clock pin, it becomes a 24 nm
# obstruction whose ends count as line ends, and every wire that lands on the
# pin breaks the end-of-line keep-out rule. Such copies are dropped.
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# pin shapes by layer
pin_shapes = set()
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
        pin_shapes.add((layer, tuple(float(value) for value in words[1:5])))

# the obstruction section, rect by rect
kept = []
dropped = 0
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
        shape = (layer, tuple(float(value) for value in words[1:5]))
        if shape in pin_shapes:
            dropped += 1
            continue
    kept.append(line)

if not pin_shapes:
    sys.exit(f"{source}: no pin shapes found")
open(target, "w").write("\n".join(kept))
print(f"abstract: {dropped} obstructions that repeat a pin shape dropped, {len(pin_shapes)} pin shapes")
