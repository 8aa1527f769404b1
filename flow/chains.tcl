# Scan chains stitched by location, after a first global placement. The flops are cut into columns of
# equal count, west to east in scan_in order. A chain climbs the west half of its column and comes down
# the east half, so both of its ends lie near the south edge, where the scan pins are. Along the way the
# flops of one clock gate follow each other, so that few links cross between branches of the tree, where
# skew would need hold buffers.

set db [ord::get_db]
set db_block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net on a pin, made if the pin has none
proc pin_net {iterm} {
  global db_block
  if {[$iterm getNet] eq "NULL"} {
    set inst [$iterm getInst]
    set name "scan_[$inst getId]_[[$iterm getMTerm] getName]"
    $iterm connect [odb::dbNet_create $db_block $name]
  }
  $iterm getNet
}

proc port_net {name} {
  global db_block
  set bterm [$db_block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $db_block $name]
  }
  $bterm getNet
}

# Flops by place, with the clock net that each takes
set flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

# Order within a half column: by the mean height of each clock net's flops there, then by height
proc climb {flops direction} {
  set counts {}
  set sums {}
  foreach flop $flops {
    lassign $flop x y inst clock
    dict incr counts $clock
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $y : $y}]
  }
  set keyed [lmap flop $flops {
    set clock [lindex $flop 3]
    list [expr {[dict get $sums $clock] / [dict get $counts $clock]}] [lindex $flop 1] [lindex $flop 2]
  }]
  set ordered [lsort -$direction -integer -index 0 [lsort -$direction -integer -index 1 $keyed]]
  lmap flop $ordered { lindex $flop 2 }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $column] / 2}]
  set order [concat [climb [lrange $column 0 [expr {$half - 1}]] increasing] [climb [lrange $column $half end] decreasing]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net [$inst findITerm QN]]
  }

  # The chain's last flop drives scan_out through the buffer that synthesis put on the tied port, or a new one
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [$driver getInst]
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set driver [odb::dbInst_create $db_block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
  }
  $driver setLocation {*}[center [lindex $order end]]
  $driver setPlacementStatus PLACED
  lappend lengths [llength $order]
}
puts "scan chains: [llength $lengths], lengths $lengths"

# Tie cells that now drive nothing
foreach inst [$db_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIELO* [[$inst getMaster] getName]] ? "L" : "H"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
