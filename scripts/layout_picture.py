# ============================================================================
# layout_picture.py
# PNG picture of a level's GDS
# ============================================================================

import pya

# Metal from M4 up, so the cells underneath do not hide the routing
shown_layers = {40, 50, 60, 70, 80, 90}

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(layer_props)
view.max_hier_levels = 20

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in shown_layers and props.source_datatype == 0
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(image_file, int(width), int(height))
