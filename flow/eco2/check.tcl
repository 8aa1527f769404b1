# Timing of the metal-only change on OpenROAD's extraction. Repair could only add or move cells, so a miss
# stops the step here, to be mended on spare cells or routing by hand.

source flow/eco1/common.tcl
load_database $build/6_route.odb
read_extracted $build/6_route.rcx.spef
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.limits.txt

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco2 check: setup %.1f ps, hold %.1f ps, %d slew or load faults" $setup_slack $hold_slack $limit_faults]
if {$setup_slack < 0 || $hold_slack < 0 || $limit_faults > 0} {
  error "eco2 check: the change misses timing or a limit"
}
save_stage
