# Hold at the partition's pins with the two rails at opposite tolerance limits, on the routed top

source flow/common.tcl
source flow/$block/views.tcl

# VDD and VDDM have separate regulators, so the strip can be fast while the partition is slow, or the other
# way round. The flow's corners keep both rails at one limit, so this stage times the two pairings as
# corners of their own.
define_corners strip_fast strip_slow
foreach {corner suffix partition_suffix} {strip_fast FF SS strip_slow SS FF} {
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $partition_views/${partition}_$partition_suffix.lib
}
read_db $build/6_shift.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use $hold_cells

define_process_corner -ext_model_index 0 X
proc extract_both {} {
  global platform build stage
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach corner {strip_fast strip_slow} {
    read_spef -corner $corner $build/$stage.spef
  }
}
extract_both
# The port budgets count from a register that the constraints choose by its clock arrival, so they are
# read again on the extracted wires
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]

set partition_inputs [get_pins -filter "direction == input" $partition_instance/*]
set partition_outputs [get_pins -filter "direction == output" $partition_instance/*]
set report $build/reports/$stage.before.txt
set file [open $report w]
foreach corner {strip_fast strip_slow} {
  set into [find_timing_paths -path_delay min -corner $corner -to $partition_inputs -group_path_count 1]
  set out_of [find_timing_paths -path_delay min -corner $corner -through $partition_outputs -group_path_count 1]
  puts $file [format "%s: hold into the partition %.1f ps, out of it %.1f ps" $corner \
    [get_property $into slack] [get_property $out_of slack]]
}
close $file

# Delay cells on the partition's input pins and in front of the strip's flops that capture its outputs,
# the larger the deeper the miss
proc boundary_cell {slack} {
  global hold_cells boundary_hold_margin
  set index [expr {min([llength $hold_cells] - 1, int(($boundary_hold_margin - $slack) / 12.0))}]
  lindex $hold_cells $index
}

for {set round 1} {$round <= $boundary_rounds} {incr round} {
  set endpoints {}
  foreach {corner option pins} [list strip_fast -to $partition_inputs strip_slow -through $partition_outputs] {
    foreach path [find_timing_paths -path_delay min -corner $corner $option $pins -slack_max $boundary_hold_margin \
        -group_path_count 5000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      set name [get_full_name $endpoint]
      if {![dict exists $endpoints $name] || [get_property $path slack] < [lindex [dict get $endpoints $name] 1]} {
        dict set endpoints $name [list $endpoint [get_property $path slack]]
      }
    }
  }
  puts "boundary round $round: [dict size $endpoints] endpoints under $boundary_hold_margin ps"
  if {![dict size $endpoints]} break
  global_route -start_incremental
  dict for {name entry} $endpoints {
    lassign $entry endpoint slack
    insert_buffer -buffer_cell [boundary_cell $slack] -load_pins $endpoint -buffer_name boundary_hold -net_name boundary_hold
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
  extract_both
}

set file [open $build/reports/$stage.timing.txt w]
foreach corner {strip_fast strip_slow} {
  foreach delay {min max} {
    foreach {kind option pins} [list into -to $partition_inputs out_of -through $partition_outputs] {
      set path [find_timing_paths -path_delay $delay -corner $corner $option $pins -group_path_count 1]
      puts $file [format "%s %s %s the partition: %.1f ps at %s" $corner [expr {$delay eq "min" ? "hold" : "setup"}] $kind \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $file
save_stage
