# ============================================================================
# gds_merge.py: final DEF merged with the cells' layouts into one GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db

design = os.environ["MERGE_TOP"]
def_file = os.environ["MERGE_DEF"]
lef_files = os.environ["MERGE_LEFS"].split()
gds_files = os.environ["MERGE_GDS"].split()
empty_allowed = re.compile(os.environ.get("MERGE_ALLOW_EMPTY", "^$"))
output = os.environ["MERGE_OUT"]
technology = os.environ["MERGE_LYT"]

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given by its full path.
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells drawn from LEF are cleared and refilled from their GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files:
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

# The GDS is written without its creation and change dates, so that a
# rebuild gives the same file and the checksum of a release repeats.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(output, save_options)
print(f"{output}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
