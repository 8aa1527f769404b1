# A level's spare cells held to the spare-cell plan, with DB and BLOCK in the environment. Each item prints
# PASS or FAIL with its name; any FAIL ends the run with exit 1.

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/spares/plan.tcl
read_db $::env(DB)

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed {}

proc result {name ok detail} {
  global failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend failed $name
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc overlap {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc listed {items {count 5}} {
  if {![llength $items]} {
    return none
  }
  set shown [join [lrange $items 0 $count-1] ", "]
  expr {[llength $items] > $count ? "$shown and [expr {[llength $items] - $count}] more" : $shown}
}

# The net of a pin, or "" where it is open: no net, or a net with no other pin and no port
proc connection {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    return ""
  }
  return $net
}

# Spares by group
set expected [dict create tielo $spare_tie_low tiehi $spare_tie_high]
foreach {name master} $spare_mix {
  dict set expected $name $master
}
set groups [dict create]
set spare_insts [dict create]
set strays {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  if {[regexp "^[string map {. \\.} $spare_prefix](g\\d+)_\\w+\$" $name -> group]} {
    dict lappend groups $group $inst
    dict set spare_insts $inst $group
  } else {
    lappend strays $name
  }
}
set group_names [lsort -dictionary [dict keys $groups]]
set spare_count [dict size $spare_insts]
if {!$spare_count} {
  puts "check_spares: no cell named $spare_prefix* in $block"
}

# Group centres by the plan's rule, as the spare step computes them
set rows_x0 1e12
set rows_y0 1e12
set rows_x1 -1e12
set rows_y1 -1e12
set rows_at [dict create]
foreach row [$db_block getRows] {
  set box [$row getBBox]
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round(([info exists macro_halo] ? $macro_halo : 2.0) * $dbu)}]
set macros {}
set keep_outs {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

set grid $spare_grid($block)
set radius [expr {round($spare_group_radius * $dbu)}]
set points {}
if {[llength [$db_block getRows]]} {
  for {set row 0} {$row < [dict get $grid rows]} {incr row} {
    for {set column 0} {$column < [dict get $grid columns]} {incr column} {
      set x [expr {round(([dict get $grid x0] + $column * [dict get $grid dx]) * $dbu)}]
      set y [expr {round(([dict get $grid y0] + $row * [dict get $grid dy]) * $dbu)}]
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
          if {$free && abs($side - $x) <= round([dict get $grid dx] * $dbu) / 2} {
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
}

# Mix: the plan's cells and both tie cells in every group, and as many groups as the grid gives
set incomplete {}
foreach group $group_names {
  set found [dict create]
  set wrong {}
  foreach inst [dict get $groups $group] {
    set cell [string range [$inst getName] [string length $spare_prefix${group}_] end]
    set master [[$inst getMaster] getName]
    if {![dict exists $expected $cell] || [dict get $expected $cell] ne $master} {
      lappend wrong "$cell $master"
    }
    dict set found $cell 1
  }
  set missing [lmap cell [dict keys $expected] {
    if {[dict exists $found $cell]} continue
    string cat "no " $cell
  }]
  if {[llength $wrong] || [llength $missing]} {
    lappend incomplete "$group ([join [concat $missing $wrong] {, }])"
  }
}
if {[llength $strays]} {
  lappend incomplete "names outside the pattern: [listed $strays]"
}
result mix [expr {[llength $group_names] > 0 && [llength $group_names] == [llength $points] && ![llength $incomplete]}] \
  "[llength $group_names] groups of [dict size $expected] cells (the grid rule gives [llength $points]), $spare_count spare cells; incomplete: [listed $incomplete]"

# Group radius: every cell near its group's centre, the mean of its cells' centres, and near its grid point
set centres [dict create]
set far {}
set worst_mean 0.0
set worst_point 0.0
foreach group $group_names {
  set members [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $members]}]
  set mean_y [expr {$sum_y / [llength $members]}]
  dict set centres $group [list $mean_x $mean_y]
  set index [scan [string range $group 1 end] %d]
  set point [expr {$index < [llength $points] ? [lindex $points $index] : ""}]
  foreach inst $members {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    set worst_mean [expr {max($worst_mean, $distance)}]
    if {$distance > $radius} {
      lappend far [format "%s %.2f um from its centre" [$inst getName] [um $distance]]
    }
    if {$point eq ""} {
      lappend far "[$inst getName] has no grid point"
      continue
    }
    lassign $point point_x point_y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    set worst_point [expr {max($worst_point, $distance)}]
    if {$distance > $radius} {
      lappend far [format "%s %.2f um from its grid point" [$inst getName] [um $distance]]
    }
  }
}
result group_radius [expr {[llength $group_names] > 0 && ![llength $far]}] \
  [format "farthest cell %.2f um from its group's centre and %.2f um from its grid point (at most %.1f um); beyond: %s" \
    [um $worst_mean] [um $worst_point] $spare_group_radius [listed $far]]

# Domain: the level's rows and supply, and the strip region at the top; no group across a region's edge
proc in_rows {box} {
  global rows_at
  set covered 0
  dict for {y rows} $rows_at {
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$y0 >= [$box yMax] || $y1 <= [$box yMin] || $x0 > [$box xMin] || $x1 < [$box xMax]} continue
      incr covered [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    }
  }
  expr {$covered == [$box yMax] - [$box yMin]}
}

set regions {}
foreach region [$db_block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend regions [list [$region getName] [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  }
}
set home_region [expr {$block eq "mse_top" ? "strip" : ""}]
set astray {}
set supplies {}
set spanning {}
if {$home_region ne "" && [lsearch -index 0 -exact $regions $home_region] < 0} {
  lappend astray "no region $home_region"
}
foreach group $group_names {
  set places {}
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set place ""
    foreach region $regions {
      lassign $region name x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set place $name
      } elseif {[overlap $box $x0 $y0 $x1 $y1]} {
        set place "across the edge of $name"
        break
      }
    }
    lappend places $place
    set on_rows [in_rows $box]
    if {![$inst isPlaced] || !$on_rows || $place ne $home_region} {
      lappend astray "[$inst getName] [expr {$place eq "" ? "in no region" : [string map {"in across" across} "in $place"]}][expr {$on_rows ? "" : " and off the rows"}]"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
      lappend pins $type
      if {$name ne [expr {$type eq "POWER" ? $power_net : $ground_net}]} {
        lappend supplies "[$inst getName] [[$iterm getMTerm] getName] on $name"
      }
    }
    if {"POWER" ni $pins || "GROUND" ni $pins} {
      lappend supplies "[$inst getName] has no supply pins"
    }
  }
  if {[llength [lsort -unique $places]] > 1} {
    lappend spanning "$group [join [lmap place [lsort -unique $places] { expr {$place eq "" ? "in no region" : [string map {"in across" across} "in $place"]} }] { and }]"
  }
}
result domain [expr {$spare_count > 0 && ![llength $astray] && ![llength $supplies] && ![llength $spanning]}] \
  "$spare_count spare cells in the rows[expr {$home_region eq "" ? "" : " of region $home_region"}] on $power_net and $ground_net; outside: [listed $astray]; wrong supply: [listed $supplies]; across a region's edge: [listed $spanning]"

# Keep-outs: macros (the partition at the top) with their halo, and placement blockages
set blocked {}
foreach box $keep_outs {
  lappend blocked [list "halo of [lindex $box 4]" {*}[lrange $box 0 3]]
}
foreach macro $macros {
  set instance_halo [$macro getHalo]
  if {$instance_halo ne "NULL"} {
    set box [$macro getBBox]
    lappend blocked [list "own halo of [$macro getName]" [expr {[$box xMin] - [$instance_halo xMin]}] \
      [expr {[$box yMin] - [$instance_halo yMin]}] [expr {[$box xMax] + [$instance_halo xMax]}] [expr {[$box yMax] + [$instance_halo yMax]}]]
  }
}
set blockages 0
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockages
}
set intruders {}
dict for {inst group} $spare_insts {
  set box [$inst getBBox]
  foreach keep $blocked {
    lassign $keep what x0 y0 x1 y1
    if {[overlap $box $x0 $y0 $x1 $y1]} {
      lappend intruders "[$inst getName] in the $what"
      break
    }
  }
}
result keep_outs [expr {$spare_count > 0 && ![llength $intruders]}] \
  "[llength $macros] macros with a [um $halo] um halo, $blockages placement blockages; spares inside: [listed $intruders]"

# Reach: every standard cell of the level within reach of a spare of each kind, not only of a group's centre
set kinds [dict create]
foreach group $group_names {
  foreach inst [dict get $groups $group] {
    set kind [string range [$inst getName] [string length $spare_prefix${group}_] end]
    dict lappend kinds $kind [centre $inst]
  }
}
set skipped [dict create]
foreach master [concat $tap_master $fill_cells] {
  dict set skipped $master 1
}
set centre_list [dict values $centres]
set reach [expr {$spare_reach * $dbu}]
set cells 0
set unplaced 0
set beyond 0
set worst -1.0
set worst_cell ""
set worst_kind ""
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $skipped [$master getName]] || [dict exists $spare_insts $inst]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  lassign [centre $inst] x y
  set farthest 0
  set farthest_kind ""
  dict for {kind points} $kinds {
    set nearest 1e12
    foreach point $points {
      lassign $point point_x point_y
      set nearest [expr {min($nearest, abs($x - $point_x) + abs($y - $point_y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_kind $kind
    }
  }
  if {$farthest > $reach} {
    incr beyond
  }
  if {$farthest > $worst} {
    set worst $farthest
    set worst_cell [$inst getName]
    set worst_kind $farthest_kind
  }
}
result reach [expr {$cells > 0 && [llength $centre_list] > 0 && $unplaced == 0 && $beyond == 0}] \
  [format "%d cells, worst %.2f um (%s to the nearest %s) over %d kinds of spare in %d groups, at most %.1f um; %d beyond, %d unplaced" \
    $cells [um $worst] $worst_cell $worst_kind [dict size $kinds] [llength $centre_list] $spare_reach $beyond $unplaced]

# Tied: every spare input on its group's tie net, driven by the group's tie-low cell; every other output open
set loose {}
set tied_pins 0
foreach group $group_names {
  set tie_net [$db_block findNet $spare_prefix${group}_lo]
  set tie [$db_block findInst $spare_prefix${group}_tielo]
  if {$tie_net eq "NULL" || $tie eq "NULL"} {
    lappend loose "$group has no [expr {$tie_net eq "NULL" ? "tie net" : "tie-low cell"}]"
    continue
  }
  set members [dict get $groups $group]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net ne $tie_net} {
          lappend loose "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } else {
          incr tied_pins
        }
      } elseif {$inst eq $tie} {
        if {$net ne $tie_net} {
          lappend loose "$pin drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {[connection $iterm] ne ""} {
        lappend loose "$pin drives [$net getName]"
      }
    }
  }
  foreach iterm [$tie_net getITerms] {
    if {[lsearch -exact $members [$iterm getInst]] < 0} {
      lappend loose "[$tie_net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$tie_net getBTerms] {
    lappend loose "[$tie_net getName] reaches port [$bterm getName]"
  }
}
result tied [expr {[llength $group_names] > 0 && ![llength $loose]}] \
  "$tied_pins spare inputs on their groups' tie nets, every other spare output open; faults: [listed $loose]"

# Chains: no spare scan pin or flop output on a net that leads, through other spares, to a cell of the design
proc reaches_design {net flop} {
  global spare_insts
  set nets [list $net]
  set seen [dict create $flop 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $spare_insts $inst]} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm isInputSignal] && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set flops 0
set chained {}
dict for {inst group} $spare_insts {
  set scan_pins [lmap pin {SI SE QN} {
    if {[$inst findITerm $pin] eq "NULL"} continue
    set pin
  }]
  if {![llength $scan_pins]} continue
  incr flops
  foreach pin $scan_pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [set reached [reaches_design $net $inst]] ne ""} {
      lappend chained "[$inst getName]/$pin reaches $reached"
    }
  }
}
result chains [expr {$flops > 0 && ![llength $chained]}] "$flops spare flops; on a chain: [listed $chained]"

puts "check_spares: [llength $failed] failed[expr {[llength $failed] ? " ($failed)" : ""}]"
exit [expr {[llength $failed] > 0}]
