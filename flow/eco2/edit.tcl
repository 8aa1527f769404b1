# Metal-only change on a routed level: spare cells taken off their ties and wired into the change, and only
# the nets whose pins changed routed again. No cell is added, removed, resized or moved; fill stays.
#   BASE_DB  the level's spare-cell database     EDITS  the change (none at a level that only reads views)

source flow/eco1/common.tcl
source flow/spares/plan.tcl
load_database $::env(BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Every cell, fill included, with its master and place
proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set base_cells [cell_places]

global_route -start_incremental
set touched {}

proc find_cell {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# A spare is free while every input is on its group's tie net and its output is open
proc free_spare {inst} {
  global spare_prefix
  if {![string match ${spare_prefix}g* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${spare_prefix}g*_lo [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of a master nearest a cell, within the plan's reach
proc spare_near {master_name inst} {
  global block spare_reach
  set best ""
  foreach spare [$block getInsts] {
    if {[[$spare getMaster] getName] eq $master_name && [free_spare $spare]
        && ($best eq "" || [distance $spare $inst] < [distance $best $inst])} {
      set best $spare
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare $master_name"
  }
  set reach [expr {[distance $best $inst] / 1000.0}]
  puts [format "eco2: %s for %s, %.1f um away" [$best getName] [$inst getName] $reach]
  if {$reach > $spare_reach} {
    error "eco2: the nearest spare $master_name lies beyond the plan's reach"
  }
  return $best
}

# A pin moved to another net; spares and tie nets keep dont_touch outside this step
proc rewire {inst pin net_name} {
  global block touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  dict set touched $net_name 1
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
  if {$old ne "NULL" && [string match spare_*_lo [$old getName]]} {
    $old setDoNotTouch 1
  }
  puts "eco2: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

if {[info exists ::env(EDITS)] && $::env(EDITS) ne ""} {
  source $::env(EDITS)
}

# No cell added, removed, resized or moved
set after [cell_places]
if {$after ne $base_cells} {
  error "eco2: the cells changed"
}
puts "eco2: [dict size $base_cells] cells as they were, [dict size $touched] nets touched"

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

if {[dict size $touched] > 0} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/$stage.drc.rpt -verbose 1
}
if {[cell_places] ne $base_cells} {
  error "eco2: routing changed the cells"
}

# The database and DEF come before extraction, which drops the router's patches
save_stage
read_extracted
report_stage_timing
