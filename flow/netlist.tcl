# Netlist of a stage's database, without the physical cells

source flow/common.tcl
read_db $build/$::env(SOURCE_STAGE).odb
write_verilog -remove_cells $physical_cells $::env(NETLIST)
