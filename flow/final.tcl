# Final database, DEF, netlist and parasitics for sign-off and the top level

source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_eco

# OpenROAD's extraction of the ECO's layout, which sign-off's equals
read_extracted $build/7_eco.rcx.spef
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.limits.txt
report_power -corner slow > $build/reports/$stage.power.txt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v
file copy -force $build/$stage.spef $build/final.spef
