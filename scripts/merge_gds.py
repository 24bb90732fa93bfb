# GDS of the routed layout: the DEF's wiring with the kit's cell and SRAM layouts
#   $PYTHON_EXE scripts/merge_gds.py DEF GDS LAYER_MAP LEF.. -- CELL_GDS..

import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
if "--" not in arguments or len(arguments) < 6:
    sys.exit("usage: merge_gds.py DEF GDS LAYER_MAP LEF.. -- CELL_GDS..")
split = arguments.index("--")
def_file, gds_file, layer_map = arguments[:3]
lef_files = arguments[3:split]
cell_gds_files = arguments[split + 1:]

# Reader settings
# The LEF files are named here with their full paths. Read beside the DEF
# instead, they are looked for relative to its folder, and a DEF streamed from
# elsewhere silently loses its vias.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_layout_files = cell_gds_files
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_fills = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell must have a drawn layout. The SRAM's placeholder cells of
# its bit-cell kit are empty on purpose.
allowed_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))

# Labels of the block's pins
# Each pin keeps its shape on the drawing and pin datatypes, and its name on
# the layer's text datatype, which the kit's LVS reads.
pins = 0
for layer_info in layout.layer_infos():
    if layer_info.datatype == 25:
        pins += top.shapes(layout.layer(layer_info)).size()
if pins == 0:
    sys.exit("no pin labels in " + def_file)

top.name = top.name or "conc"
layout.write(gds_file)
print(f"{gds_file}: top cell {top.name}, {top.child_instances()} instances, {pins} pin labels")
