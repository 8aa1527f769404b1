# Hold between clk and pclk in shift, on the routed top
#
# In shift both clocks come from the tester in phase, and a capture pulses both, so a path from a pclk flop to
# a clk flop must hold against the clk tree's longer insertion delay. The delay cells go on the branch just
# after the launching pclk flop, so that no path launched by clk gets slower. Such a branch carries in
# functional mode only crossings, which the constraints bound to one core cycle, and pclk paths.

source flow/common.tcl
source flow/$block/views.tcl
read_timing_views
read_partition_libs
read_db $build/6_eco.odb
set ::clock_tree_built 1
set ::env(MSE_MODE) shift
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use $hold_cells

define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  global platform build stage
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
}
extract_corners

# Paths between the clocks under the margin, worst first
proc crossing_misses {} {
  global shift_hold_margin
  set misses {}
  foreach {from to} {pclk clk clk pclk} {
    lappend misses {*}[find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
      -slack_max $shift_hold_margin -group_path_count 5000 -endpoint_path_count 1]
  }
  return $misses
}

proc worst_crossing {file label} {
  foreach {from to} {pclk clk clk pclk} {
    set path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if {[llength $path]} {
      puts $file [format "%s: worst hold from %s to %s %.1f ps at %s" $label $from $to [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    } else {
      puts $file "$label: no path from $from to $to"
    }
  }
}

set file [open $build/reports/$stage.before.txt w]
worst_crossing $file before
close $file

# The input pin that the path enters after its launching flop
proc branch_pin {path} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return [get_property $path endpoint]
}

# The delay cells for a miss: the largest cell as often as the miss takes at about 30 ps each at the fast
# corner, and a smaller one for the rest
proc hold_chain {slack} {
  global hold_cells shift_hold_margin
  set deficit [expr {$shift_hold_margin - $slack}]
  set largest [lindex $hold_cells end]
  set chain [lrepeat [expr {int($deficit / 30.0)}] $largest]
  set rest [expr {$deficit - 30.0 * [llength $chain]}]
  if {$rest > 0} {
    lappend chain [lindex $hold_cells [expr {min([llength $hold_cells] - 1, int($rest / 12.0))}]]
  }
  return $chain
}

set inserted 0
for {set round 1} {$round <= 6} {incr round} {
  set branches {}
  foreach path [crossing_misses] {
    if {[get_property [get_property $path startpoint_clock] name] eq "pclk"} {
      set pin [branch_pin $path]
    } else {
      set pin [get_property $path endpoint]
    }
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $branches $name] || $slack < [lindex [dict get $branches $name] 1]} {
      dict set branches $name [list $pin $slack]
    }
  }
  puts "shift hold round $round: [dict size $branches] branches under $shift_hold_margin ps"
  if {![dict size $branches]} break
  global_route -start_incremental
  dict for {name entry} $branches {
    lassign $entry pin slack
    foreach cell [hold_chain $slack] {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name shift_hold -net_name shift_hold
      incr inserted
    }
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
  extract_corners
}

set file [open $build/reports/$stage.crossings.txt w]
worst_crossing $file after
puts $file "delay cells inserted: $inserted"
close $file
report_stage_timing
save_stage
