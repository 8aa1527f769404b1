# GDS of a routed block: klayout -zz -rd design=DEF -rd out=GDS -rd tech=LYT -rd lefs=LEFS -rd cells=GDS -rd empty=RE -r THIS

import os
import re
import sys

import pya

# Layer map and reader options from the platform's technology file
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The .lyt names its LEF files relative to the DEF's folder, which would drop every via quietly when the DEF
# lies elsewhere, so the LEF files are given here with absolute paths
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

# Cell layouts replace the LEF abstracts of the cells that have one
cell_layouts = []
for path in cells.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts

block = pya.Layout(True)
block.read(design, options)
top = block.top_cell()

# Every cell below the top needs a layout, except the macros that are allowed none
allowed = re.compile(empty) if empty else None
missing = []
for index in top.called_cells():
    cell = block.cell(index)
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(set(missing))))
    sys.exit(1)

# A partition's GDS brings its own copies of the kit's cells, which the reader renames NAME$1. Each copy
# drawn exactly as the cell of that name is folded back into it; a copy that differs stays as it is.
def same_drawing(first, second):
    for layer in block.layer_indexes():
        if not (pya.Region(first.begin_shapes_rec(layer)) ^ pya.Region(second.begin_shapes_rec(layer))).is_empty():
            return False
    return True

folded = 0
for cell in list(block.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    original = block.cell(match.group(1)) if match else None
    if original is None or not same_drawing(cell, original):
        continue
    for parent_index in list(cell.each_parent_cell()):
        parent = block.cell(parent_index)
        for instance in [instance for instance in parent.each_inst() if instance.cell_index == cell.cell_index()]:
            instance.cell_index = original.cell_index()
    if cell.parent_cells():
        print("%s is still placed after folding" % cell.name)
        sys.exit(1)
    cell.delete()
    folded += 1
if folded:
    print("folded %d copies of cells into the cells of their names" % folded)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
block.write(out, save)
print("wrote %s: top %s, %d cells" % (out, top.name, len(top.called_cells())))
