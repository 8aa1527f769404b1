# Strip clock trees, balanced to the partition's insertion delay, then timing repair against them

source flow/common.tcl
source flow/$block/views.tcl
load_top_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trunks run on M5, whose resistance is about a third of the platform's estimate for clock wires
set_wire_rc -clock -layer M5

# One tree on clk, whose sinks include the partition's clock pin behind the power controller's gate. The
# tree builder counts the partition's insertion delay from its timing model, so the boundary flops are
# clocked with the partition's own edge flops. pclk gets a tree of its own.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew -max_sink_slew $clock_slew

# In shift both clocks come from the tester in phase, and a capture pulses both. pclk's tree is about 65 ps
# shorter than clk's at the fast corner, so every path from a pclk flop to a clk flop would need that much in
# delay cells. Buffers at pclk's root take up part of it. The clk to pclk paths give up the same margin.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  expr {$sum / $count}
}

set ::clock_tree_built 1
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pclk_start [mean_arrival pclk]
set pclk_buffers 0
while {[mean_arrival pclk] < $pclk_start + $pclk_root_delay} {
  if {[incr pclk_buffers] > 10} {
    error "pclk root: ten buffers did not add $pclk_root_delay ps"
  }
  insert_buffer -buffer_cell $pclk_root_buffer -net [get_nets pclk] -buffer_name pclk_delay -net_name pclk_delay
  estimate_parasitics -placement
}
puts [format "pclk root: mean arrival at the fast corner %.1f ps, was %.1f ps" [mean_arrival pclk] $pclk_start]

# Chains follow the tree's leaves where the settings ask for it
if {[info exists restitch_chains] && $restitch_chains} {
  source flow/$block/restitch.tcl
}
if {[info exists strip_scan_outputs]} {
  source flow/$block/scan_clamp.tcl
}

# Port budgets against the tree's mean arrival
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]

# Setup is repaired only where it misses, as on the global routes
estimate_parasitics -placement
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > $build/reports/$stage.skew.txt
report_clock_skew -hold >> $build/reports/$stage.skew.txt
report_clock_latency -include_internal_latency >> $build/reports/$stage.skew.txt
report_stage_timing
save_stage
