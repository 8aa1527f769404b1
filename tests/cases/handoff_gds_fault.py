# A copy of the hand-off GDS whose partition cell is left empty, as a merge without the partition's own
# layout would leave it: klayout -zz -rd gds=GDS -rd out=GDS -r THIS

import pya

layout = pya.Layout()
layout.read(gds)
partition = layout.cell("mse_core")
partition.prune_subcells()
partition.clear()
layout.write(out)
print("wrote %s with mse_core empty" % out)
