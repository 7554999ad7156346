import os
import sys

import pya

design = os.environ["DESIGN"]
out = os.environ["STAGE_DIR"]

# TECHNOLOGY
# The kit's technology file supplies the layer map, but its LEF paths are relative to a
# folder of the stock flow.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
# Every LEF is named by its absolute path, because the reader resolves a relative path
# from the DEF's folder. With a relative path to the tile's LEF it made a dummy macro
# without a size.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()]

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

# BLOCK PLACEMENTS
# The DEF reader shifts a mirrored instance by its macro's height. With the tile's LEF not
# found it had none, and the top's south row of tiles came out one tile height too low.
# Each block instance therefore gets its placement again from the DEF, with the block's
# height and width from its stream, and must land on the DEF's lower-left corner.
blocks = set(os.environ.get("GDS_BLOCKS", "").split())
placements = []
if blocks:
    with open(os.path.join(out, "6_final.def")) as def_file:
        for line in def_file:
            fields = line.split()
            if len(fields) >= 10 and fields[0] == "-" and fields[2] in blocks and fields[3] == "+" \
                    and fields[4] in ("FIXED", "PLACED") and fields[5] == "(":
                placements.append((fields[2], int(fields[6]), int(fields[7]), fields[9]))
    def_units = 1000.0
    with open(os.path.join(out, "6_final.def")) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_units = float(line.split()[3])
                break
    fixed = 0
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name not in blocks:
            continue
        box = instance.cell.dbbox()
        width, height = box.width(), box.height()
        x = instance.dcplx_trans.disp.x
        mirrored = instance.dcplx_trans.is_mirror()
        matches = [p for p in placements if p[0] == name and abs(p[1] / def_units - x) < 1e-3
                   and (p[3] in ("FS", "FN")) == mirrored]
        if len(matches) != 1:
            print(f"gds: block instance of {name} at x {x:.3f} matches {len(matches)} DEF placements")
            sys.exit(1)
        _, px, py, orient = matches[0]
        px, py = px / def_units, py / def_units
        transforms = {
            "N": pya.DCplxTrans(1, 0, False, px, py),
            "FS": pya.DCplxTrans(1, 0, True, px, py + height),
            "S": pya.DCplxTrans(1, 180, False, px + width, py + height),
            "FN": pya.DCplxTrans(1, 180, True, px + width, py),
        }
        if orient not in transforms:
            print(f"gds: block orientation {orient} is not handled")
            sys.exit(1)
        instance.dcplx_trans = transforms[orient]
        placed = instance.dbbox()
        if abs(placed.left - px) > 1e-3 or abs(placed.bottom - py) > 1e-3:
            print(f"gds: block instance of {name} lands at ({placed.left:.3f}, {placed.bottom:.3f}), not ({px:.3f}, {py:.3f})")
            sys.exit(1)
        fixed += 1
    if fixed != len(placements):
        print(f"gds: placed {fixed} block instances of {len(placements)} in the DEF")
        sys.exit(1)
    print(f"gds: {fixed} block instances placed from the DEF")

# STREAM
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# EMPTY AND UNPLACED CELLS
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
