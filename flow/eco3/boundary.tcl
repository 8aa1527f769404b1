# Hold at the partition's pins with the two rails at opposite limits, on the ECO's repaired top. The repair
# step times both rails at one corner. A new cone straight from a clamp (status_q, which ECO 3 takes off
# rst_n) loses the delay cells that the top's boundary stage had put into the old one, so such endpoints
# get delay cells here as that stage gives them, with every other cell locked.

source flow/eco1/common.tcl

define_corners strip_fast strip_slow
foreach {corner suffix partition_suffix} {strip_fast FF SS strip_slow SS FF} {
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $partition_views/${partition}_$partition_suffix.lib
}
read_db $build/6_repair.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]
foreach corner {strip_fast strip_slow} {
  read_spef -corner $corner $build/6_repair.rcx.spef
}
# The port budgets count from a register that the constraints choose by its clock arrival, so they are read
# again on the extracted wires
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]

set partition_inputs [get_pins -filter "direction == input" $partition_instance/*]
set partition_outputs [get_pins -filter "direction == output" $partition_instance/*]

proc boundary_report {name} {
  global build stage partition_inputs partition_outputs
  set file [open $build/reports/$stage.$name.txt w]
  foreach corner {strip_fast strip_slow} {
    foreach {kind option pins} [list into -to $partition_inputs out_of -through $partition_outputs] {
      set path [find_timing_paths -path_delay min -corner $corner $option $pins -group_path_count 1]
      puts $file [format "%s hold %s the partition: %.1f ps at %s" $corner $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $file
}
boundary_report before

# Endpoints under the release's hold margin get a delay cell sized for the top's boundary margin; those
# that the top's boundary stage left between the two keep their paths as they are
proc boundary_cell {slack} {
  global hold_cells boundary_hold_margin
  set index [expr {min([llength $hold_cells] - 1, int(($boundary_hold_margin - $slack) / 12.0))}]
  lindex $hold_cells $index
}

set eco_boundary_margin 10
proc boundary_endpoints {} {
  global partition_inputs partition_outputs eco_boundary_margin
  set endpoints {}
  foreach {corner option pins} [list strip_fast -to $partition_inputs strip_slow -through $partition_outputs] {
    foreach path [find_timing_paths -path_delay min -corner $corner $option $pins -slack_max $eco_boundary_margin \
        -group_path_count 5000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      set name [get_full_name $endpoint]
      if {![dict exists $endpoints $name] || [get_property $path slack] < [lindex [dict get $endpoints $name] 1]} {
        dict set endpoints $name [list $endpoint [get_property $path slack]]
      }
    }
  }
  return $endpoints
}

set endpoints [boundary_endpoints]
set added 0
if {[dict size $endpoints]} {
  unset_dont_use $hold_cells
  remove_fillers
  set before [$db_block getInsts]
  global_route -start_incremental
  for {set round 1} {$round <= $boundary_rounds && [dict size $endpoints]} {incr round} {
    puts "eco3 boundary round $round: [dict size $endpoints] endpoints under $eco_boundary_margin ps"
    dict for {name entry} $endpoints {
      lassign $entry endpoint slack
      insert_buffer -buffer_cell [boundary_cell $slack] -load_pins $endpoint -buffer_name eco3_boundary_hold \
        -net_name eco3_boundary_hold
      incr added
    }
    set endpoints [boundary_endpoints]
  }
  set_dont_use $hold_cells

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
puts "eco3 boundary: $added delay cells"

# The database and DEF come before extraction, which drops the router's patches
save_stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {strip_fast strip_slow} {
  read_spef -corner $corner $build/$stage.spef
}
boundary_report after
