# ============================================================================
# abstract_pins.py
# Clear a partition abstract's obstructions beside its pins
# ============================================================================

import re
import pya

# The abstract grows the partition's wires by two spacings, and the grown
# wires of neighbouring pins reach over a pin's sides. A wire of the top that
# lands on the pin then breaks spacing with shapes that are not there. Each
# signal pin gets its layer's obstructions cleared within clearance um.
clear = int(round(float(clearance) * 1000))
text = open(lef).read()

# Signal pins by layer, in nm
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if "USE POWER" in body or "USE GROUND" in body:
        continue
    layer = None
    for line in body.split("\n"):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", line)
        if found and layer:
            x1, y1, x2, y2 = [int(round(float(value) * 1000)) for value in found.groups()]
            pins.setdefault(layer, pya.Region()).insert(pya.Box(x1, y1, x2, y2).enlarged(clear, clear))

# Obstructions by layer, in their order
start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
layers = []
shapes = {}
layer = None
for line in text[start:end].split("\n"):
    found = re.match(r"\s*LAYER (\S+)", line)
    if found:
        layer = found.group(1)
        layers.append(layer)
        shapes[layer] = pya.Region()
        continue
    found = re.match(r"\s*RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", line)
    if found and layer:
        x1, y1, x2, y2 = [int(round(float(value) * 1000)) for value in found.groups()]
        shapes[layer].insert(pya.Box(x1, y1, x2, y2))

lines = ["\n  OBS"]
cleared = 0
for layer in layers:
    region = shapes[layer].merged()
    if layer in pins:
        before = region.area()
        region = region - pins[layer]
        cleared += before - region.area()
    lines.append("    LAYER %s ;" % layer)
    for box in region.decompose_trapezoids():
        box = box.bbox()
        lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (box.left / 1000.0, box.bottom / 1000.0,
                                                        box.right / 1000.0, box.top / 1000.0))
open(lef, "w").write(text[:start] + "\n".join(lines) + text[end:])
print("abstract_pins: %s, %.2f um2 cleared beside %d pin layers" % (lef, cleared / 1e6, len(pins)))
