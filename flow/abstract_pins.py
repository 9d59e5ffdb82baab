# ============================================================================
# abstract_pins.py
# Partition abstract obstructions: pin clearance and routed shapes
# ============================================================================

import re
import pya

# The abstract grows the partition's wires by two spacings, and the grown
# wires of neighbouring pins reach over a pin's sides. A wire of the top that
# lands on the pin then breaks spacing with shapes that are not there. Each
# signal pin gets its layer's obstructions cleared within clearance um.
clear = int(round(float(clearance) * 1000))
text = open(lef).read()
width, height = [int(round(float(value) * 1000))
                 for value in re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+)", text).groups()]
outline = pya.Box(0, 0, width, height)


def cleared(box):
    """A pin's clearance: its sides and the edge that it stands on, but not
    inwards past its inner end, where the top's wires landed beside the
    partition's own vias on the pin"""
    grown = box.enlarged(clear, clear)
    if box.left == 0:
        grown.right = box.right
    elif box.right == width:
        grown.left = box.left
    elif box.bottom == 0:
        grown.top = box.top
    elif box.top == height:
        grown.bottom = box.bottom
    return grown & outline


# Metal layers in their order
metals = ["M%d" % number for number in range(1, 10)]

# Signal pins by layer and by net, in nm
pins = {}
pin_boxes = {}
pin_shapes = []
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
            box = cleared(pya.Box(x1, y1, x2, y2))
            pins.setdefault(layer, pya.Region()).insert(box)
            pin_boxes.setdefault((name, layer), pya.Region()).insert(box)
            pin_shapes.append((name, layer, pya.Box(x1, y1, x2, y2), box))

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

# ----------------------------------------------------------------------------
# Routed shapes
# ----------------------------------------------------------------------------

# The abstract writer leaves out the router's patches and the metal of vias
# next to the pins, and the top's router then ran wires through them (17
# shorts at the bank edges). Every routed signal and supply shape of the
# partition is obstructed as drawn. Only a pin's own net is left open within
# the clearance of the pin, on all its sides, so that the top can land on
# the pin. Vias come without a net,
# so a via's metal takes the net of the pin whose own wires or pin shape it
# touches; left in, it lay over its own pin and the top's landings broke the
# end-of-line rules at over 2,000 pins.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "NET"
options.lefdef_config.produce_special_routing = True
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_fills = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
scale = layout.dbu * 1000.0

# Net of each pin, from the DEF's nets
pin_net = {}
for net, pin in re.findall(r"\n    - (\S+) \( PIN (\S+) \)", open(def_file).read()):
    pin_net[pin] = net

# Drawn signal shapes by layer, in nm, with their net where the DEF gives one
drawn = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 0 or info.name not in shapes:
        continue
    iterator = top.begin_shapes_rec(layer_index)
    while not iterator.at_end():
        path = iterator.path()
        cell_name = layout.cell(path[-1].cell_inst().cell_index).name if path else ""
        if path and (re.search(r"_ASAP7_|^fake", cell_name) or len(path) > 1):
            iterator.next()
            continue
        net = path[0].inst().property("NET") if path else iterator.shape().property("NET")
        box = iterator.shape().bbox().transformed(iterator.trans())
        box = pya.Box(int(round(box.left * scale)), int(round(box.bottom * scale)),
                      int(round(box.right * scale)), int(round(box.top * scale)))
        drawn.append((info.name, box, net))
        iterator.next()

# Each pin's clearance, its net, and the net's own metal inside it
grid_step = 2000
near = {}
for index, (pin, layer, pin_box, clear_box) in enumerate(pin_shapes):
    reach = pin_box.enlarged(clear, clear)
    for gx in range(reach.left // grid_step, reach.right // grid_step + 1):
        for gy in range(reach.bottom // grid_step, reach.top // grid_step + 1):
            near.setdefault((layer, gx, gy), []).append(index)
own = [pya.Region(pin_box) for pin, layer, pin_box, clear_box in pin_shapes]
for layer, box, net in drawn:
    if net is None:
        continue
    for gx in range(box.left // grid_step, box.right // grid_step + 1):
        for gy in range(box.bottom // grid_step, box.top // grid_step + 1):
            for index in near.get((layer, gx, gy), []):
                pin, pin_layer, pin_box, clear_box = pin_shapes[index]
                if pin_net.get(pin, pin) == net and box.touches(pin_box.enlarged(clear, clear)):
                    own[index].insert(box)

routed = {}
for layer, box, net in drawn:
    piece = pya.Region(box)
    candidates = set()
    for gx in range(box.left // grid_step, box.right // grid_step + 1):
        for gy in range(box.bottom // grid_step, box.top // grid_step + 1):
            candidates.update(near.get((layer, gx, gy), []))
    for index in candidates:
        pin, pin_layer, pin_box, clear_box = pin_shapes[index]
        if not box.touches(pin_box.enlarged(clear, clear)):
            continue
        if net is None:
            mine = not own[index].interacting(pya.Region(box)).is_empty()
        else:
            mine = pin_net.get(pin, pin) == net
        if mine:
            # Open on every side of the pin, its inner end too: the net's own
            # metal that reaches past the inner end (the partition's via on
            # the pin), left in, stood against the end of every top wire that
            # lands on the pin, which the router's rule check marks
            piece -= pya.Region(pin_box.enlarged(clear, clear) & outline)
    routed.setdefault(layer, pya.Region()).insert(piece)

# ----------------------------------------------------------------------------
# Landings from the layers next to a pin
# ----------------------------------------------------------------------------

# The partition's own wire reaches each pin through a via on the pin. A via
# of the top onto the same pin stood 11 to 30 nm from it, where the deck
# wants 33 (V4 and V5), and the top's wires beside the pins broke the M3
# corner and M6 end rules. The metal layers below and above each pin are
# obstructed over the pin and its clearance, so that the top reaches the
# pin on the pin's own layer from outside the partition.
#
# The pin's own layer is obstructed behind its inner end too: reaching the
# pin from inside the partition, a wire of the top broke spacing with the
# partition's wires between the pins. That obstruction leaves a notch free
# beyond the inner end, longer than the layers' end-of-line keep-out
# (0.048 um forward, 0.024 to 0.032 um to the side, M4 to M7): abutting the
# pin, it put a keep-out marker at each wire end of the top that lands on a
# pin, about 1,700 in the router's rule check of the top. The grown shapes
# of the abstract writer are cut away in the notch too; the partition's own
# shapes there are obstructed as drawn (routed shapes, above).
notch_length = 50
notch_side = 35
wire_half = 12
sliver = 4


def behind(box):
    """The obstruction behind a pin's inner end and the notch left free in it"""
    if box.left == 0:
        frame = pya.Box(box.right, box.bottom - clear, box.right + notch_length + clear, box.top + clear)
        notch = pya.Box(box.right, box.bottom - notch_side, box.right + notch_length, box.top + notch_side)
    elif box.right == width:
        frame = pya.Box(box.left - notch_length - clear, box.bottom - clear, box.left, box.top + clear)
        notch = pya.Box(box.left - notch_length, box.bottom - notch_side, box.left, box.top + notch_side)
    elif box.bottom == 0:
        frame = pya.Box(box.left - clear, box.top, box.right + clear, box.top + notch_length + clear)
        notch = pya.Box(box.left - notch_side, box.top, box.right + notch_side, box.top + notch_length)
    elif box.top == height:
        frame = pya.Box(box.left - clear, box.bottom - notch_length - clear, box.right + clear, box.bottom)
        notch = pya.Box(box.left - notch_side, box.bottom - notch_length, box.right + notch_side, box.bottom)
    else:
        return None
    return frame & outline, notch & outline


landing = {}
frames = {}
notches = {}
for pin, layer, pin_box, clear_box in pin_shapes:
    if layer not in metals:
        continue
    if behind(pin_box) is not None:
        frame, notch = behind(pin_box)
        frames.setdefault(layer, pya.Region()).insert(frame)
        notches.setdefault(layer, pya.Region()).insert(notch)
        notches[layer].insert(pin_box.enlarged(notch_side, notch_side) & outline)
    index = metals.index(layer)
    for neighbour in metals[max(index - 1, 0):index] + metals[index + 1:index + 2]:
        landing.setdefault(neighbour, pya.Region()).insert(pin_box.enlarged(clear, clear) & outline)
# No pin's notch, nor a pin and its sides, lies under a neighbour's frame.
# Notches of pins four tracks apart left a frame 2 nm wide between them,
# which the router takes at its layer's minimum width and marks against the
# top's wire on the pin (86 markers at the bank edges): gaps narrower than a
# wire are closed.
for layer in frames:
    notches[layer] = notches[layer].merged().sized(wire_half).sized(-wire_half)
    landing.setdefault(layer, pya.Region()).insert(frames[layer] - notches[layer])
for layer in metals:
    if layer in landing and layer not in layers:
        layers.append(layer)
        shapes[layer] = pya.Region()

lines = ["\n  OBS"]
cleared_area = 0
added = 0
landed = 0
for layer in layers:
    region = shapes[layer].merged()
    if layer in pins:
        before = region.area()
        region = region - pins[layer]
        if layer in notches:
            region = region - notches[layer]
        cleared_area += before - region.area()
    if layer in routed:
        before = region.area()
        region = (region + routed[layer]).merged()
        added += region.area() - before
    if layer in landing:
        before = region.area()
        region = (region + landing[layer]).merged()
        landed += region.area() - before
    # Slivers of a few nm are cut-offs of the clearances, not metal
    region = region.sized(-sliver).sized(sliver)
    lines.append("    LAYER %s ;" % layer)
    for box in region.decompose_trapezoids():
        box = box.bbox()
        lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (box.left / 1000.0, box.bottom / 1000.0,
                                                        box.right / 1000.0, box.top / 1000.0))
open(lef, "w").write(text[:start] + "\n".join(lines) + text[end:])
print("abstract_pins: %s, %.2f um2 cleared beside %d pin layers, %.2f um2 of routed shapes added, "
      "%.2f um2 obstructed over the pins on the layers next to them"
      % (lef, cleared_area / 1e6, len(pins), added / 1e6, landed / 1e6))
