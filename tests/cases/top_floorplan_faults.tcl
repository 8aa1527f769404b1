# A faulty copy of the placed top for check-top-fails: one fault for each kind of check.
# DEF is the placed design, OUT the faulty copy.

source flow/common.tcl
source flow/$block/views.tcl
read_physical_views
read_lef $partition_lef
read_def $::env(DEF)
set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# partition_place: the partition a micron east of its place
set core [$db_block findInst $partition_instance]
set location [$core getLocation]
$core setPlacementStatus PLACED
$core setLocation [expr {[lindex $location 0] + $dbu}] [lindex $location 1]
$core setPlacementStatus FIRM

# strip: one flop lifted into the channel
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [lindex [$inst getLocation] 0] [expr {16 * $dbu}]
    break
  }
}

# scan_chains: one flop's scan input left open, which cuts its chain
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# pin_order: two bits of wr_data trade places
set first [lindex [[$db_block findBTerm {wr_data[0]}] getBPins] 0]
set second [lindex [[$db_block findBTerm {wr_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {bpin box offset} [list $first $first_box $shift $second $second_box [expr {-$shift}]] {
  set layer [$box getTechLayer]
  set corners [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$corners
}

# pin_side: ack_up moved up the west edge
set bpin [lindex [[$db_block findBTerm ack_up] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 [expr {10 * $dbu}] [expr {round(0.48 * $dbu)}] [expr {10 * $dbu + 24}]

# fabric_bands: the blockage of the first band taken away
foreach obstruction [$db_block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# straps: a VDD strap on M9 over the partition
set m9 [$tech findLayer M9]
set stray [odb::dbSWire_create [$db_block findNet $power_net] ROUTED]
odb::dbSBox_create $stray $m9 [expr {100 * $dbu}] [expr {30 * $dbu}] [expr {102 * $dbu}] [expr {60 * $dbu}] STRIPE

# ground_joined: the VSS bridges across the channel taken away
set strip_top 0
foreach row [$db_block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
foreach swire [[$db_block findNet $ground_net] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [$shape getTechLayer] eq $m9 && [$shape yMin] < $strip_top && [$shape yMax] > $strip_top} {
      odb::dbSBox_destroy $shape
    }
  }
}

# bumps: the VDDM straps under the first VDDM bump taken away
foreach swire [[$db_block findNet $partition_power_net] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [$shape getTechLayer] eq $m9 && [$shape xMax] < [expr {33 * $dbu}]} {
      odb::dbSBox_destroy $shape
    }
  }
}

# signal_layers: a signal wire on M8
set net [[$db_block findBTerm {rreq_tag[0]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {5 * $dbu}]
$encoder addPoint [expr {30 * $dbu}] [expr {5 * $dbu}]
$encoder end

# utilization: the die 12 um wider than the cells and macros call for
set die [$db_block getDieArea]
$db_block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 12 * $dbu}] [$die yMax]]

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
