# A copy of the hand-off GDS in which the partition places its own copy of a kit cell, renamed as a merge
# that does not fold copies would leave it: klayout -zz -rd gds=GDS -rd out=GDS -r THIS

import pya

layout = pya.Layout(True)
layout.read(gds)
partition = layout.cell("mse_core")
strip_cells = {instance.cell_index for instance in layout.cell("mse_top").each_inst()}
original = next(layout.cell(index) for index in partition.called_cells()
                if index in strip_cells and layout.cell(index).name.startswith("INVx"))
copy = layout.create_cell(original.name + "$1")
copy.copy_shapes(original)
for instance in [instance for instance in partition.each_inst() if instance.cell_index == original.cell_index()]:
    instance.cell_index = copy.cell_index()
layout.write(out)
print("wrote %s with the partition's %s as %s" % (out, original.name, copy.name))
