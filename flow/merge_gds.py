# ==========================================================================
# merge_gds.py : a hardened block's GDS into a level's GDS
# ==========================================================================

# Run as klayout -zz -r flow/merge_gds.py -rd design=GDS -rd block=NAME
# -rd block_gds=GDS -rd allow_empty=REGEX -rd out=GDS

import re
import sys

import pya

layout = pya.Layout()
layout.read(design)

placeholder = layout.cell(block)
if placeholder is None:
    sys.exit(f"merge: no cell {block} in {design}")
if not placeholder.is_empty():
    sys.exit(f"merge: {block} in {design} already has a layout")

check = pya.Layout()
check.read(block_gds)
if abs(check.dbu - layout.dbu) > 1e-12:
    sys.exit(f"merge: {block_gds} has a database unit of {check.dbu}, {design} {layout.dbu}")
if check.cell(block) is None:
    sys.exit(f"merge: no cell {block} in {block_gds}")

# The empty cell steps aside, so that the block reads in under its own
# name. Cells that the level already holds (the kit's cells and the vias,
# whose names give their shapes) are kept, and the block's copies skipped.
placeholder.name = block + "_placeholder"
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(block_gds, options)

merged = layout.cell(block)
if merged is None or merged.is_empty():
    sys.exit(f"merge: {block} has no layout after reading {block_gds}")

moved = 0
for parent_index in list(placeholder.each_parent_cell()):
    parent = layout.cell(parent_index)
    for instance in list(parent.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = merged.cell_index()
            moved += 1
layout.delete_cell(placeholder.cell_index())
print(f"merge: {moved} instances of {block} take the layout of {block_gds}")

errors = 0
blank = re.compile(allow_empty) if allow_empty else None
for cell in layout.each_cell():
    if cell.is_empty() and not (blank and blank.fullmatch(cell.name)):
        print(f"merge: error: {cell.name} has no layout")
        errors += 1
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    print(f"merge: error: top cells {tops}")
    errors += 1

if errors:
    sys.exit(f"merge: {errors} errors, {out} not written")
layout.write(out)
print(f"merge: wrote {out}")
