# Spare-cell groups on a routed level: placed by the plan's grid into the gaps of the fill, every other cell
# locked, inputs tied, and only the tie nets routed
#   BASE_DB  the level's routed database (or a placed one, with ROUTE=0)

source flow/eco1/common.tcl
source flow/spares/plan.tcl
load_database $::env(BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set route [expr {![info exists ::env(ROUTE)] || $::env(ROUTE)}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Places of the cells that stay
set base_places {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical_cells [[$inst getMaster] getName]] < 0} {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Row area and keep-outs
set rows_x0 1e12
set rows_y0 1e12
set rows_x1 -1e12
set rows_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set halo [expr {[info exists macro_halo] ? $macro_halo : 2.0}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
      [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Group centres by the plan's rule
set grid $spare_grid($::env(BLOCK))
set radius [um $spare_group_radius]
set points {}
for {set row 0} {$row < [dict get $grid rows]} {incr row} {
  for {set column 0} {$column < [dict get $grid columns]} {incr column} {
    set x [um [expr {[dict get $grid x0] + $column * [dict get $grid dx]}]]
    set y [um [expr {[dict get $grid y0] + $row * [dict get $grid dy]}]]
    set x [expr {min(max($x, $rows_x0 + $radius), $rows_x1 - $radius)}]
    if {$rows_y1 - $rows_y0 > 2 * $radius} {
      set y [expr {min(max($y, $rows_y0 + $radius), $rows_y1 - $radius)}]
    }
    set keep 1
    foreach box $keep_outs {
      if {[inside $x $y $box]} {
        lassign $box x0 y0 x1 y1
        set side [expr {$x - $x0 < $x1 - $x ? $x0 - $radius / 2 : $x1 + $radius / 2}]
        set free 1
        foreach other $keep_outs {
          if {[inside $side $y $other]} {
            set free 0
          }
        }
        if {$free && abs($side - $x) <= [um [dict get $grid dx]] / 2} {
          set x $side
        } else {
          set keep 0
        }
        break
      }
    }
    if {$keep} {
      lappend points [list $x $y]
    }
  }
}
puts "spares: [llength $points] groups on $::env(BLOCK)"
foreach point $points {
  puts [format "spares: group centre %.3f %.3f" {*}[lmap value $point {expr {double($value) / $dbu}}]]
}

# Fillers around each group's point make room for it
set removed_fill 0
foreach point $points {
  lassign $point x y
  set window [list [expr {$x - [um [dict get $spare_window x]]}] [expr {$y - [um [dict get $spare_window y]]}] \
    [expr {$x + [um [dict get $spare_window x]]}] [expr {$y + [um [dict get $spare_window y]]}]]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
}
puts "spares: $removed_fill fillers removed"
if {$route} {
  global_route -start_incremental
}

# The groups, each cell at its group's point; the legalizer spreads them to free sites
set spares {}
set tie_nets {}
set index 0
foreach point $points {
  lassign $point x y
  set group [format "%sg%02d" $spare_prefix $index]
  set tie_net [odb::dbNet_create $block ${group}_lo]
  lappend tie_nets $tie_net
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${group}_tielo]
  [$tie findITerm L] connect $tie_net
  set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${group}_tiehi]
  set members [list $tie $high]
  foreach {name master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${group}_$name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$members
  incr index
}
puts "spares: [llength $spares] cells"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $spares $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Each group within its radius of its point
set index 0
set far 0
foreach point $points {
  lassign $point x y
  set group [format "%sg%02d" $spare_prefix $index]
  foreach inst $spares {
    if {![string match ${group}_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $radius} {
      puts [format "spares: %s lies %.2f um from its point" [$inst getName] [expr {double($distance) / $dbu}]]
      incr far
    }
  }
  incr index
}

# The cells that stay have not moved
set moved 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
puts "spares: $moved cells of the routed level moved or went, $far spare cells outside their group's radius"
if {$moved > 0 || $far > 0} {
  error "spares: the plan is not met"
}

global_connect
if {$route} {
  global_route -end_incremental
  set file [open $build/reports/$stage.rerouted.txt w]
  puts $file [join [lsort [lmap net $tie_nets {$net getName}]] \n]
  close $file
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/$stage.drc.rpt -verbose 1
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF come before extraction, which drops the router's patches
save_stage
if {$route} {
  read_extracted
  report_stage_timing
}
