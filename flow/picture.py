# ============================================================================
# picture.py
# PNG picture of a level's GDS
# ============================================================================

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

view.save_image(png_file, int(width), int(height))
print("picture: wrote " + png_file)
