# Scan chains stitched again along the built clock tree, before hold repair. The stitches made after the
# first placement follow columns of flops; a stitch between flops on different leaves of the tree sees
# their skew, while one between flops on the same leaf sees almost none and meets hold on the flop's own
# clock-to-QN. So each leaf net's flops are kept together: the leaves are taken west to east by the centre
# of their flops and cut into columns of equal count, one column a chain, a leaf split only where it
# straddles a cut. A chain climbs the west half of its column and comes down the east half, leaf by leaf,
# so both of its ends stay near the south edge where the scan pins are. Chain i still runs from
# scan_in[i] to scan_out[i].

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

# The net on a flop's QN, made if it has none
proc restitch_qn_net {inst} {
  global db_block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $db_block "scan_[$inst getId]_QN"]
  }
  $iterm getNet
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
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [$master getName]]} {
        set next [[restitch_output [$iterm getInst]] getNet]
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
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "restitch: scan_out\[$chain\] is not driven through a buffer"
    }
    set input [$driver findITerm A]
    set source NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
      return $input
    }
    set net [$input getNet]
  }
}

# Flops by leaf net, the leaves west to east by the centre of their flops and each leaf's flops west to
# east, cut into columns of equal count (the last one shorter); a leaf that straddles a cut is split there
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
    lappend groups [list [expr {$x / $n}] [expr {$y / $n}] $n $members]
  }
  lsort -real -index 0 $groups
}

set flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[restitch_center $inst] $inst [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flop_count [llength $flops]
set per_chain [expr {int(ceil(double($flop_count) / $scan_chains))}]
set ordered {}
foreach group [restitch_groups $flops] {
  lappend ordered {*}[lsort -real -index 0 [lindex $group 3]]
}
set columns {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend columns [restitch_groups [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
set leaf_count [llength [restitch_groups $flops]]

# Connections that the new order replaces
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [restitch_head $chain]
  lappend tails [restitch_tail $chain]
}
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}

set lengths {}
set links 0
set leaf_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [lindex $columns $chain]
  set total [tcl::mathop::+ 0 {*}[lmap group $column { lindex $group 2 }]]
  set west {}
  set east {}
  set count 0
  foreach group $column {
    if {$count < $total / 2.0} { lappend west $group } else { lappend east $group }
    incr count [lindex $group 2]
  }
  set order {}
  foreach group [lsort -real -increasing -index 1 $west] {
    lappend order {*}[lmap flop [lsort -real -increasing -index 1 [lindex $group 3]] { lindex $flop 2 }]
  }
  foreach group [lsort -real -decreasing -index 1 $east] {
    lappend order {*}[lmap flop [lsort -real -decreasing -index 1 [lindex $group 3]] { lindex $flop 2 }]
  }

  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
    set previous_leaf $leaf
    set previous [restitch_qn_net $inst]
    incr links
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  set buffer [$tail getInst]
  $buffer setLocation {*}[restitch_center [lindex $order end]]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}

# Buffers that the old stitches fed and that now drive nothing
set removed 0
foreach inst [$db_block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[restitch_output $inst] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "restitch: [llength $lengths] chains along $leaf_count leaf nets, lengths $lengths,\
  $leaf_changes stitches between leaves, $removed idle buffers removed"
