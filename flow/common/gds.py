# ============================================================================
# gds.py : a routed DEF merged with cell, SRAM and block layouts
# ============================================================================
# Run as klayout -zz -r gds.py -rd NAME=VALUE for: design, def_file, gds_file,
# tech_file, lef_files, cell_gds and empty_cells, and at the top block_gds,
# the hardened slice's layout.
import os
import re

import pya

block_gds = globals().get("block_gds", "")

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The reader takes LEF files relative to the DEF's folder, so they are given
# here by their full paths. Otherwise the vias are lost, and at the top a
# slice becomes an empty macro of no size, which puts its mirrored copies a
# width off.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"no cell {design} in {def_file}")

# ----------------------------------------------------------------------------
# Cell and block layouts
# ----------------------------------------------------------------------------
# Cells from the LEF hold abstracts only. Every cell that a layout file
# draws is emptied and filled from that file. The kit ships no layout of the
# SRAM macros, which stay empty cells.
allowed = re.compile(empty_cells) if empty_cells else None
drawn = set()
for path in cell_gds.split() + block_gds.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (
            cell.name in drawn or (allowed and allowed.fullmatch(cell.name))):
        cell.clear()

for path in cell_gds.split():
    layout.read(path)

# A slice's layout holds its own copies of the kit cells, which replace the
# identical ones already read rather than adding their shapes twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds.split():
    layout.read(path, block_options)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"cells with no layout: {', '.join(sorted(missing))}")

# Without timestamps the same database always gives the same bytes, so the
# hand-off GDS can be matched against the one that sign-off read.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
save_options.select_cell(top.cell_index())
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: {len(top.called_cells()) + 1} cells")
