# Fill, final database, netlist and parasitics

source flow/common.tcl
source flow/$block/views.tcl
load_top_stage 7_boundary
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF come before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.limits.txt
