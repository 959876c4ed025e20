import os
import sys

import pya

top_name = os.environ["TOP_CELL"]
lyt = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyt")

# the technology's reader settings, with absolute LEF and map paths: the .lyt counts its LEF paths
# from the DEF's folder, and a DEF streamed from elsewhere silently loses its vias
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
config.read_lef_with_def = False
config.produce_via_geometry = True

layout = pya.Layout()
layout.read(os.environ["INPUT_DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in the DEF")

# cell outlines from the LEF give way to the cells' own layout
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        masters.append(cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    if not os.path.exists(path):
        sys.exit(f"gds: missing {path}")
    layout.read(path, merge)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))

errors = 0
for name in masters:
    cell = result.cell(name)
    if cell is not None and cell.is_empty():
        print(f"gds: ERROR cell {name} has no layout")
        errors += 1

# every signal and supply via must survive the stream
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0), "TopVia2": (133, 0)}
counts = dict.fromkeys(via_layers, 0)
for instance in result_top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_"):
        continue
    for name, (number, datatype) in via_layers.items():
        index = result.find_layer(number, datatype)
        if index is not None and not cell.shapes(index).is_empty():
            counts[name] += instance.cell_inst.size()
for name, count in counts.items():
    print(f"gds: {name} vias {count}")
if counts["Via1"] == 0:
    print("gds: ERROR no Via1 vias in the top cell, the signal vias were lost")
    errors += 1

print(f"gds: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
if errors:
    sys.exit(1)
result.write(os.environ["OUTPUT_GDS"])
print(f"gds: wrote {os.environ['OUTPUT_GDS']}")
