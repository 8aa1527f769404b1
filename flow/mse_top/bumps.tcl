# Bump map of the top from its floorplan: bump centers on the 50 um array, the net of each, and the
# points on the M9 straps of that net under each pad, which sign-off takes as the rail's sources.
# Writes flow/mse_top/bumps.csv and the sources lines of signoff/mse_top.toml, both committed. A grade's
# settings may name another map (bump_map) and a file of its own for the sources lines (bump_sources).

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$::env(GRADE)/$::env(BLOCK).tcl
}
if {![info exists bump_map]} {
  set bump_map flow/$::env(BLOCK)/bumps.csv
}
read_db $build/1_floorplan.odb
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$db_block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# As many columns as fit a whole pad, centred; rows from the first, over the strip, northwards
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_first_row - $bump_pad / 2) / $bump_pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]

# The first row alternates VDD and VSS; the rows above alternate VDDM and VSS, shifted by one from row
# to row so that no column carries a single net
proc bump_net {row column} {
  global power_net ground_net partition_power_net
  if {$row == 0} {
    return [expr {$column % 2 == 0 ? $power_net : $ground_net}]
  }
  expr {($row + $column) % 2 == 1 ? $partition_power_net : $ground_net}
}

# M9 shapes of each supply net
set m9 [[ord::get_db_tech] findLayer M9]
set straps {}
foreach net [list $power_net $partition_power_net $ground_net] {
  dict set straps $net {}
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      dict lappend straps $net [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($corner) / $dbu}
      }]
    }
  }
}

set map [open $bump_map w]
puts $map "bump,net,bump_x_um,bump_y_um,source_layer,source_x_um,source_y_um"
set sources {}
set half [expr {$bump_pad / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [format "B%d%d" $row $column]
    set net [bump_net $row $column]
    set x [expr {$first_column + $column * $bump_pitch}]
    set y [expr {$bump_first_row + $row * $bump_pitch}]
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap left bottom right top
      if {$right < $x - $half || $left > $x + $half} continue
      set strap_x [expr {($left + $right) / 2}]
      for {set offset [expr {-$half}]} {$offset <= $half} {set offset [expr {$offset + $bump_point_step}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $bottom || $point_y > $top} continue
        puts $map [format "%s,%s,%.3f,%.3f,M9,%.3f,%.3f" $name $net $x $y $strap_x $point_y]
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr points
      }
    }
    if {!$points} {
      error "bump $name ($net at $x, $y) has no $net strap under its pad"
    }
  }
}
close $map
puts "bumps: $rows rows of $columns on a $bump_pitch um pitch, first column at [format %.3f $first_column] um"

# The sources lines go to their own file where the settings name one, for a configuration kept by hand;
# else the sources lines of the sign-off configuration are replaced in place
if {[info exists bump_sources]} {
  set file [open $bump_sources w]
  puts $file "# \[power\] sources of the sign-off configuration, from $bump_map"
  dict for {net points} $sources {
    puts $file "sources.$net = \[[join $points {, }]\]"
  }
  close $file
  puts "sources: [dict size $sources] nets in $bump_sources"
} else {
  set config_path signoff/$::env(BLOCK).toml
  set file [open $config_path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set kept {}
  set written 0
  foreach line $lines {
    if {[string match "sources.*" $line]} {
      if {!$written} {
        dict for {net points} $sources {
          lappend kept "sources.$net = \[[join $points {, }]\]"
        }
        set written 1
      }
      continue
    }
    lappend kept $line
  }
  if {!$written} {
    error "$config_path has no sources lines to replace"
  }
  set file [open $config_path w]
  puts $file [join $kept "\n"]
  close $file
}
