# GDS of a routed DEF, with the cells' own layouts merged in

import re
import sys

import pya

# layout_def, listing and gds_out are given by klayout's -rd options; the
# listing holds one "kind path" a line: lef, gds, block, allow_empty and tech
listed = {"lef": [], "gds": [], "block": [], "allow_empty": [], "tech": []}
with open(listing) as lines:
    for line in lines:
        if line.strip():
            kind, value = line.split(None, 1)
            listed[kind].append(value.strip())

tech = pya.Technology()
tech.load(listed["tech"][0])
options = tech.load_layout_options

# LEF paths in the technology count from the DEF's folder, so they are all given here in full
lefdef = options.lefdef_config
lefdef.lef_files = listed["lef"]

# the cells come as empty outlines of their LEF, to be filled from their GDS
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
design = layout.top_cell()

for gds in listed["gds"]:
    layout.read(gds)

# A hardened block's GDS brings its own copies of the cells, which are
# skipped; only the block itself is taken from it.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in listed["block"]:
    layout.read(gds, block_options)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile("|".join(listed["allow_empty"]) or "$^")
empty = []
for index in design.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not allowed.fullmatch(child.name):
        empty.append(child.name)
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

layout.write(gds_out)
print(f"wrote {gds_out} with {sum(1 for _ in design.each_child_cell())} cells")
