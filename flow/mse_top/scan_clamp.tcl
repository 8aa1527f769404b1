# The strip's scan outputs held low outside test mode: an AND2 on test_mode between each strip chain's last
# flop and the buffer of its port, as functional ECO 1's top edit adds at 1.0 GHz

set clamp_block [ord::get_db_block]
set clamp_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

# test_mode past its port buffers
set test_mode_net [$clamp_block findNet test_mode]
while {[llength [$test_mode_net getITerms]] == 1} {
  set load [[lindex [$test_mode_net getITerms] 0] getInst]
  if {![string match BUF* [[$load getMaster] getName]]} break
  set test_mode_net [[$load findITerm Y] getNet]
}

foreach bit $strip_scan_outputs {
  set port_net [[$clamp_block findBTerm "scan_out\[$bit\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan clamp: scan_out\[$bit\] is not driven by a buffer"
  }
  set buffer_input [$buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set clamp [odb::dbInst_create $clamp_block $clamp_master "scan_clamp$bit"]
  set clamped [odb::dbNet_create $clamp_block "scan_clamped$bit"]
  [$clamp findITerm A] connect $test_mode_net
  $buffer_input disconnect
  [$clamp findITerm B] connect $chain_net
  [$clamp findITerm Y] connect $clamped
  $buffer_input connect $clamped
  $clamp setLocation {*}[$buffer getLocation]
  $clamp setPlacementStatus PLACED
}
puts "scan clamp: scan_out [join $strip_scan_outputs {, }] held low outside test mode"
