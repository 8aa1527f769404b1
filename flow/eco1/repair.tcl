# Timing repair after the functional ECO, on OpenROAD's extraction of its routed layout. The cells of the
# routed level keep their masters and places: repair only adds buffers, and legalization moves only those.

source flow/eco1/common.tcl
load_database $build/6_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

read_extracted $build/6_route.rcx.spef
report_stage_timing before_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.limits.txt

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco repair: setup %.1f ps, hold %.1f ps, %d slew or load faults" $setup_slack $hold_slack $limit_faults]

set repaired [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $limit_faults > 0}]
if {$repaired} {
  remove_fillers
  set base_cells [get_cells *]
  set before [$block getInsts]
  set_dont_touch $base_cells
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_floor {*}$hold_repair_options
  set_dont_use $hold_cells
  unset_dont_touch $base_cells

  set locked {}
  foreach inst $before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/$stage.drc.rpt -verbose 1
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# The database and DEF come before extraction, which drops the router's patches
save_stage
if {$repaired} {
  read_extracted
}
report_stage_timing
