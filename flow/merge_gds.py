import re
import sys

import pya

# INPUTS
# Given by klayout -rd: top, def_file, lef_files, gds_files, allow_empty, output.
lef_files = lef_files.split()
gds_files = gds_files.split()

# DEF WITH CELL PLACEHOLDERS
# The kit's layer map puts drawn metal on datatype 0, pins on 251 and their labels on 2. Macros
# come in as empty cells, which the cell and block GDS files then fill.
layer_map = ["BOUNDARY : 100/0", "V0 : 18/0", "M1 : 19/0", "V1 : 21/0", "M2 : 20/0", "V2 : 25/0",
             "M3 : 30/0", "V3 : 35/0", "M4 : 40/0", "V4 : 45/0", "M5 : 50/0", "V5 : 55/0",
             "M6 : 60/0", "V6 : 65/0", "M7 : 70/0", "V7 : 75/0", "M8 : 80/0", "V8 : 85/0",
             "M9 : 90/0", "V9 : 95/0", "DIEAREA : 235/0"]
for metal, number in (("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60),
                      ("M7", 70), ("M8", 80), ("M9", 90)):
    layer_map += [f"{metal}.PIN : {number}/251", f"{metal}.LABEL : {number}/2"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 2
config.layer_map = pya.LayerMap.from_string("\n".join(layer_map))
config.create_other_layers = False
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_via_geometry = True
config.produce_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.dbu = 0.00025

layout = pya.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
for gds in gds_files:
    layout.read(gds)

# Library cells that the design does not use are dropped.
top_cell = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# CHECK
# Every cell under the top needs its layout, except those that the allowance names (the SRAMs,
# which the kit gives as abstracts alone).
empty = set()
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.add(cell.name)
if empty:
    print(f"cells without a layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

layout.write(output)
print(f"wrote {output}: {len(list(top_cell.called_cells()))} cells under {top}")
