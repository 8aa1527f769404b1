# Detailed route on the global guides, then fill

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_grt
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/5_grt.guide

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $build/reports/$stage.drc.rpt -verbose 1

# Fillers in every gap of the rows; taps stay where the floorplan put them
filler_placement $fill_cells
check_placement -verbose
global_connect

read_extracted
report_stage_timing
save_stage
