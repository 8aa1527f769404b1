# A faulty copy of the partition's spare-cell layout for check-spares-fails: one fault for each item.
# DB is the spare database, OUT the faulty copy.

source flow/spares/plan.tcl
read_db $::env(DB)
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The spare step marks spares and tie nets dont_touch, which would refuse every edit below
foreach inst [$db_block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$db_block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

proc spare {name} {
  global db_block spare_prefix
  set inst [$db_block findInst $spare_prefix$name]
  if {$inst eq "NULL"} {
    error "spares_faults: no spare $spare_prefix$name"
  }
  return $inst
}

proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# mix: one group loses its XOR
odb::dbInst_destroy [spare g05_xor2]

# group_radius: an inverter 20 um east of its group
move [spare g10_inv1] [expr {20 * $dbu}] 0

# domain: a NAND2 of a group powered from a rail that the partition does not have
set rail [odb::dbNet_create $db_block VDD]
$rail setSpecial
$rail setSigType POWER
[[spare g03_nand2] findITerm VDD] connect $rail

# keep_outs: a channel group pushed east until it ends 1 um inside the halo of the macro beside it
set members [lmap inst [$db_block getInsts] {
  if {![string match ${spare_prefix}g21_* [$inst getName]]} continue
  set inst
}]
set east [tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] xMax }]]
set wall 1e12
foreach inst [$db_block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] >= $east && [$box yMin] < 80 * $dbu} {
    set wall [expr {min($wall, [$box xMin])}]
  }
}
foreach inst $members {
  move $inst [expr {$wall - $dbu - $east}] 0
}

# reach: a group in the cell band taken away with its tie net
foreach inst [$db_block getInsts] {
  if {[string match ${spare_prefix}g12_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy [$db_block findNet ${spare_prefix}g12_lo]

# tied: a spare input moved off its tie net onto a functional net
set functional ""
foreach inst [$db_block getInsts] {
  set output [$inst findITerm Y]
  if {![string match $spare_prefix* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set functional [$output getNet]
    break
  }
}
[[spare g15_nand2] findITerm A] connect $functional

# chains: a design flop's scan input taken from the spare flop's output
foreach inst [$db_block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set chained [odb::dbNet_create $db_block spare_fault_chain]
    [[spare g20_flop] findITerm QN] connect $chained
    [$inst findITerm SI] connect $chained
    break
  }
}

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
