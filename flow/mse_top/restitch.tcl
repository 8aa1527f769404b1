# Strip scan chains stitched again along the built clock trees, before hold repair. The stitches made after
# the first placement cross between leaves of the tree wherever their row order leaves a leaf, and each such
# stitch sees the two leaves' skew, while a stitch on one leaf meets hold on the flop's own clock-to-QN. So
# each leaf net's flops are kept together. A chain keeps to the clock that setup.tcl gives it: the leaves of
# a clock, west to east by the centre of their flops, are cut into columns of equal count, one column for
# each of its chains in scan_in order, and a leaf is split only where it straddles a cut. Both ends of a
# chain stay near its scan pins in the middle of the south edge: it runs west along its lower leaves that
# lie west of the pins, east along its upper leaves, then west again along its lower leaves east of the pins.

set db_block [ord::get_db_block]

proc restitch_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc restitch_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net on a flop's QN, made if it has none
proc restitch_qn_net {inst} {
  global db_block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $db_block "scan_[$inst getId]_QN"]
  }
  $iterm getNet
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a clock net, through the tree's buffers, inverters and clock gates
proc restitch_clock_port {net} {
  global restitch_clock_ports
  set start $net
  while {![info exists restitch_clock_ports($net)]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set restitch_clock_ports($net) [$bterm getName]
      }
    }
    if {[info exists restitch_clock_ports($net)]} break
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      error "restitch: clock net [$start getName] comes from no port"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "restitch: clock net [$start getName] is driven by [[$inst getMaster] getName] [$inst getName]"
    }
    set net [$input getNet]
  }
  set restitch_clock_ports($start) $restitch_clock_ports($net)
}

# The net that feeds the first flop of chain i: the scan_in port's net, or the output net of the port's
# buffers, followed down to the scan input that it drives
proc restitch_head {chain} {
  global db_block
  set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[restitch_is_buffer $inst]} {
        set next [[restitch_output $inst] getNet]
      }
    }
    if {$next eq "NULL"} {
      error "restitch: no scan input behind scan_in\[$chain\]"
    }
    set net $next
  }
}

# The buffer whose input takes the last flop's QN on the way to scan_out[i]
proc restitch_tail {chain} {
  global db_block
  set net [[$db_block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL" || ![restitch_is_buffer [$driver getInst]]} {
      error "restitch: scan_out\[$chain\] is not driven through a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set source [restitch_driver [$input getNet]]
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
      return $input
    }
    set net [$input getNet]
  }
}

# Flops ({x y inst leaf}) by leaf net, as {x y count flops}, west to east by the centre of their flops
proc restitch_groups {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [lindex $flop 3] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 0]}]
      set y [expr {$y + [lindex $flop 1]}]
    }
    set n [llength $members]
    lappend groups [list [expr {double($x) / $n}] [expr {double($y) / $n}] $n $members]
  }
  lsort -real -index 0 $groups
}

proc restitch_port_x {name} {
  global db_block
  set box [[$db_block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

# Scan flops by clock port
set by_clock {}
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend by_clock [restitch_clock_port $leaf] [list {*}[restitch_center $inst] $inst [$leaf getName]]
}
if {[lsort [dict keys $by_clock]] ne [lsort -unique $scan_chains]} {
  error "restitch: scan flops on clocks [dict keys $by_clock], chains on $scan_chains"
}

# Columns of each clock, one a chain in scan_in order
set columns {}
dict for {clock flops} $by_clock {
  set chains [lsearch -all -exact $scan_chains $clock]
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  set ordered {}
  foreach group [restitch_groups $flops] {
    lappend ordered {*}[lsort -real -index 0 [lindex $group 3]]
  }
  foreach chain $chains {
    set first [expr {[lsearch -exact $chains $chain] * $per_chain}]
    dict set columns $chain [restitch_groups [lrange $ordered $first [expr {$first + $per_chain - 1}]]]
  }
}

# Connections that the new order replaces
set chain_count [llength $scan_chains]
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [restitch_head $chain]
  lappend tails [restitch_tail $chain]
}
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}

set lengths {}
set leaf_changes 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [dict get $columns $chain]
  set pins_x [expr {([restitch_port_x "scan_in\[$chain\]"] + [restitch_port_x "scan_out\[$chain\]"]) / 2}]
  set heights [lsort -real [lmap group $column { lindex $group 1 }]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set out {}
  set across {}
  set back {}
  foreach group $column {
    lassign $group x y
    if {$y >= $middle} {
      lappend across $group
    } elseif {$x < $pins_x} {
      lappend out $group
    } else {
      lappend back $group
    }
  }
  set order {}
  foreach {groups direction} [list $out decreasing $across increasing $back decreasing] {
    foreach group [lsort -real -$direction -index 0 $groups] {
      lappend order {*}[lmap flop [lsort -real -$direction -index 0 [lindex $group 3]] { lindex $flop 2 }]
    }
  }

  # A chain must not end on a synchronizer's first stage, whose output the crossing check follows
  set last [lindex [lsearch -not -all [lmap inst $order { string match *.meta* [$inst getName] }] 1] end]
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
    set previous_leaf $leaf
    set previous [restitch_qn_net $inst]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  set buffer [$tail getInst]
  $buffer setLocation {*}[restitch_center [lindex $order end]]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}

# Buffers that the old stitches fed and that now drive nothing, and the buffers before them
set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$db_block getInsts] {
    if {![restitch_is_buffer $inst]} continue
    set net [[restitch_output $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set idle 1
    }
  }
}
puts "restitch: $chain_count strip chains on $scan_chains, lengths $lengths, $leaf_changes stitches between\
  leaves, $removed idle buffers removed"
