# Functional ECO 3 on the routed top: the edits that flow/eco3/cones.py wrote, with the new cells placed in
# the gaps of the fill and every other cell locked, and only the nets whose pins changed routed again
#   BASE_DB  the top's routed database     EDITS  the edits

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

# Names keep the database's form, in which a bus bit's brackets are escaped
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco3: no cell $name"
  }
  return $inst
}

# The clock port behind a clock net, through the tree's buffers, inverters and gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco3: clock net [$net getName] comes from no port"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
}

# Scan chains as the routed level has them, each with its clock port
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

proc trace_chains {} {
  global block chain_of chain_length chain_clock
  set chain_of {}
  set chain_length {}
  set chain_clock {}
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
      set port [clock_port [[$flop findITerm CLK] getNet]]
      if {[dict exists $chain_clock $chain] && [dict get $chain_clock $chain] ne $port} {
        error "eco3: $chain mixes clocks [dict get $chain_clock $chain] and $port"
      }
      dict set chain_clock $chain $port
    }
    if {$length > 0} {
      dict set chain_length $chain $length
    }
  }
}
trace_chains
puts "eco3: chains before the ECO: $chain_length"
set length_before $chain_length

remove_fillers
global_route -start_incremental

# The edits
set touched {}
set new_insts {}
set clock_choices {}

# A net that the edits name is the routed level's, or a new one of the ECO's own
proc net_named {name} {
  global block touched
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    if {![string match eco3_* $name]} {
      error "eco3: no net $name in the routed level"
    }
    set net [odb::dbNet_create $block $name]
  }
  dict set touched [$net getName] 1
  return $net
}

proc make_cell {name master_name connections} {
  global db block new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco3: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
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
  global touched
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [net_named $net_name]
}

proc drop_empty_net {net} {
  global touched
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

proc remove_cell {name} {
  global touched
  set inst [find_inst $name]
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
    drop_empty_net $net
  }
}

# A removed flop leaves its chain: what its QN fed (the next scan input, a stitch's hold buffer or the
# scan-output clamp) takes the flop's own scan input instead. Its gates are removed before it, so any
# other load left on QN is a fault of the edits.
proc remove_register {name} {
  global touched
  set inst [find_inst $name]
  set scan_net [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!(([string match SDFH* $master] && $pin eq "SI") || [regexp {^(BUF|HB)} $master]
            || [string match eco1_scan_clamp* [$load getName]])} {
        error "eco3: $name still drives [$load getName]/$pin"
      }
      $iterm disconnect
      $iterm connect $scan_net
    }
  }
  remove_cell $name
  dict set touched [$scan_net getName] 1
}

proc clock_leaves {name nets} {
  global clock_choices
  dict set clock_choices [db_name $name] $nets
}

source $::env(EDITS)
puts "eco3: [llength $new_insts] cells added, [dict size $touched] nets touched"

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
    error "eco3: [$inst getName] has no placed neighbour"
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

# A new register hangs on the nearest leaf of its own clock and gate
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
    error "eco3: no clock leaves for [$inst getName]"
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
  puts [format "eco3: %s on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# A new scan flop joins a chain of its own clock, just ahead of one of the 40 nearest flops of that clock,
# the one on the shortest chain, and takes that flop's scan enable. Joining ahead of a flop keeps every
# chain's last flop, and with it the scan-output clamp.
trace_chains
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
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set near {}
  foreach other $scan_flops {
    set chain [dict get $chain_of [$other getName]]
    if {[dict get $chain_clock $chain] eq $port && ![dict exists $taken [$other getName]]} {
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
  if {$best eq ""} {
    error "eco3: no chain on $port for [$inst getName]"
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
  puts [format "eco3: %s stitched into %s ahead of %s, %.1f um away" [$inst getName] $best_chain [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
trace_chains
puts "eco3: chains after the ECO: $chain_length"
dict for {chain length} $length_before {
  if {![dict exists $chain_length $chain]} {
    error "eco3: $chain is broken"
  }
}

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
puts "eco3: $moved cells of the routed level moved"
if {$moved > 0} {
  error "eco3: cells of the routed level moved"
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
puts "eco3: [dict size $touched] nets rerouted"

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $build/reports/$stage.drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF come before extraction, which drops the router's patches
save_stage
read_extracted
report_stage_timing
