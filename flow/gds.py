# ======================================================================
# gds.py : a level's GDS from its routed DEF, its blocks and the kit's cells
# ======================================================================

# Run as: klayout -zz -rd design_def=DEF -rd out=GDS -rd lefs="..." -rd cells="..."
#         [-rd blocks="NAME=GDS ..."] -rd empty=REGEXP -r flow/gds.py
# Both levels use it: the top names its hardened partitions in blocks,
# the partition names none.
# LEF paths of the platform's technology file count from the DEF's
# folder, so the LEF files are named here in full, or the signal vias
# would be lost.

import os
import re

import pya

blocks = globals().get("blocks", "")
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

allowed = re.compile(empty)
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}

# ---------------------------------------------------------------- hardened blocks
# Each block's GDS replaces its LEF abstract. The block's own copies of
# the kit's cells are emptied, to be filled once from the kit below, and
# its other cells (the DEF's vias) get the block's name in front, so
# that they can't merge with the top's cells of the same name.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell

for entry in blocks.split():
    name, path = entry.split("=", 1)
    block = pya.Layout()
    block.read(path)
    block_top = block.cell(name)
    if block_top is None:
        raise RuntimeError(f"{path} has no cell {name}")
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in drawn:
            cell.clear_shapes()
        elif not allowed.fullmatch(cell.name):
            cell.name = f"{name}_{cell.name}"

    prepared = os.path.join(os.path.dirname(os.path.abspath(out)), f"{name}_merge.gds")
    block.write(prepared)
    layout.cell(name).clear_shapes()
    layout.read(prepared, merge)
    os.remove(prepared)
    print(f"gds: {name} from {path}")

# ---------------------------------------------------------------- cell layouts
# The masters come in from the DEF as LEF abstracts. Their shapes are
# dropped, and the kit's own layouts fill the cells of the same name.
# A master without a layout (the memories and banks) stays an empty box.
# Via cells are the DEF's own and stay.
for cell in layout.each_cell():
    if cell.name in drawn or allowed.fullmatch(cell.name):
        cell.clear_shapes()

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
