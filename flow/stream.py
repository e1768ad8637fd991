import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells from the DEF are LEF outlines only. Empty them, keeping vias and
# fill, and take their layout from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for gds in gds_files.split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
print(f"[INFO] wrote {gds_file} with {final.cells()} cells")
