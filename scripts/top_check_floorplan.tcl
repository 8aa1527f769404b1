# The placed top against its floorplan, grid, bump and scan targets, with DEF, BLOCK, BUILD_DIR and
# PLATFORM_DIR in the environment. Each check prints PASS or FAIL with its name; any FAIL ends the run with exit 1.

set ::env(STAGE) check
source flow/common.tcl
source flow/$block/views.tcl
read_physical_views
read_lef $partition_lef
read_def $::env(DEF)

set tech [ord::get_db_tech]
set db_block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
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

# The outline settings are the partition's, as the floorplan reads them
set partition_settings [interp create]
$partition_settings eval [list source flow/$partition/setup.tcl]
foreach name {utilization aspect strip_height channel_height die_margin fabric_pitch fabric_width fabric_offset} {
  set $name [$partition_settings eval [list set $name]]
}
interp delete $partition_settings

# Die: 3:2, sized by the synthesized cells of both levels and the macros at the target utilization
set die [$db_block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set synthesized 0.0
foreach level [list $partition $block] {
  set file [open [file dirname $build]/$level/cell_area.txt]
  set synthesized [expr {$synthesized + [string trim [read $file]]}]
  close $file
}
set macro_area 0.0
set file [open [file dirname $build]/$partition/synth.v]
set netlist [read $file]
close $file
foreach master {fakeram_256x128 fakeram_256x64} {
  set lef [open $platform/lef/$master.lef]
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lef] -> macro_width macro_height
  close $lef
  set count [regexp -all -line "^\\s*$master\\s" $netlist]
  set macro_area [expr {$macro_area + $count * $macro_width * $macro_height}]
}
set engine_utilization [expr {($synthesized + $macro_area) / ($width * $height)}]
result utilization [expr {abs($engine_utilization - $utilization) < 0.01}] \
  [format "cells %.0f um2 and macros %.0f um2 fill %.1f%% of the %.1f x %.1f um die (target %.0f%%)" \
    $synthesized $macro_area [expr {100 * $engine_utilization}] $width $height [expr {100 * $utilization}]]
set ratio [expr {$width / $height}]
result aspect [expr {abs($ratio - $aspect) < 0.015 && $width > $height}] [format "die %.3f : 1, long edge south (target %.2f)" $ratio $aspect]

# Partition: fixed at its floorplan position, unturned
set core [$db_block findInst $partition_instance]
set box [$core getBBox]
set expected_x [expr {round($die_margin * $dbu)}]
set expected_y [expr {round(($strip_height + $channel_height) * $dbu)}]
result partition_place [expr {[$core getPlacementStatus] in {FIRM LOCKED} && [$core getOrient] eq "R0"
  && [$box xMin] == $expected_x && [$box yMin] == $expected_y && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
  [format "%s %s %s at (%.3f, %.3f)" $partition_instance [$core getPlacementStatus] [$core getOrient] [um [$box xMin]] [um [$box yMin]]]

# Strip: rows only below the strip's top, every cell on them, none over the partition or the channel
set strip_top 0
foreach row [$db_block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set outside {}
set cells 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  set cell [$inst getBBox]
  if {[$cell yMax] > $strip_top || ![$inst isPlaced]} {
    lappend outside [$inst getName]
  }
}
result strip [expr {$strip_top <= round($strip_height * $dbu) && ![llength $outside]}] \
  [format "%d cells in rows up to %.2f um (strip %.1f um): %s" $cells [um $strip_top] $strip_height \
    [expr {[llength $outside] ? "outside [lrange $outside 0 4]" : {all inside}}]]

# Ports: every one on the pin layer at the south edge, west to east in the RTL's order, low bits west
set file [open $port_source]
set source_text [read $file]
close $file
regexp "module\\s+$block\\M\[^(\]*\\((.*?)\\);" $source_text -> header
set port_order [lmap {line name} [regexp -all -inline -line {^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)} $header] {
  set name
}]
set off_edge {}
set keyed {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] ne $pin_layer || [$pin_box yMin] != [$die yMin]} {
        lappend off_edge $name
      }
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> port bit
  lappend keyed [list $x [lsearch $port_order $port] [expr {$bit eq "" ? 0 : $bit}] $name]
}
result pin_side [expr {![llength $off_edge]}] "[llength $keyed] ports on $pin_layer at the south edge: [expr {[llength $off_edge] ? [lrange $off_edge 0 9] : {all}}]"
set keyed [lsort -integer -index 0 $keyed]
set disorder {}
for {set i 1} {$i < [llength $keyed]} {incr i} {
  lassign [lindex $keyed $i-1] x rank bit name
  lassign [lindex $keyed $i] next_x next_rank next_bit next_name
  if {$next_x == $x || $next_rank < $rank || $next_rank == $rank && $next_bit < $bit} {
    lappend disorder "$name before $next_name"
  }
}
result pin_order [expr {![llength $disorder]}] "west to east in the order of $port_source: [expr {[llength $disorder] ? [lrange $disorder 0 4] : {all}}]"

# Fabric bands: an M7 blockage over each band at the die positions, the full height, and no M7 strap inside one
set blocked {}
foreach obstruction [$db_block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[[$obstruction_box getTechLayer] getName] eq "M7" && [$obstruction_box yMin] == [$die yMin] && [$obstruction_box yMax] == [$die yMax]} {
    lappend blocked [list [$obstruction_box xMin] [$obstruction_box xMax]]
  }
}
set missing {}
set bands 0
for {set band $fabric_offset} {$band < $width} {set band [expr {$band + $fabric_pitch}]} {
  set left [expr {round($band * $dbu)}]
  set right [expr {round(min($width, $band + $fabric_width) * $dbu)}]
  incr bands
  if {![llength [lsearch -all -inline -exact $blocked [list $left $right]]]} {
    lappend missing [format "%.1f" [um $left]]
  }
  foreach net [list $power_net $ground_net] {
    foreach swire [[$db_block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && [$shape xMin] < $right && [$shape xMax] > $left} {
          lappend missing "$net strap at [format %.1f [um [$shape xMin]]]"
        }
      }
    }
  }
}
result fabric_bands [expr {![llength $missing]}] \
  "$bands bands of $fabric_width um every $fabric_pitch um from $fabric_offset um blocked on M7: [expr {[llength $missing] ? $missing : {all}}]"

# Top straps: VDD over the strip alone, VDDM never over the strip, VSS over both and joined
proc shapes {net layer} {
  global db_block
  set found {}
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        lappend found $shape
      }
    }
  }
  return $found
}
set strays {}
foreach layer {M8 M9} {
  foreach shape [shapes $power_net $layer] {
    if {[$shape yMax] > $strip_top} {
      lappend strays "$power_net $layer at [format %.1f [um [$shape xMin]]]"
    }
  }
}
foreach shape [shapes $partition_power_net M9] {
  if {[$shape yMin] < $strip_top} {
    lappend strays "$partition_power_net M9 at [format %.1f [um [$shape xMin]]]"
  }
}
set partition_straps [llength [shapes $partition_power_net M9]]
set strip_straps [llength [shapes $power_net M9]]
result straps [expr {![llength $strays] && $partition_straps > 0 && $strip_straps > 0}] \
  "$strip_straps $power_net straps on M9 over the strip, $partition_straps $partition_power_net over the partition: [expr {[llength $strays] ? [lrange $strays 0 4] : {none astray}}]"
set joined 0
foreach shape [shapes $ground_net M9] {
  if {[$shape yMin] < $strip_top && [$shape yMax] > $strip_top} {
    incr joined
  }
}
result ground_joined [expr {$joined > 0}] "$joined $ground_net M9 shapes span the channel from the strip to the partition"

# Bumps: the committed map on the 50 um array, its nets by row, each source point on a strap of its net,
# and the same points in the sign-off configuration
if {![info exists bump_map]} {
  set bump_map flow/$block/bumps.csv
}
if {![info exists power_config]} {
  set power_config signoff/$block.toml
}
set map [open $bump_map]
gets $map
set bumps {}
set points {}
while {[gets $map line] >= 0} {
  lassign [split $line ,] name net bump_x bump_y layer x y
  dict set bumps $name [list $net $bump_x $bump_y]
  dict lappend points $net [list $layer $x $y]
}
close $map
set bad {}
dict for {name bump} $bumps {
  lassign $bump net bump_x bump_y
  set row [expr {round(($bump_y - $bump_first_row) / $bump_pitch)}]
  if {abs($bump_y - $bump_first_row - $row * $bump_pitch) > 0.001} {
    lappend bad "$name off the array"
  }
  set row_nets [expr {$row == 0 ? [list $power_net $ground_net] : [list $partition_power_net $ground_net]}]
  if {$net ni $row_nets} {
    lappend bad "$name $net in row $row"
  }
}
dict for {net net_points} $points {
  foreach point $net_points {
    lassign $point layer x y
    set on 0
    foreach shape [shapes $net $layer] {
      if {[um [$shape xMin]] <= $x && $x <= [um [$shape xMax]] && [um [$shape yMin]] <= $y && $y <= [um [$shape yMax]]} {
        set on 1
        break
      }
    }
    if {!$on} {
      lappend bad "$net point ($x, $y) on no strap"
    }
  }
}
set file [open $power_config]
set config [read $file]
close $file
dict for {net net_points} $points {
  set listed [regexp -all -inline {\[\s*"M9",\s*([\d.]+),\s*([\d.]+)\s*\]} [lindex [regexp -inline -line "^sources\\.$net\\s*=.*$" $config] 0]]
  set configured [lsort [lmap {whole x y} $listed { format "%.3f %.3f" $x $y }]]
  set mapped [lsort [lmap point $net_points { format "%.3f %.3f" [lindex $point 1] [lindex $point 2] }]]
  if {$configured ne $mapped} {
    lappend bad "$net sources in $power_config differ from the map"
  }
}
result bumps [expr {[dict size $bumps] > 0 && ![llength $bad]}] \
  "[dict size $bumps] bumps, [llength [concat {*}[dict values $points]]] source points: [expr {[llength $bad] ? [lrange $bad 0 4] : {all on their straps and in the configuration}}]"

# Routing layers: no signal above M7 in the settings or the layout
set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set high 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths && [[$decoder getLayer] getRoutingLevel] > 7} {
      incr high
      break
    }
  }
}
set settings_ok [expr {[[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel] <= 7
  && [[$tech findLayer [lindex [split $clock_layers -] end]] getRoutingLevel] <= 7}]
result signal_layers [expr {$settings_ok && $high == 0}] "signals $signal_layers, clocks $clock_layers, $high nets above M7"

# Scan: the strip's chains from scan_in to scan_out, each on its own clock, none ending on a synchronizer's first stage
proc successor {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $port
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
      set found [successor [[$inst findITerm Y] getNet] $port]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return none
    }
    set net $next
  }
  return none
}
set faults {}
set lengths {}
set chain 0
foreach clock $scan_chains {
  set port "scan_out\[$chain\]"
  set step [successor [[$db_block findBTerm "scan_in\[$chain\]"] getNet] $port]
  set length 0
  set last ""
  set clocks {}
  while {$step ne "" && $step ne $port && $length < $cells} {
    incr length
    set last [$step getName]
    lappend clocks [clock_root [[$step findITerm CLK] getNet]]
    set step [successor [[$step findITerm QN] getNet] $port]
  }
  if {$step ne $port} {
    lappend faults "chain $chain broken"
  }
  if {[lsort -unique $clocks] ne [list $clock]} {
    lappend faults "chain $chain on [lsort -unique $clocks]"
  }
  if {[string match *.meta* $last]} {
    lappend faults "chain $chain ends on $last"
  }
  lappend lengths $length
  incr chain
}
result scan_chains [expr {![llength $faults]}] "[llength $scan_chains] chains on $scan_chains, lengths $lengths: [expr {[llength $faults] ? $faults : {whole}}]"

puts "top_check_floorplan: [llength $failed] failed[expr {[llength $failed] ? " ($failed)" : ""}]"
exit [expr {[llength $failed] > 0}]
