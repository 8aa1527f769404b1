# Strip scan chains, stitched by location after a first global placement. Each chain keeps to one
# clock: the clk flops are cut at the median x into a west and an east chain, and the pclk flops form
# the third. A chain starts and ends near the middle of the south edge, where the scan pins are: it runs
# out along the lower rows of its flops and comes back along the upper ones.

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

# One loop: outward in x on the lower half, back on the upper half
proc loop {flops outward} {
  set heights [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set lower {}
  set upper {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend lower $flop
    } else {
      lappend upper $flop
    }
  }
  set back [expr {$outward eq "increasing" ? "decreasing" : "increasing"}]
  lmap flop [concat [lsort -$outward -integer -index 0 $lower] [lsort -$back -integer -index 0 $upper]] {
    lindex $flop 2
  }
}

# Scan flops by clock port
set by_clock {}
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  dict lappend by_clock $clock [list {*}[center $inst] $inst]
}
if {[llength [dict keys $by_clock]] != 2} {
  error "scan flops on clocks [dict keys $by_clock], expected clk and pclk"
}
set clk_flops [lsort -integer -index 0 [dict get $by_clock clk]]
set half [expr {[llength $clk_flops] / 2}]
set orders [list \
  [loop [lrange $clk_flops 0 [expr {$half - 1}]] decreasing] \
  [loop [lrange $clk_flops $half end] increasing] \
  [loop [dict get $by_clock pclk] increasing]]

set lengths {}
set chain 0
foreach order $orders {
  # A chain must not end on a synchronizer's first stage, whose output the crossing check follows
  set last [lsearch -not -all [lmap inst $order { string match *.meta* [$inst getName] }] 1]
  set last [lindex $last end]
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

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
  incr chain
}
puts "strip scan chains: [llength $lengths], lengths $lengths"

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
