# The hand-off abstract against the final layout: outline, pins, blockages and the M7 fabric bands, with
# LEF, BLOCK, BUILD_DIR and PLATFORM_DIR in the environment. Each check prints PASS or FAIL with its name.

set ::env(STAGE) check_abstract
source flow/common.tcl
read_db $build/final.odb
if {![file readable $::env(LEF)]} {
  puts "FAIL abstract: $::env(LEF) is missing"
  exit 1
}
read_lef $::env(LEF)

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$db_block getDieArea]
set failed {}

proc result {name ok detail} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    lappend failed $name
  }
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $block]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL abstract: $::env(LEF) has no macro $block"
  exit 1
}

# Outline
set width [$master getWidth]
set height [$master getHeight]
result outline [expr {$width == [$die dx] && $height == [$die dy]}] \
  "[um $width] x [um $height] um against the die's [um [$die dx]] x [um [$die dy]] um"

# Pins: each port of the layout with the same direction, layer and shape, the signals at the south edge
set problems {}
set signals 0
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "$name missing"
    continue
  }
  if {[$bterm getIoType] ne [$mterm getIoType]} {
    lappend problems "$name [$mterm getIoType] for [$bterm getIoType]"
  }
  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      lappend abstract_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layout_top [lsearch -all -inline -index 0 $layout_shapes $grid_pin_layer]
    set abstract_top [lsearch -all -inline -index 0 $abstract_shapes $grid_pin_layer]
    if {![llength $layout_top] || [lsort $layout_top] ne [lsort $abstract_top]} {
      lappend problems "$name [llength $abstract_top] $grid_pin_layer shapes for [llength $layout_top]"
    }
    continue
  }
  incr signals
  if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
    lappend problems "$name shapes differ"
  }
  foreach shape $abstract_shapes {
    if {[lindex $shape 2] != 0} {
      lappend problems "$name off the south edge"
    }
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$db_block getBTerms]]}]
if {$extra > 0} {
  lappend problems "$extra pins that the layout lacks"
}
result pins [expr {![llength $problems]}] \
  "$signals signal pins and the supply pins as in the layout: [expr {[llength $problems] ? [lrange $problems 0 4] : {all}}]"

# Fabric bands at their die positions, as the floorplan derives them from the partition's settings
set partition_settings [interp create]
$partition_settings eval [list source flow/$partition/setup.tcl]
foreach name {fabric_pitch fabric_width fabric_offset} {
  set $name [$partition_settings eval [list set $name]]
}
interp delete $partition_settings
set bands {}
for {set band $fabric_offset} {$band * $dbu < [$die xMax]} {set band [expr {$band + $fabric_pitch}]} {
  lappend bands [list [expr {round($band * $dbu)}] [expr {round(min([$die xMax], ($band + $fabric_width) * $dbu))}]]
}

proc overlaps {left right boxes} {
  set hits {}
  foreach box $boxes {
    if {[$box xMin] < $right && [$box xMax] > $left} {
      lappend hits $box
    }
  }
  return $hits
}

# In the layout: a blockage over the full height of each band
set layout_blocked {}
foreach obstruction [$db_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    lappend layout_blocked [list [$box xMin] [$box xMax]]
  }
}

# In the abstract: no blockage and no pin shape on M7 inside a band
set m7_obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
    lappend m7_obstructions $box
  }
}
set m7_pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_pins $box
      }
    }
  }
}
set closed {}
foreach band $bands {
  lassign $band left right
  if {$band ni $layout_blocked} {
    lappend closed "layout [um $left]"
  }
  foreach box [concat [overlaps $left $right $m7_obstructions] [overlaps $left $right $m7_pins]] {
    lappend closed "abstract [um $left] by [um [$box xMin]] to [um [$box xMax]]"
  }
}
result fabric_bands [expr {[llength $bands] > 0 && ![llength $closed]}] \
  "[llength $bands] bands of $fabric_width um every $fabric_pitch um from $fabric_offset um, blocked in the layout and open on M7 in the abstract: [expr {[llength $closed] ? [lrange $closed 0 4] : {all}}]"

# Blockages: M1 to M8 closed over the whole outline but for the bands on M7, so that the chip routes
# nothing else over the block
proc covered_length {boxes left right} {
  set spans [lsort -integer -index 0 [lmap box $boxes { list [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}] }]]
  set length 0
  set reach $left
  foreach span $spans {
    lassign $span from to
    if {$to <= $reach} continue
    incr length [expr {$to - max($from, $reach)}]
    set reach $to
  }
  return $length
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  set full_height {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [$box yMin] <= 0 && [$box yMax] >= $height} {
      lappend full_height $box
    }
  }
  set expected $width
  if {$layer eq "M7"} {
    foreach band $bands {
      set expected [expr {$expected - ([lindex $band 1] - [lindex $band 0])}]
    }
  }
  set covered [covered_length $full_height 0 $width]
  if {$covered != $expected} {
    lappend open_layers "$layer [um $covered] of [um $expected] um"
  }
}
result obstructions [expr {![llength $open_layers]}] \
  "M1 to M8 blocked over the outline, M7 but for the bands: [expr {[llength $open_layers] ? $open_layers : {all}}]"

puts "check_abstract: [llength $failed] failed[expr {[llength $failed] ? " ($failed)" : ""}]"
exit [expr {[llength $failed] > 0}]
