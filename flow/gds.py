import os
import sys

import pya

design = os.environ["DESIGN"]
out = os.environ["STAGE_DIR"]

# TECHNOLOGY
# The kit's technology file supplies the layer map. Its LEF paths are relative to a
# folder of the stock flow, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()

# DEF
layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF reader builds each cell from its LEF abstract. Those are emptied and filled
# from the kit's GDS, which merges into cells of the same name. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed in {design}")
        errors += 1

stream.write(os.path.join(out, "6_final.gds"))
print(f"gds: {sum(1 for _ in stream.each_cell())} cells written, {errors} errors")
sys.exit(1 if errors else 0)
