# ------------------------------------------------------------------------------
# gds.py : routed DEF merged with the cells' GDS in KLayout
# ------------------------------------------------------------------------------

import sys

import pya

# Values come from klayout -rd NAME=VALUE
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2

# ==============================================================================
# Routed design with empty cells
# ==============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ==============================================================================
# Cell layouts
# ==============================================================================

for gds in gds_files.split():
    layout.read(gds)

# SRAM macros have no layout and stay empty, as the sign-off treats them
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()
         and not cell.name.startswith("fakeram")]
if empty:
    print("Cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print("Wrote %s with top cell %s" % (out_file, top.name))
