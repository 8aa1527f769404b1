# protocol_error's next state also needs the link states up in the cycle after a first beat
# (specification, section Link states): its old next state ANDed with link_up_q on a spare AND2

set flop [find_cell u_cpl_rx.protocol_error*]
set next [[$flop findITerm D] getNet]

# link_up_q in its true polarity: an inverter on the register's QN, the one nearest the flop
set link_register [find_cell link_up_q*]
set link ""
foreach iterm [[[$link_register findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [$iterm isInputSignal]
      && ($link eq "" || [distance $inst $flop] < [distance $link $flop])} {
    set link $inst
  }
}
if {$link eq ""} {
  error "eco2: no inverter on link_up_q"
}
set link_net [[$link findITerm Y] getNet]

set gate [spare_near AND2x2_ASAP7_75t_L $flop]
rewire $gate A [$next getName]
rewire $gate B [$link_net getName]
rewire $gate Y eco2_protocol_error_next
rewire $flop D eco2_protocol_error_next
