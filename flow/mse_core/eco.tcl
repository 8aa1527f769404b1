# Timing ECO on the routed partition: a round of repair only where extracted timing or limits fail

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# OpenROAD's extraction of the routed layout, which sign-off's equals
read_extracted $build/6_route.rcx.spef
report_stage_timing before_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.limits.txt

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or load faults" $setup_slack $hold_slack $limit_faults]

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $limit_faults > 0} {
  # Cells that stay keep their places; new and resized cells go to the gaps that the fillers leave
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  set_dont_touch [port_buffers]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_floor {*}$hold_repair_options
  set_dont_use $hold_cells
  unset_dont_touch [port_buffers]
  detailed_placement
  global_route -end_incremental

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/$stage.drc.rpt -verbose 1
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  # the layout tool's own extraction, for this stage's report; the final stage reads OpenROAD's
  read_extracted
}

report_stage_timing
save_stage
