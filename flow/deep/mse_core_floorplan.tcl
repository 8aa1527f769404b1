# Partition floorplan of the deep-window derivative: outline, north macro row and south-east pair, pins,
# fabric bands, taps and grid

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $build/synth.v
link_design $block
read_constraints

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline from the synthesized area, derived as for the released partition
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set strip_cell_area $::env(STRIP_CELL_AREA)
set die_area [expr {($cell_area + $strip_cell_area + $macro_area) / $utilization}]
set die_width [expr {sqrt($aspect * $die_area)}]
set die_height [expr {$die_width / $aspect}]
set site_width 0.054
set row_height 0.270
set width [expr {floor(($die_width - 2 * $die_margin) / $site_width) * $site_width}]
set height [expr {floor(($die_height - $strip_height - $channel_height - $die_margin) / $row_height) * $row_height}]
set origin_x $die_margin
puts [format "cells %.0f um2, macros %.0f um2, strip %.0f um2: die %.1f x %.1f um, partition %.3f x %.3f um" \
  $cell_area $macro_area $strip_cell_area $die_width $die_height $width $height]

# Rows start above the pins, as in the released partition
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $pin_depth $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros by kind, each kind in name order
set by_kind {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set kind [expr {[string match $reorder_macros [$inst getName]] ? "reorder" : [[$inst getMaster] getName]}]
  dict lappend by_kind $kind [$inst getName]
}
set expected [concat $north_row_kinds $corner_kinds]
set count 0
dict for {kind names} $by_kind {
  if {[llength $names] != [llength [lsearch -all -exact $expected $kind]]} {
    error "[llength $names] macros of kind $kind, expected [llength [lsearch -all -exact $expected $kind]]"
  }
  dict set by_kind $kind [lsort -dictionary $names]
  incr count [llength $names]
}
if {$count != [llength $expected]} {
  error "$count macros, expected [llength $expected]"
}

# Each pair of the reorder window holds one column of both banks. The two macros share the column's
# write data and meet in the drain's 2:1 select, in the channel between them. In bank order both buses
# ran along the row, over the macros on M6.
set reorder [lmap name [dict get $by_kind reorder] {
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} $name -> bank column]} {
    error "no bank and column in the name of $name"
  }
  list $column $bank $name
}]
dict set by_kind reorder [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $reorder]] { lindex $entry 2 }]

proc take {kind} {
  global by_kind
  set names [dict get $by_kind $kind]
  dict set by_kind $kind [lrange $names 1 end]
  lindex $names 0
}
set row [lmap kind $north_row_kinds { take $kind }]
set corner [lmap kind $corner_kinds { take $kind }]

# Macro sides and channels fall on a 0.432 um grid, common to the sites and the M5 tracks. The pair
# channels share what the row leaves beside the east channel, which the metadata macro faces.
set grid 0.432
proc step {name} {
  global db_block dbu grid
  set width_um [expr {double([[[$db_block findInst $name] getMaster] getWidth]) / $dbu}]
  expr {ceil($width_um / $grid) * $grid}
}
set row_width [tcl::mathop::+ {*}[lmap name $row { step $name }]]
set pairs [expr {[llength $row] / 2}]
set channel [expr {floor(($width - $row_width - $least_east_channel) / $pairs / $grid) * $grid}]
if {$channel < $least_channel} {
  error [format "channels of %.2f um are narrower than %.1f um" $channel $least_channel]
}

# North row, tops at the north edge. Even places face east (mirrored), odd places face west, so a pair's
# pins face the channel between them; the macros' M4 pins land on the M4 tracks when the bottom edge is
# on the 0.048 um track pitch.
proc place {name x y orientation} {
  global db_block dbu
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$db_block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set x 0.0
set index 0
foreach name $row {
  set macro_height [expr {double([[[$db_block findInst $name] getMaster] getHeight]) / $dbu}]
  set top [expr {floor(($height - $macro_height) / 0.048) * 0.048}]
  if {$index % 2 == 0} {
    place $name $x $top MY
    set x [expr {$x + [step $name] + $channel}]
  } else {
    place $name $x $top R0
    set x [expr {$x + [step $name]}]
  }
  incr index
}
set row_end [expr {double([[[$db_block findInst [lindex $row end]] getBBox] xMax]) / $dbu}]
set east_channel [expr {$width - $row_end}]
if {$east_channel < $least_east_channel} {
  error [format "the east channel of %.2f um is narrower than %.1f um" $east_channel $least_east_channel]
}

# Corner pair: the east macro at the east edge, the west one a channel away, both on the first track of
# the pitch above the pins
lassign $corner west east
set east_width [expr {double([[[$db_block findInst $east] getMaster] getWidth]) / $dbu}]
set east_x [expr {floor(($width - $east_width) / $grid) * $grid}]
set west_x [expr {$east_x - $channel - [step $west]}]
set bottom [expr {ceil($pin_depth / 0.048) * 0.048}]
lassign $corner_orientations west_orientation east_orientation
place $west $west_x $bottom $west_orientation
place $east $east_x $bottom $east_orientation

# The pair must clear the row above it
set corner_top [expr {double([[[$db_block findInst $west] getBBox] yMax]) / $dbu}]
set clearance $height
foreach name $row {
  set box [[$db_block findInst $name] getBBox]
  if {[$box xMax] > round($west_x * $dbu)} {
    set clearance [expr {min($clearance, double([$box yMin]) / $dbu - $corner_top)}]
  }
}
if {$clearance < 0} {
  error [format "the corner pair reaches %.2f um into the row: the partition is too short for this floorplan" [expr {-$clearance}]]
}
set pair_gap [expr {$channel + [step $west] - double([[[$db_block findInst $west] getMaster] getWidth]) / $dbu}]
puts [format "channels: %.3f um inside each pair, %.3f um east of the row; the corner pair %.3f um below the row" \
  $pair_gap $east_channel $clearance]

# Pins along the south edge in port order, least significant bit to the west
set pins {}
foreach port $pin_order {
  set bits [lsort -dictionary [lmap bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {$name ne $port && ![string match "$port\\\[*\\\]" $name]} continue
    set name
  }]]
  if {![llength $bits]} {
    error "no port $port"
  }
  lappend pins {*}$bits
}
if {[llength $pins] != [llength [$db_block getBTerms]]} {
  error "[llength [$db_block getBTerms]] ports, [llength $pins] in the pin order"
}
set pitch 0.048
set offset 0.012
set step [expr {($width - 2 * $pin_margin) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  set x [expr {$offset + round(($pin_margin + $index * $step - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0.24] -pin_size {0.024 0.48}
  incr index
}
puts [format "pins: %d on %s, one every %.3f um" [llength $pins] $pin_layer $step]

# Fabric bands: M7 routing blockages at the die positions of the bands
set m7 [[ord::get_db_tech] findLayer M7]
set bands 0
for {set band [expr {$fabric_offset - $origin_x}]} {$band < $width} {set band [expr {$band + $fabric_pitch}]} {
  set left [expr {max(0.0, $band)}]
  set right [expr {min($width, $band + $fabric_width)}]
  if {$right > $left} {
    odb::dbObstruction_create $db_block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($height * $dbu)}]
    incr bands
  }
}
puts "fabric bands: $bands"

# Taps and end caps; rows are cut around the macros by their halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid: rails on M1 and M2, straps on M5 to M7, and M8 straps as the partition's pins
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513

# M7 straps: pairs spread evenly over the free width between fabric bands, with equal margins to the bands
set free_start [expr {fmod($fabric_offset - $origin_x + $fabric_width, $fabric_pitch)}]
set pair_pitch [expr {($fabric_pitch - $fabric_width) / $m7_pairs}]
set margin [expr {($pair_pitch / 2 - $m7_width) / 2}]
for {set pair 0} {$pair < $m7_pairs} {incr pair} {
  add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing [expr {$pair_pitch / 2 - $m7_width}] \
    -pitch $fabric_pitch -offset [expr {$free_start + $margin + $pair * $pair_pitch}]
}
add_pdn_stripe -grid core_grid -layer M8 -width 0.8 -spacing [expr {$m8_pitch / 2 - 0.8}] -pitch $m8_pitch -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule; this pitch keeps them apart
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}

# The macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}
pdngen

# The macros' M4 rails are 96 nm tall, and pdngen draws the M4 of every via on them at the rail's full
# height, which rule M4.W.3 bars (an even multiple of the 24 nm minimum width). Each such via is replaced
# by one with a single row of cuts in 72 nm of M4, centred on the rail.
set m4_height [expr {round(0.072 * $dbu)}]
set even_width [expr {round(0.048 * $dbu)}]
set legal_vias {}
foreach via [$db_block getVias] {
  set m4_box ""
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set m4_box $box
    }
  }
  if {$m4_box eq ""} continue
  set via_height [expr {[$m4_box yMax] - [$m4_box yMin]}]
  if {$via_height <= $m4_height || $via_height % $even_width != 0} continue

  set legal [odb::dbVia_create $db_block "macro_rail_via45_[dict size $legal_vias]"]
  if {[$via hasParams]} {
    set params [$via getViaParams]
    $params setNumCutRows 1
    $params setYBottomEnclosure [expr {($m4_height - [$params getYCutSize]) / 2}]
    $legal setViaGenerateRule [$via getViaGenerateRule]
    $legal setViaParams $params
  } else {
    foreach box [$via getBoxes] {
      set low [$box yMin]
      set high [$box yMax]
      if {$box eq $m4_box} {
        set middle [expr {($low + $high) / 2}]
        set low [expr {$middle - $m4_height / 2}]
        set high [expr {$middle + $m4_height / 2}]
      }
      odb::dbBox_create $legal [$box getTechLayer] [$box xMin] $low [$box xMax] $high
    }
  }
  dict set legal_vias $via $legal
}
foreach net [list $power_net $ground_net] {
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![dict exists $legal_vias [$box getBlockVia]]} continue
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $legal_vias [$box getBlockVia]] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
}

# The router reaches a macro pin with M4 that starts 24 nm inside the macro's edge. Where a strap crosses
# that edge, the M4 of its via on a rail stands nearer than M4's 40 nm end-to-end spacing, so the vias
# within 64 nm of a pin edge are removed. Each rail keeps the vias under the straps further in.
set pin_clearance [expr {round(0.064 * $dbu)}]
set pin_edges {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set signal_pins [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set iterm
  }]
  set pin_box [[lindex $signal_pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set low [$outline xMin]
    set high [expr {[$outline xMin] + $pin_clearance}]
  } else {
    set low [expr {[$outline xMax] - $pin_clearance}]
    set high [$outline xMax]
  }
  lappend pin_edges [list $low $high [$outline yMin] [$outline yMax]]
}
set removed 0
foreach net [list $power_net $ground_net] {
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        set left [expr {$x + [$shape xMin]}]
        set right [expr {$x + [$shape xMax]}]
        foreach edge $pin_edges {
          lassign $edge low high bottom top
          if {$left < $high && $right > $low && $y > $bottom && $y < $top} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
        break
      }
    }
  }
}
puts "macro grid: $removed vias at macro pin edges removed"

save_stage
