# Final database, DEF, netlist and parasitics of an ECO'd level

source flow/eco1/common.tcl
load_database $build/7_eco.odb

# OpenROAD's extraction of the repaired layout, which sign-off's equals
read_extracted $build/7_eco.rcx.spef
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.limits.txt
report_power -corner slow > $build/reports/$stage.power.txt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v
file copy -force $build/$stage.spef $build/final.spef
