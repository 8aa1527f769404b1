# Hold on extracted wires of the routed top: a delay cell before each endpoint that still misses, then
# only the touched nets are routed again

source flow/common.tcl
source flow/$block/views.tcl
load_top_stage 5_route
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use $hold_cells

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report $build/reports/$stage.before.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report

# The delay cell for a miss, the larger the deeper
proc hold_cell {slack} {
  global hold_cells eco_hold_margin
  set index [expr {min([llength $hold_cells] - 1, int(($eco_hold_margin - $slack) / 12.0))}]
  lindex $hold_cells $index
}

for {set round 1} {$round <= 3} {incr round} {
  set misses [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1]
  puts "hold round $round: [llength $misses] endpoints miss"
  if {![llength $misses]} break
  global_route -start_incremental
  foreach path $misses {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    insert_buffer -buffer_cell [hold_cell [get_property $path slack]] -load_pins $endpoint -buffer_name eco_hold -net_name eco_hold
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

report_stage_timing
save_stage
