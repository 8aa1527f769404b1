# Functional ECO on a routed level: the edits that flow/eco1/cones.py wrote, placed into the gaps of the fill
# with every other cell locked, and routed only on the nets whose pins changed
#   BASE_DB  the level's routed database     EDITS  the edits

source flow/eco1/common.tcl
load_database $::env(BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Places of the cells that stay, to prove afterwards that none moved
set base_places {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical_cells [[$inst getMaster] getName]] < 0} {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental

# The edits
set touched {}
set new_insts {}
set clock_choices {}

proc net_named {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set touched $name 1
  return $net
}

# Names keep the database's form, in which a bus bit's brackets are escaped as the synthesized names' are
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc make_cell {name master_name connections} {
  global db block new_insts
  set name [db_name $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    # a register's clock is joined to a leaf once it is placed
    if {[$master isSequential] && $pin eq "CLK"} {
      continue
    }
    [$inst findITerm $pin] connect [net_named $net_name]
  }
  lappend new_insts $inst
}

proc reconnect {name pin net_name} {
  global block touched
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [net_named $net_name]
}

proc remove_cell {name} {
  global block touched
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

proc clock_leaves {name nets} {
  global clock_choices
  dict set clock_choices [db_name $name] $nets
}

source $::env(EDITS)
puts "eco: [llength $new_insts] cells added, [dict size $touched] nets touched"

# Each new cell starts at the mean of the placed pins on its nets, a few rounds so that chains of new
# cells settle between their ends; legalization then moves only the new cells
proc pin_center {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # wide nets such as enables and clocks say little of where a cell belongs
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach round {1 2 3 4 5} {
  foreach inst $new_insts {
    set center [pin_center $inst]
    if {$center ne ""} {
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A new register hangs on the nearest leaf of its clock: the tree's own leaf nets under the same gate
proc leaf_distance {net inst} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e12
  }
  set a [[$driver getInst] getBBox]
  set b [$inst getBBox]
  return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

foreach inst $new_insts {
  if {[[$inst getMaster] isSequential] && ![dict exists $clock_choices [$inst getName]]} {
    error "eco: no clock leaves for [$inst getName]"
  }
}
dict for {name nets} $clock_choices {
  set inst [$block findInst $name]
  set best ""
  set best_distance 1e12
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set distance [leaf_distance $net $inst]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] 1
  puts [format "eco: %s on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / 1000.0}]]
}
# The chains as the routed level has them: from each scan input, through buffers, inverters and delay
# cells, to the next flop's scan input
proc next_scan_input {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match {BUF*} $master] || [string match {HB*} $master] || [string match {INV*} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set chain [$bterm getName]
  set length 0
  set net [$bterm getNet]
  while {[llength [set flops [next_scan_input $net]]] == 1} {
    set flop [lindex $flops 0]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}
puts "eco: chains before the ECO: [dict values $chain_length]"

# A new scan flop joins a chain just ahead of one of the 40 nearest flops of the routed level, the one on
# the shortest chain, and takes that flop's scan enable, so the chains stay near equal
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $chain_of [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set taken {}
foreach inst $new_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set near {}
  foreach other $scan_flops {
    if {![dict exists $taken [$other getName]]} {
      set other_box [$other getBBox]
      lappend near [list [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}] $other]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $near] 0 39] {
    lassign $candidate distance other
    set chain [dict get $chain_of [$other getName]]
    if {$best eq "" || [dict get $chain_length $chain] < [dict get $chain_length $best_chain]} {
      set best $other
      set best_chain $chain
      set best_distance $distance
    }
  }
  dict set taken [$best getName] 1
  dict incr chain_length $best_chain
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $chain_net
  $next_si connect [[$inst findITerm QN] getNet]
  foreach net [list $chain_net [[$inst findITerm SE] getNet] [[$inst findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  puts [format "eco: %s stitched into %s ahead of %s, %.1f um away" [$inst getName] $best_chain [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
puts "eco: chains after the ECO: [dict values $chain_length]"

foreach net_name [dict keys $touched] {
  if {[$block findNet $net_name] eq "NULL"} {
    dict unset touched $net_name
  }
}

# The cells that stay have not moved
set moved 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
puts "eco: $moved cells of the routed level moved"
if {$moved > 0} {
  error "eco: cells of the routed level moved"
}

# Routing of the touched nets only
global_connect
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set file [open $build/reports/$stage.rerouted.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco: [dict size $touched] nets rerouted"

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $build/reports/$stage.drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF come before extraction, which drops the router's patches
save_stage
read_extracted
report_stage_timing
