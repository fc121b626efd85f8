import os
import sys

import klayout.db as db

design = "prml"
tech_file = os.environ["KLAYOUT_TECH"]
def_file = os.environ["FINAL_DEF"]
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
out_file = os.environ["FINAL_GDS"]

# the technology's lef paths would count from the def's folder; absolute paths avoid
# losing the vias with only a warning
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# cell and memory layouts replace their abstracts; the vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(layout.cell(design))

errors = []
for cell in final.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# the def reader puts port shapes on the pin datatype alone; the decks read metal
# from the drawing datatype, so the top cell's pins are copied there
pin_datatype = 16
drawing_datatype = 20
copied = 0
for layer_index in final.layer_indexes():
    info = final.get_info(layer_index)
    if info.datatype != pin_datatype:
        continue
    drawing = final.layer(info.layer, drawing_datatype)
    shapes = final_top.shapes(layer_index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            final_top.shapes(drawing).insert(shape)
            copied += 1

if errors:
    sys.exit("\n".join(errors[:20]))
final.write(out_file)
print(f"gds: {out_file}, {copied} pin shapes copied to datatype {drawing_datatype}")
