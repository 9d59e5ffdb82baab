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

# Metal above M1 only, with the grid off. A level may name its own layers:
# the top leaves out its M8 and M9 mesh, which would hide the rest.
view.set_config("grid-visible", "false")
shown = [int(layer) for layer in layers.split()]
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    props.visible = props.source_layer in shown
    view.set_layer_properties(item, props)
    item.next()

view.save_image(png_file, int(width), int(height))
print("picture: wrote " + png_file)
