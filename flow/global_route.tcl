# Global route, then repair on the routed estimates

source flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/reports/$stage.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing before_repair

# Repair within an incremental route, so that only the nets it touches are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
set_dont_touch [port_buffers]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor {*}$hold_repair_options
set_dont_use $hold_cells
unset_dont_touch [port_buffers]
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_stage_timing
write_guides $build/$stage.guide
save_stage
