# Scan flops in place of plain ones, and clock gates opened by scan_en

source flow/common.tcl
load_stage 1_floorplan

set db [ord::get_db]
set db_block [ord::get_db_block]
set scan_enable [[$db_block findBTerm scan_en] getNet]

# Each flop is rebuilt under its own name with the scan master, on the same nets. The kit's scan flops
# have the same QN output and size steps, and no reset pin, like the flops that synthesis uses.
set swapped 0
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master -> size library]} continue
  set scan_master [$db findMaster [string map $scan_swaps $size]_$library]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
    list [[$iterm getMTerm] getName] [$iterm getNet]
  }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $db_block $scan_master $name]
  $scan_flop setLocation {*}$location
  foreach pin_net $nets {
    lassign $pin_net pin net
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# Synthesis ties the test pin of the clock gates that it adds low; scan_en opens them for shifting
set opened 0
foreach inst [$db_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} continue
  set tied [expr {[llength [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]] > 0}]
  if {$tied} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
  }
}
puts "clock gates opened by scan_en: $opened"

global_connect
save_stage
