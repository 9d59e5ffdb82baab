# ============================================================================
# picture.py
# PNG picture of a level's GDS
# ============================================================================

import re

import pya

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()

# Drawn metal above M1 only, without pins, labels or the grid. A level may name its own layers:
# the top leaves out its M8 and M9 mesh, which would hide the rest.
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = [int(layer) for layer in layers.split()]
# One plain colour a metal, so that the layers tell apart at this scale
colours = {40: 0x3060ff, 50: 0xff4040, 60: 0x30c030, 70: 0xe0c020,
           80: 0xc040c0, 90: 0x40c0c0, 100: 0xa0a0a0}
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    props.visible = props.source_layer in shown and props.source_datatype == 0
    if props.source_layer in colours:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 1
    view.set_layer_properties(item, props)
    item.next()

# Spare sets as white boxes over the metal, each round its cells' origins
# in the DEF
spares = {}
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name, x, y in re.findall(r"^\s*-\s+(spare_\d+)_\d+\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
    spares.setdefault(name, []).append((int(x), int(y)))
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(255, 0))
for points in spares.values():
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = pya.DBox(min(xs) / units - 1.0, min(ys) / units - 1.0, max(xs) / units + 2.0, max(ys) / units + 1.3)
    top.shapes(marker).insert(box)
props = pya.LayerPropertiesNode()
props.source = "255/0@1"
props.fill_color = 0xffffff
props.frame_color = 0xffffff
props.dither_pattern = 0
props.visible = True
view.insert_layer(view.end_layers(), props)
print("picture: %d spare sets marked" % len(spares))

view.save_image(png_file, int(width), int(height))
print("picture: wrote " + png_file)
