import re
import sys

import pya

design = "mlw"
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# the technology file names its LEF relative to the DEF's folder, so every LEF is given by full path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# cells from LEF are placeholders: empty them, keep the vias, and read the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# macros without a layout stay black boxes; any other empty cell is an error
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if allowed.match(cell.name):
        print(f"black box {cell.name}")
    else:
        print(f"error: no layout for {cell.name}")
        errors += 1
for cell in merged.top_cells():
    if cell.name != design:
        print(f"error: orphan cell {cell.name}")
        errors += 1

merged.write(out_gds)
print(f"wrote {out_gds} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
