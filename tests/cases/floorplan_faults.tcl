# A faulty copy of the placed partition for check-floorplan-fails: one fault for each kind of check.
# DEF is the placed design, OUT the faulty copy.

source flow/common.tcl
read_physical_views
read_def $::env(DEF)
set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# macro_orientation: the first reorder macro turned back to R0, so its pins face the die's edge
set macro [lindex [lsort -dictionary [lmap inst [$db_block getInsts] {
  if {![string match $reorder_macros [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  $inst getName
}]] 0]
set macro [$db_block findInst $macro]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$location
$macro setPlacementStatus FIRM

# macro_place: where the floorplan has a corner pair, one of its macros lifted ten tracks off the south edge
if {[info exists corner_kinds] && [llength $corner_kinds]} {
  set lowest ""
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] && ($lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin])} {
      set lowest $inst
    }
  }
  lassign [$lowest getLocation] x y
  $lowest setPlacementStatus PLACED
  $lowest setLocation $x [expr {$y + round(0.48 * $dbu)}]
  $lowest setPlacementStatus FIRM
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

# pin_side: ack_valid moved up the west edge
set bpin [lindex [[$db_block findBTerm ack_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 [expr {40 * $dbu}] [expr {round(0.48 * $dbu)}] [expr {40 * $dbu + 24}]

# keep_out: a tap cell pushed against the south edge of a macro
set keep [$macro getBBox]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$keep xMin] + 2 * $dbu}] [expr {[$keep yMin] - round(0.54 * $dbu)}]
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

# fabric_bands: the blockage of the first band taken away
foreach obstruction [$db_block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# signal_layers: a signal wire on M8
set net [[$db_block findBTerm {rreq_tag[0]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {20 * $dbu}]
$encoder addPoint [expr {30 * $dbu}] [expr {20 * $dbu}]
$encoder end

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
