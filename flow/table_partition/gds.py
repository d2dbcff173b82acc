# ======================================================================
# gds.py : table_partition GDS streamed from the routed DEF
# ======================================================================

# Run as: klayout -zz -rd design_def=DEF -rd out=GDS -rd lefs="..." -rd cells="..."
#         -rd empty=REGEXP -r flow/table_partition/gds.py
# The platform's technology file gives the layer map. Its LEF paths count
# from the DEF's folder, so the LEF files are named here in full, or the
# signal vias would be lost.

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ---------------------------------------------------------------- routed design
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(design_def), options)
top = layout.top_cell()

# ---------------------------------------------------------------- cell layouts
# The masters come in from the DEF as LEF abstracts. Their shapes are
# dropped, and the kit's own layouts fill the cells of the same name.
# A master without a layout (the banks) stays an empty box. Via cells
# are the DEF's own and stay.
allowed = re.compile(empty)
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}

for cell in layout.each_cell():
    if cell.name in drawn or allowed.fullmatch(cell.name):
        cell.clear_shapes()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in cells.split():
    layout.read(path, merge)

# Library cells that the design does not place are removed.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
           and not allowed.fullmatch(cell.name)]
if missing:
    raise RuntimeError("no layout for " + ", ".join(sorted(missing)))

layout.write(out)
print(f"gds: {top.name} with {len(list(layout.each_cell())) - 1} masters written to {out}")
