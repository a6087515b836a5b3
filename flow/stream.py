import sys

import pya

# usage: klayout -zz -r flow/stream.py -rd tech_file=LYT -rd def_file=DEF -rd top=NAME
#   -rd gds_files="GDS ..." -rd black_boxes="NAME ..." -rd out_file=GDS
black_box_names = black_boxes.split()

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top_index = layout.cell(top).cell_index()

# the cells keep their names and take their layout from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# only the tree under the top, which leaves out the unused cells of the kit
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.name not in black_box_names]
if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

result.write(out_file)
print("stream: %s written with %d cells" % (out_file, result.cells()))
