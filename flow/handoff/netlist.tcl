# Netlists of one level's final database: for timing and simulation without the physical cells, and for
# LVS and power-aware simulation with every cell and its supply pins

source flow/common.tcl
read_db $build/final.odb
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
