# Global routing, repair on its wires, then detailed routing

source flow/common.tcl
source flow/$block/views.tcl
load_top_stage 4_cts
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $build/reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format end > $build/reports/$stage.global.timing.txt
report_worst_slack -max >> $build/reports/$stage.global.timing.txt
report_worst_slack -min >> $build/reports/$stage.global.timing.txt

# Repair on the global routes, rerouting only the nets that it touched. Setup is repaired only where it
# misses: a repair with nothing to mend still resizes cells, and faster clamps cost hold buffers.
global_route -start_incremental
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion_repair.rpt
global_connect

detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing
save_stage
