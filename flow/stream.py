# ==========================================================================
# stream.py : GDS of a routed DEF with the kit's cell layouts
# ==========================================================================

# Run as klayout -zz -r flow/stream.py -rd tech=LYT -rd lefs="..."
# -rd design=DEF -rd top=NAME -rd cells="GDS ..." -rd allow_empty=REGEX -rd out=GDS

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths are given in full, because the technology's own count from the
# DEF's folder and a GDS streamed elsewhere would lose its vias
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {design}")

# Cells keep only their names from the LEF; their drawings come from the
# kit's GDS. Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in cells.split():
    layout.read(library)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
blank = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if blank and blank.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"stream: {errors} errors, {out} not written")
result.write(out)
print(f"stream: wrote {out}")
