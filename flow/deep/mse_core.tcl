# The partition's settings for the deep-window derivative, over flow/mse_core/setup.tcl

# Macros, west to east. Thirteen macros in one row would need about 350 um, so the north row holds the
# reorder window's eight macros, the first retry pair and the metadata macro, and the second retry pair
# stands in the south-east corner below it. The metadata macro faces a narrow channel at the east edge,
# with the pocket below it.
set north_row_kinds [concat [lrepeat 8 reorder] [lrepeat 2 fakeram_256x128] fakeram_256x64]
set corner_kinds [lrepeat 2 fakeram_256x128]
# Both corner macros face west: the west one onto the logic band, where the sender and the realigner are,
# and the east one onto the channel between them. As a facing pair, all the buses of both macros crossed
# the west macro on M6, the only free horizontal layer over it.
set corner_orientations {R0 R0}
set least_east_channel 6.0

# 19 chains keep a load near the released 832 flops with the larger tag table
set scan_chains 19

# The port lists of the derivative's own sources, for the floor check
set top_port_source [file dirname $build]/src/rtl/mse_top.sv
set core_port_source [file dirname $build]/src/rtl/mse_core.sv
