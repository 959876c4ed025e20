import os
import pya

view = pya.LayoutView()
view.load_layout(os.environ["INPUT_GDS"], True)
view.load_layer_props(os.environ["LAYER_PROPS"])
view.max_hier_levels = 1
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
# active, poly, metals and vias drawn; pins, labels and fill left out
shown = {(1, 0), (5, 0), (8, 0), (10, 0), (19, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0), (126, 0), (134, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier_levels = 20
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "500")), int(os.environ.get("HEIGHT", "1000")))
