# ============================================================================
# gds.py : merge of the routed DEF with the kit's cell layouts
# ============================================================================
# Variables from the command line (klayout -zz -r gds.py -rd NAME=VALUE):
# design, def_file, gds_file, tech_file, lef_files, cell_gds, empty_cells.
import re

import pya

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given here by its full path, or the vias would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"no cell {design} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The cells read from the LEF hold only their abstracts. Those that the kit's
# GDS has, and the macros that have no layout, are emptied, and the kit's GDS
# then fills every cell of the same name. Vias stay as the DEF made them.
allowed = re.compile(empty_cells) if empty_cells else None
drawn = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.name in drawn or (allowed and allowed.fullmatch(cell.name)):
        cell.clear()

for path in cell_gds.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Only the design's own tree is written, without the kit's unused cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

missing = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
        if not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
if missing:
    raise RuntimeError(f"cells with no layout: {', '.join(sorted(missing))}")

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells")
