# The placed or routed partition (DEF) held to its floorplan, pin and scan targets

set ::env(STAGE) check
source flow/common.tcl
read_physical_views
read_def $::env(DEF)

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

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Sizes
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization: the engine's die from the synthesized cells of both levels, then the placed partition
set engine_width [expr {$width + 2 * $die_margin}]
set engine_height [expr {$height + $strip_height + $channel_height + $die_margin}]
set synthesized 0.0
foreach level {mse_core mse_top} {
  set file [open [file dirname $build]/$level/cell_area.txt]
  set synthesized [expr {$synthesized + [string trim [read $file]]}]
  close $file
}
set engine_utilization [expr {($synthesized + $macro_area) / ($engine_width * $engine_height)}]
result engine_utilization [expr {abs($engine_utilization - $utilization) < 0.01}] \
  [format "%.1f%% of a %.1f x %.1f um die (target %.0f%%)" [expr {100 * $engine_utilization}] $engine_width $engine_height [expr {100 * $utilization}]]
set ratio [expr {$engine_width / $engine_height}]
result aspect [expr {abs($ratio - $aspect) < 0.015}] [format "die %.3f : 1 (target %.2f)" $ratio $aspect]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
result placed_utilization [expr {$placed_utilization <= $max_utilization}] \
  [format "%.1f%% of the partition core (at most %.0f%%)" [expr {100 * $placed_utilization}] [expr {100 * $max_utilization}]]

# Macros: count, fixed, inside the core, on the track grid, apart. They stand in one row along the north
# edge, west to east in the order of north_row_kinds; a floorplan may also stand a pair in the south-east
# corner (corner_kinds), on the south edge of the core and against its east edge.
if {![info exists north_row_kinds]} {
  set north_row_kinds {reorder reorder reorder reorder fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x64}
}
if {![info exists corner_kinds]} {
  set corner_kinds {}
}
if {![info exists least_east_channel]} {
  set least_east_channel $least_channel
}
result macro_count [expr {[llength $macros] == [llength $north_row_kinds] + [llength $corner_kinds]}] "[llength $macros] macros"
set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros]
set track [expr {round(0.048 * $dbu)}]
set row {}
set corner {}
set loose {}
foreach macro $macros {
  set box [$macro getBBox]
  set north [expr {abs([$box yMax] - [$core yMax]) <= $track}]
  set south [expr {[llength $corner_kinds] && [$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $track}]
  if {$north} {
    lappend row $macro
  } elseif {$south} {
    lappend corner $macro
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box yMin] % $track != 0 || !$north && !$south} {
    lappend loose [$macro getName]
  }
}
if {[llength $corner] && [um [expr {[$core xMax] - [[[lindex $corner end] getBBox] xMax]}]] >= 0.432} {
  lappend loose "[[lindex $corner end] getName] off the east edge"
}
set where [expr {[llength $corner_kinds] ? "at the north edge or in the south-east corner" : "at the north edge"}]
result macro_place [expr {![llength $loose]}] "fixed, in the core, on the M4 track pitch and $where: [expr {[llength $loose] ? $loose : {all}}]"
set overlaps 0
for {set i 1} {$i < [llength $macros]} {incr i} {
  for {set j 0} {$j < $i} {incr j} {
    if {[overlap [[lindex $macros $j] getBBox] [[lindex $macros $i] getBBox]]} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping neighbours"

# Order of the kinds in the row, and in the corner
proc kinds {group} {
  global reorder_macros
  lmap macro $group {
    expr {[string match $reorder_macros [$macro getName]] ? "reorder" : [[$macro getMaster] getName]}
  }
}
set kinds [kinds $row]
if {[llength $corner_kinds]} {
  result macro_order [expr {$kinds eq $north_row_kinds && [kinds $corner] eq $corner_kinds}] \
    "west to east: row $kinds, corner [kinds $corner]"
} else {
  result macro_order [expr {$kinds eq $north_row_kinds && ![llength $corner]}] "west to east: $kinds"
}

# Orientation: each pair's pins face the channel between them, and the last macro of the row faces the east
# channel. A corner pair may be turned otherwise (corner_orientations).
set wrong {}
foreach group [list $row $corner] orientations [list {} [expr {[info exists corner_orientations] ? $corner_orientations : {}}]] {
  set index 0
  foreach macro $group {
    set box [$macro getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    set pins_east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0}]
    set orientation [$macro getOrient]
    set expected [expr {[llength $orientations] ? [lindex $orientations $index] : ($index % 2 == 0 ? "MY" : "R0")}]
    if {$pins_east != ($expected eq "MY") || $orientation ne $expected} {
      lappend wrong "[$macro getName] $orientation"
    }
    incr index
  }
}
result macro_orientation [expr {![llength $wrong]}] "pins face the channels: [expr {[llength $wrong] ? $wrong : {all}}]"

# Channels between facing pairs, and at the east edge
set narrow {}
foreach group [list $row $corner] {
  for {set i 0} {$i < [llength $group]} {incr i 2} {
    set left [lindex $group $i]
    set right_edge [expr {$i + 1 < [llength $group] ? [[[lindex $group $i+1] getBBox] xMin] : [$die xMax]}]
    set least [expr {$i + 1 < [llength $group] ? $least_channel : $least_east_channel}]
    set gap [um [expr {$right_edge - [[$left getBBox] xMax]}]]
    if {$gap < $least} {
      lappend narrow [format "%s %.2f um" [$left getName] $gap]
    }
  }
}
set widths [expr {$least_east_channel == $least_channel ? "$least_channel um" : "$least_channel um, $least_east_channel um at the east edge"}]
result channels [expr {![llength $narrow]}] "at least $widths: [expr {[llength $narrow] ? $narrow : {all}}]"

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pins: every port on the south edge on the pin layer, and west to east in the order of the top's ports.
# Ports that the top lacks (descriptors, configuration and status) sit where the top's APB ports are.
proc port_names {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set header [string range $text [string first "(" $text] [string first ");" $text]]
  set names {}
  foreach line [split $header "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)*(\w+)} $line -> direction name]} {
      lappend names $name
    }
  }
  return $names
}
# A derivative names its own sources
if {![info exists top_port_source]} {
  set top_port_source rtl/mse_top.sv
}
if {![info exists core_port_source]} {
  set core_port_source rtl/mse_core.sv
}
set top_ports [port_names $top_port_source]
set core_ports [port_names $core_port_source]
set strip_rank [lsearch $top_ports pclk]

set off_edge {}
set keyed {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] != [$die yMin]} {
        lappend off_edge $name
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> port bit
  set rank [lsearch $top_ports $port]
  if {$rank < 0} {
    set rank $strip_rank
  }
  lappend keyed [list $x $rank [lsearch $core_ports $port] [expr {$bit eq "" ? 0 : $bit}] $name]
}
result pin_side [expr {![llength $off_edge]}] "on $pin_layer at the south edge: [expr {[llength $off_edge] ? [lrange $off_edge 0 9] : {all}}]"
set keyed [lsort -integer -index 0 $keyed]
set disorder {}
for {set i 1} {$i < [llength $keyed]} {incr i} {
  lassign [lindex $keyed $i-1] x rank core_rank bit name
  lassign [lindex $keyed $i] next_x next_rank next_core_rank next_bit next_name
  if {$next_rank < $rank || $next_rank == $rank && ($next_core_rank < $core_rank || $next_core_rank == $core_rank && $next_bit < $bit)} {
    lappend disorder "$name before $next_name"
  }
}
result pin_order [expr {![llength $disorder]}] "[llength $keyed] pins in port order: [expr {[llength $disorder] ? [lrange $disorder 0 4] : {all}}]"

# Scan: chains from scan_in to scan_out through the flops' SI and QN, one clock each, of even length
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port at the root of a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root "none"
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } elseif {[set out [driver $net]] ne ""} {
    set inst [$out getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_source [$input getNet]]
        break
      }
    }
  }
  set clock_roots($key) $root
}

# The next scan flop's SI pin, or the named port, on a net or behind the buffers that hold repair added
proc scan_successor {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [llength $seen] < 256} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
      return $port
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal] && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
result scan_flops [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops without scan"

set lengths {}
set mixed {}
set broken {}
set all_clocks {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "scan_out\[$chain\]"
  set bterm [$db_block findBTerm "scan_in\[$chain\]"]
  set step [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "" : [scan_successor [$bterm getNet] $port]}]
  set length 0
  set clocks {}
  while {$step ne "" && $step ne $port && $length <= $scan_flops} {
    incr length
    lappend clocks [clock_source [[$step findITerm CLK] getNet]]
    set step [scan_successor [[$step findITerm QN] getNet] $port]
  }
  if {$step ne $port} {
    lappend broken $chain
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend mixed "$chain: $clocks"
  }
  lappend all_clocks {*}$clocks
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan_chains [expr {![llength $broken]}] "$scan_chains chains from scan_in to scan_out: [expr {[llength $broken] ? "broken $broken" : {all}}]"
result scan_clocks [expr {![llength $mixed]}] "one clock a chain: [expr {[llength $mixed] ? $mixed : "all, on [lsort -unique $all_clocks]"}]"
result scan_lengths [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops && $longest == int(ceil(double($scan_flops) / $scan_chains)) && $longest - $shortest < $scan_chains}] \
  "lengths $shortest to $longest, [tcl::mathop::+ {*}$lengths] of $scan_flops flops"

# Routing layers: no signal above M7 in the settings or the layout
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set settings_ok [expr {[[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel] <= 7
  && [[$tech findLayer [lindex [split $clock_layers -] end]] getRoutingLevel] <= 7 && $top_level <= 7}]
proc wire_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set level [expr {max($level, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set level [expr {max($level, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $level
}
set high 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[wire_level [$net getWire]] > 7} {
    incr high
  }
}
result signal_layers [expr {$settings_ok && $high == 0}] "signals $signal_layers, clocks $clock_layers, $high nets above M7"

# Fabric bands: an M7 blockage over each band, the full height, and no M7 strap inside one
set blocked {}
foreach obstruction [$db_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}
set missing {}
set bands 0
for {set band [expr {$fabric_offset - $die_margin}]} {$band < $width} {set band [expr {$band + $fabric_pitch}]} {
  set left [expr {round(max(0.0, $band) * $dbu)}]
  set right [expr {round(min($width, $band + $fabric_width) * $dbu)}]
  if {$right <= $left} continue
  incr bands
  set covered 0
  foreach span $blocked {
    if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [format "%.1f" [expr {double($left) / $dbu}]]
  }
  foreach net [list [$db_block findNet $power_net] [$db_block findNet $ground_net]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7" && [$box xMin] < $right && [$box xMax] > $left} {
          lappend missing "strap at [format %.1f [expr {double([$box xMin]) / $dbu}]]"
        }
      }
    }
  }
}
result fabric_bands [expr {![llength $missing] && $bands > 0}] \
  "$bands bands of $fabric_width um every $fabric_pitch um blocked on M7: [expr {[llength $missing] ? $missing : {all}}]"

# Any failed check fails the run
puts "check_floorplan: [llength $failed] failed[expr {[llength $failed] ? " ($failed)" : ""}]"
exit [expr {[llength $failed] > 0}]
