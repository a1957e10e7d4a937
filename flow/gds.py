# ----------------------------------------------------------------------
# gds.py   Cell and macro layouts merged into the block GDS
# ----------------------------------------------------------------------

import re
import sys

import pya

# ----------------------------------------------------------------------
# Read the routed DEF
# ----------------------------------------------------------------------

# The technology's LEF/DEF layer map gives the stream layers. The LEF
# paths are given in full, because the technology file counts them from
# the DEF's folder and would lose the vias without an error.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

# The DEF reader fills each cell with its LEF abstract. Those shapes are
# cleared, except in via cells, and the libraries' layouts take their
# place by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds_file in gds_files.split():
    layout.read(gds_file)

# Only the block's own tree is kept, so the libraries' unused cells
# do not become top cells of the stream.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# The memories have no layout in the kit; they stay as empty cells,
# and any other empty cell stops the merge.
allowed = re.compile(allow_empty)
missing = []
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")

merged.write(out_file)
print(f"gds: wrote {out_file}, {merged.cells()} cells")
