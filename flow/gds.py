import re
import sys

import klayout.db as db

# ARGUMENTS
# Given by klayout -rd: def_file, gds_file, top, layer_tech, lefs, cell_gds, allow_empty.
lef_files = lefs.split()
cell_files = cell_gds.split()
empty_allowed = re.compile(allow_empty)

# DEF
# The LEF files are named with full paths, since the technology file would look for
# them beside the DEF, and a GDS read without them silently loses its vias.
technology = db.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# CELL LAYOUTS
# The cells' abstracts from LEF are dropped and replaced by the kit's layouts. Vias
# that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# CHECKS

faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        faults += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(f"gds: {faults} faults, {gds_file} not written")

# The stream carries no dates, so an unchanged layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"gds: {gds_file} with {merged.cells()} cells")
