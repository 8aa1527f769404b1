# Partition floorplan: outline, macro row, pins, fabric bands, taps and grid

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $build/synth.v
link_design $block
read_constraints

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline from the synthesized area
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
# The strip's cell area comes from the top's synthesis
set strip_cell_area $::env(STRIP_CELL_AREA)
set die_area [expr {($cell_area + $strip_cell_area + $macro_area) / $utilization}]
set die_width [expr {sqrt($aspect * $die_area)}]
set die_height [expr {$die_width / $aspect}]
set site_width 0.054
set row_height 0.270
set width [expr {floor(($die_width - 2 * $die_margin) / $site_width) * $site_width}]
set height [expr {floor(($die_height - $strip_height - $channel_height - $die_margin) / $row_height) * $row_height}]
# A speed grade keeps the outline of the design it was derived from
if {[info exists partition_size]} {
  lassign $partition_size width height
}
set origin_x $die_margin
puts [format "cells %.0f um2, macros %.0f um2, strip %.0f um2: die %.1f x %.1f um, partition %.3f x %.3f um" \
  $cell_area $macro_area $strip_cell_area $die_width $die_height $width $height]

# The rows start a few tracks above the south edge: the pins cover M5 there, and rails beneath them would
# get no vias to the straps
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $pin_depth $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macro row
set reorder {}
set retry {}
set meta {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend meta [$inst getName]
  } elseif {$master eq "fakeram_256x128" && [string match $reorder_macros [$inst getName]]} {
    lappend reorder [$inst getName]
  } elseif {$master eq "fakeram_256x128"} {
    lappend retry [$inst getName]
  }
}
if {[llength $reorder] != 4 || [llength $retry] != 4 || [llength $meta] != 1} {
  error "expected 4 reorder, 4 retry and 1 metadata macro, found $reorder / $retry / $meta"
}
set row [concat [lsort -dictionary $reorder] [lsort -dictionary $retry] $meta]

# Five channels share what the macros leave of the width: four between pairs and one at the east edge.
# Macro sides and channels fall on a 0.432 um grid, common to the sites and the M5 tracks.
set grid 0.432
set steps {}
foreach name $row {
  set width_um [expr {double([[[$db_block findInst $name] getMaster] getWidth]) / $dbu}]
  lappend steps [expr {ceil($width_um / $grid) * $grid}]
}
set channel [expr {floor(($width - [tcl::mathop::+ {*}$steps]) / 5.0 / $grid) * $grid}]
if {$channel < $least_channel} {
  error [format "channels of %.2f um are narrower than %.1f um" $channel $least_channel]
}
set x 0.0
set index 0
foreach name $row step $steps {
  set inst [$db_block findInst $name]
  # The macros' M4 pins land on the M4 tracks when the bottom edge is on the 0.048 um track pitch
  set top [expr {floor(($height - double([[$inst getMaster] getHeight]) / $dbu) / 0.048) * 0.048}]
  # Even places face east (mirrored), odd places face west, so a pair's pins face the channel between them
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $top] -orientation MY -exact
    set x [expr {$x + $step + $channel}]
  } else {
    place_macro -macro_name $name -location [list $x $top] -orientation R0 -exact
    set x [expr {$x + $step}]
  }
  $inst setPlacementStatus FIRM
  incr index
}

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

# Fabric bands: M7 routing blockages at the die positions of the bands
set m7 [[ord::get_db_tech] findLayer M7]
for {set band [expr {$fabric_offset - $origin_x}]} {$band < $width} {set band [expr {$band + $fabric_pitch}]} {
  set left [expr {max(0.0, $band)}]
  set right [expr {min($width, $band + $fabric_width)}]
  if {$right > $left} {
    odb::dbObstruction_create $db_block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($height * $dbu)}]
  }
}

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

save_stage
