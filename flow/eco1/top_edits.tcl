# The strip's scan outputs held low outside test mode: an AND2 on test_mode between each strip chain's last
# flop and the buffer of its port, as the partition's chains have in the strip's clamp

# test_mode past its port buffers, where the partition's clamp reads it
set net [$block findNet test_mode]
while {[llength [$net getITerms]] == 1 && [[[lindex [$net getITerms] 0] getInst] getMaster] ne "NULL"
       && [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
  set net [[[lindex [$net getITerms] 0] getInst] findITerm Y]
  set net [$net getNet]
}
set test_mode_net [$net getName]

foreach bit {0 1 2} {
  set port_net [$block findNet "scan_out\[$bit\]"]
  set buffer [[$port_net getFirstOutput] getInst]
  set chain_net [[$buffer findITerm A] getNet]
  make_cell eco1_scan_clamp$bit AND2x2_ASAP7_75t_L [list A $test_mode_net B [$chain_net getName] Y eco1_scan_out$bit]
  reconnect [$buffer getName] A eco1_scan_out$bit
}
