import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.read_lef_with_def = True
config.produce_cell_outlines = True
config.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(os.environ["INPUT_DEF"], options, True)
view.max_hier_levels = 1
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-text-font", "0")
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 900, int(900 * 1.6))
