# GDS merge

import glob
import os
import re
import sys

import pya

def_file = os.path.abspath(def_file)
out_file = os.path.abspath(out_file)
platform = os.path.abspath(platform_dir)
allow_empty = re.compile(empty_cells)

# Read the routed design through the platform's layer map
# The LEF files are named by absolute path, because the technology file counts its own from
# the folder of the DEF, which would lose every via without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in lef_files.split()]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Empty every library cell, keeping the vias that the DEF itself defines
cleared = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cleared.add(cell.name)

# Fill the cells from the kit's own layouts
# Reading into the same layout merges cells by name, so every placed instance stays an instance.
for gds in gds_files.split():
    layout.read(os.path.join(platform, "gds", gds))
    print(f"Merged {gds}")

# Refuse a cell that is still empty, except the SRAM black boxes
missing = sorted(
    name for name in cleared
    if layout.cell(name).is_empty() and not allow_empty.match(name)
)
if missing:
    print(f"ERROR: {len(missing)} cells have no layout: {' '.join(missing[:10])}")
    sys.exit(1)

# Drop the cells that the kit's files add but the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used and layout.is_valid_cell_index(index):
        layout.delete_cell(index)

# Write
layout.write(out_file)
print(f"Wrote {out_file}: {len(used)} cells, top {top.name}")
