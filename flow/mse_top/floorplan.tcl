# Top floorplan: die around the partition, strip, ports, fabric bands, taps and both grids

source flow/common.tcl
source flow/$block/views.tcl

# The outline is derived once, in the partition's floorplan: its settings give the strip, channel,
# margins and fabric bands, and its abstract gives the outline that they leave
set partition_settings [interp create]
$partition_settings eval [list source flow/$partition/setup.tcl]
foreach name {strip_height channel_height die_margin fabric_pitch fabric_width fabric_offset} {
  set $name [$partition_settings eval [list set $name]]
}
interp delete $partition_settings

read_physical_views
read_lef $partition_lef
read_timing_views
read_partition_libs
read_verilog $build/synth.v
link_design $block
read_constraints

set tech [ord::get_db_tech]
set db_block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
}

# Die
set core [$db_block findInst $partition_instance]
set partition_width [expr {double([[$core getMaster] getWidth]) / $dbu}]
set partition_height [expr {double([[$core getMaster] getHeight]) / $dbu}]
set partition_x $die_margin
set partition_y [expr {$strip_height + $channel_height}]
set die_width [expr {$partition_width + 2 * $die_margin}]
set die_height [expr {$partition_y + $partition_height + $die_margin}]

# Rows fill the strip alone. The core area spans the die above the pins, so that the top's utilization
# counts the partition; rows above the strip are removed, and with them any place for a cell outside it.
set row_height 0.270
set strip_rows [expr {int(($strip_height - $strip_rows_from) / $row_height)}]
set strip_top [expr {$strip_rows_from + $strip_rows * $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $strip_rows_from $die_width $die_height" -site $site
foreach row [$db_block getRows] {
  if {[[$row getBBox] yMin] >= [dbu $strip_top]} {
    odb::dbRow_destroy $row
  }
}
puts [format "die %.3f x %.3f um (%.3f:1), strip %d rows to %.2f um, partition at (%.3f, %.3f)" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_rows $strip_top $partition_x $partition_y]

# Tracks. The partition's M5 pins lie on its own tracks, which start at its origin, so the top's M5
# tracks are shifted to match.
source $platform/openRoad/make_tracks.tcl
set m5 [$tech findLayer M5]
set m5_grid [$db_block findTrackGrid $m5]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_pitch_um [expr {double($m5_step) / $dbu}]
set m5_offset [expr {fmod($partition_x + double($m5_origin) / $dbu, $m5_pitch_um)}]
odb::dbTrackGrid_destroy $m5_grid
make_tracks M5 -x_offset $m5_offset -x_pitch $m5_pitch_um -y_offset $m5_offset -y_pitch $m5_pitch_um

# Partition
place_macro -macro_name $partition_instance -location [list $partition_x $partition_y] -orientation R0 -exact
$core setPlacementStatus FIRM

# Strip region, the domain of the strip's grid. It holds no group of cells: the placer closes a fenced
# region's rows to every cell outside the group, the tree's and repair's buffers among them, and here
# the strip holds every row. The rows alone keep the top's cells in the strip.
set strip [odb::dbRegion_create $db_block strip]
odb::dbBox_create $strip 0 [dbu $strip_rows_from] [[$db_block getCoreArea] xMax] [dbu $strip_top]

# Ports along the south edge in the RTL's order
set file [open $port_source]
set source_text [read $file]
close $file
if {![regexp "module\\s+$block\\M\[^(\]*\\((.*?)\\);" $source_text -> header]} {
  error "no port list of $block in $port_source"
}
set port_order [lmap {line name} [regexp -all -inline -line {^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)} $header] {
  set name
}]
set pins {}
foreach port $port_order {
  set bits [lsort -dictionary [lmap bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {$name ne $port && ![string match "$port\\\[*\\\]" $name]} continue
    set name
  }]]
  if {![llength $bits]} {
    error "no port $port in the netlist"
  }
  lappend pins {*}$bits
}
if {[llength $pins] != [llength [$db_block getBTerms]]} {
  error "[llength [$db_block getBTerms]] ports, [llength $pins] in the port order"
}

# The pins span the same stretch as the partition's, so that most nets run straight north
set first [expr {$partition_x + $pin_margin}]
set step [expr {($partition_width - 2 * $pin_margin) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  set x [expr {$m5_offset + round(($first + $index * $step - $m5_offset) / $m5_pitch_um) * $m5_pitch_um}]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0.24] -pin_size {0.024 0.48}
  incr index
}
puts "ports: [llength $pins] on $pin_layer, one every [format %.3f $step] um"

# Fabric bands: M7 routing blockages over the whole die height
set m7 [$tech findLayer M7]
for {set band $fabric_offset} {$band < $die_width} {set band [expr {$band + $fabric_pitch}]} {
  set right [expr {min($die_width, $band + $fabric_width)}]
  odb::dbObstruction_create $db_block $m7 [dbu $band] 0 [dbu $right] [dbu $die_height]
}

# Taps and end caps in the strip
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Supplies: the strip's cells on VDD, the partition on VDDM, VSS shared
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $partition_power_net -inst_pattern "^$partition_instance\$" -pin_pattern "^$partition_power_net\$" -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Partition domain: M9 straps over the partition, on its M8 pins. M9 straps are the top's supply pins,
# where the bumps land.
set_voltage_domain -name CORE -power $partition_power_net -ground $ground_net
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
define_pdn_grid -name partition_grid -macro -instances $partition_instance -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strip domain: rails, straps on M5 to M9
set_voltage_domain -region strip -power $power_net -ground $ground_net
define_pdn_grid -name strip_grid -voltage_domains strip -pins M9
add_pdn_stripe -grid strip_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid strip_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
set free_start [expr {fmod($fabric_offset + $fabric_width, $fabric_pitch)}]
foreach start {1.0 9.0} {
  add_pdn_stripe -grid strip_grid -layer M7 -width 0.544 -spacing 3.456 -pitch $fabric_pitch -offset [expr {$free_start + $start}]
}
# VDD takes the outer straps of M8, which carry the strip's current along the die to its three bumps
add_pdn_stripe -grid strip_grid -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid strip_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid strip_grid -layers {M1 M2}
add_pdn_connect -grid strip_grid -layers {M2 M5}
add_pdn_connect -grid strip_grid -layers {M5 M6}
add_pdn_connect -grid strip_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid strip_grid -layers {M7 M8}
add_pdn_connect -grid strip_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# VSS is shared: each of its M9 straps over the strip is joined to the one above it, which the partition's
# domain starts a spacing above the strip
set m9 [$tech findLayer M9]
set ground [$db_block findNet $ground_net]
set strip_straps {}
set partition_straps {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    if {[$box yMax] <= [dbu $strip_top]} {
      dict set strip_straps [$box xMin] $box
    } else {
      dict set partition_straps [$box xMin] $box
    }
  }
}
set bridges [odb::dbSWire_create $ground ROUTED]
set joined 0
dict for {x lower} $strip_straps {
  if {![dict exists $partition_straps $x]} continue
  set upper [dict get $partition_straps $x]
  odb::dbSBox_create $bridges $m9 $x [expr {[$lower yMax] - [dbu $m9_width]}] [$lower xMax] [expr {[$upper yMin] + [dbu $m9_width]}] STRIPE
  incr joined
}
puts "VSS straps joined across the channel: $joined of [dict size $strip_straps]"

save_stage
