# Abstract of the engine for the chip, with the fabric bands open on M7

source flow/common.tcl
read_db $build/final.odb
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$db_block getDieArea]

# The tool's abstract blocks every layer in use over the whole die. It is kept as written, since the
# planted-fault check reads it as an abstract that covers the bands.
file mkdir [file dirname $::env(RAW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc rect {box} {
  format "     RECT  %s %s %s %s ;" [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]
}

# M7: the die less the layout's own band blockages, which run the full height
set bands {}
foreach obstruction [$db_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  puts "abstract: no M7 band blockage in $build/final.odb"
  exit 1
}
set m7_rects {}
set left [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_left band_right
  if {$band_left > $left} {
    lappend m7_rects [rect [list $left [$die yMin] $band_left [$die yMax]]]
  }
  set left [expr {max($left, $band_right)}]
}
if {$left < [$die xMax]} {
  lappend m7_rects [rect [list $left [$die yMin] [$die xMax] [$die yMax]]]
}

# M9 carries the supply pins, where the chip's bumps land, so its blanket blockage is dropped. The VSS
# joins across the channel are not part of a pin and stay blocked.
set pin_boxes {}
foreach bterm [$db_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $grid_pin_layer} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set top_rects {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $grid_pin_layer} continue
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box ni $pin_boxes} {
        lappend top_rects [rect $box]
      }
    }
  }
}

# Rewrite the blockages of those two layers
set file [open $::env(RAW_LEF)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstruction 0
set layer ""
foreach line $lines {
  set trimmed [string trim $line]
  if {$trimmed eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)\s*;} $trimmed -> layer]} {
    if {$layer eq "M7"} {
      lappend kept $line {*}$m7_rects
      continue
    }
    if {$layer eq $grid_pin_layer} {
      if {[llength $top_rects]} {
        lappend kept $line {*}$top_rects
      }
      continue
    }
  } elseif {$in_obstruction && $trimmed eq "END"} {
    set in_obstruction 0
    set layer ""
  } elseif {$in_obstruction && $layer in [list M7 $grid_pin_layer] && [string match RECT* $trimmed]} {
    continue
  }
  lappend kept $line
}
set file [open $::env(LEF) w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "abstract: [llength $bands] fabric bands open on M7 in [llength $m7_rects] blockages, [llength $top_rects] $grid_pin_layer shapes outside the pins blocked"
