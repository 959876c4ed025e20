import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(os.environ["INPUT_DEF"], options, True)
view.max_hier_levels = 20

# pin and net names of the cells and macros would cover the routing
layout = view.active_cellview().layout()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        texts = list(shapes.each(pya.Shapes.STexts))
        for text in texts:
            shapes.erase(text)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("draw-empty-cells", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")

# routing and macro outlines only, without the cells' own Metal1
shown = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    base = name.split(".")[0]
    properties.visible = base in shown and "." not in name
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "640"))
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE"], width, height)
