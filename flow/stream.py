# Stream a routed design to GDS

import re
import sys

import pya

names = globals()
def_file = names["def"]
out_file = names["out"]
lef_files = names["lefs"].split()
cell_files = names["cells"].split()
empty_allowed = re.compile(names.get("empty", "") or "^$")

# Read the DEF with the platform's layer map
# Every macro comes in as an empty ghost cell, which the cell layouts fill.
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {top.name} from {def_file}, {layout.cells()} cells")

# Fill the ghost cells from the cell layouts, in the order given
# A cell that is already filled keeps its first layout, so a block's copies of
# the standard cells give way to the kit's.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for cell_file in cell_files:
    layout.read(cell_file, cell_options)
    print(f"stream: read {cell_file}")

# Refuse ghosts left without a layout, except the macros that have none
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if empty_allowed.search(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    print(f"stream: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

# Keep only the design's tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write without timestamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"stream: wrote {out_file}")
