# Always-on strip and top level, every mode (MSE_MODE: func, off, shift or mbist)

set mode func
if {[info exists ::env(MSE_MODE)]} {
  set mode $::env(MSE_MODE)
}

# Core clock. MSE_CORE_PERIOD (ps) sets the functional period: 1000 for the 1.0 GHz design, 833 for its
# 1.2 GHz speed grade. Shift runs at 100 MHz in both; the crossing bounds below are one functional cycle.
set core_cycle 1000
if {[info exists ::env(MSE_CORE_PERIOD)] && $::env(MSE_CORE_PERIOD) ne ""} {
  set core_cycle $::env(MSE_CORE_PERIOD)
}
set core_period $core_cycle
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Clock crossings
# clk and pclk are asynchronous. Every crossing between their registers is a handshake in the strip that holds
# its data while the request is synchronized, so each path is bounded to one core cycle.
# The bound names registers, not clocks, because scan_en is no crossing: it is timed on clk and reaches the
# pclk flops too, which in shift run with clk at the same 100 MHz, in phase.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay $core_cycle -ignore_clock_latency -from $clk_registers -to $pclk_registers
set_max_delay $core_cycle -ignore_clock_latency -from $pclk_registers -to $clk_registers
if {$mode ne "shift"} {
  # Asynchronous clocks: a crossing has no hold check. In shift both clocks come from one tester clock in
  # phase and a capture pulses both, so there a path between them keeps its hold check.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# scan_en is left free in every mode, so that shift paths are timed and get hold repair
if {$mode eq "shift"} {
  # Test mode is held on for the whole test, which holds the clock gates open and the clamps off
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test mode is off in the other modes
  set_case_analysis 0 [get_ports test_mode]
  # scan_en moves only in test, between shift and capture, while the clock runs at 100 MHz
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Rail off
if {$mode eq "off"} {
  # While the migration rail is off, the power controller holds the clamps on and the partition clock gate shut,
  # so no partition output reaches the strip. Each flop's QN is the inverse of its register.
  set_case_analysis 1 [get_pins u_pwr_ctrl.clamp_n_q*/QN]
  set_case_analysis 1 [get_pins u_pwr_ctrl.clock_enable*/QN]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
if {$mode ne "shift"} {
  set_load 5 [get_ports -filter "direction == output" {cpl_* wr_*}]
}

# Asynchronous inputs and outputs
# Both resets assert at once and release through their synchronizers, and the power manager's levels pass
# two-flop synchronizers both ways, so each path is bounded to one core cycle and has no hold check.
set_max_delay $core_cycle -ignore_clock_latency -from [get_ports {rst_n presetn pwr_off_req pwr_good}]
set_max_delay $core_cycle -ignore_clock_latency -to [get_ports {pwr_off_ack pwr_idle}]
set_false_path -hold -from [get_ports {rst_n presetn pwr_off_req pwr_good}]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set crossbar 400
set far_side 550
set test 400
if {$mode eq "shift"} {
  set crossbar 2000
  set far_side 2000
  set test 2000
}

# Read requests
set request_outputs [get_ports {rreq_valid rreq_tag[*] rreq_addr[*] rreq_len[*] rreq_func[*] rreq_up}]
set_output_delay {*}$core_edge -max $far_side $request_outputs
set_output_delay {*}$core_edge -min 0 $request_outputs
set_input_delay {*}$core_edge -max $far_side [get_ports rreq_credit]
set_input_delay {*}$core_edge -min 0 [get_ports rreq_credit]

# Completions
set completion_inputs [get_ports {cpl_valid cpl_tag[*] cpl_beat[*] cpl_status[*] cpl_data[*] cpl_parity[*] cpl_idle}]
set_input_delay {*}$core_edge -max $crossbar $completion_inputs
set_input_delay {*}$core_edge -min 0 $completion_inputs
set_output_delay {*}$core_edge -max $crossbar [get_ports {cpl_credit cpl_up}]
set_output_delay {*}$core_edge -min 0 [get_ports {cpl_credit cpl_up}]

# APB target
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Test. The strip's pclk chain is timed on pclk, every other chain and the controls on clk.
set pclk_chain 2
set clk_scan_inputs [get_ports {test_mode scan_en}]
set clk_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_edge -max $test $clk_scan_inputs
set_input_delay {*}$core_edge -min 0 $clk_scan_inputs
set_output_delay {*}$core_edge -max $test $clk_scan_outputs
set_output_delay {*}$core_edge -min 0 $clk_scan_outputs
set_input_delay {*}$apb_edge -max $test [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$apb_edge -min 0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$apb_edge -max $test [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$apb_edge -min 0 [get_ports "scan_out\[$pclk_chain\]"]

# Writes
set write_outputs [get_ports {wr_valid wr_beat wr_seq[*] wr_addr[*] wr_func[*] wr_first wr_last wr_retry wr_data[*] wr_be[*] wr_parity[*] wr_crc_valid wr_crc_pos[*] wr_crc[*] wr_up}]
set_output_delay {*}$core_edge -max $crossbar $write_outputs
set_output_delay {*}$core_edge -min 0 $write_outputs
set_input_delay {*}$core_edge -max $crossbar [get_ports wr_credit]
set_input_delay {*}$core_edge -min 0 [get_ports wr_credit]

# Acknowledgments
set ack_inputs [get_ports {ack_valid ack_data[*] ack_idle}]
set_input_delay {*}$core_edge -max $far_side $ack_inputs
set_input_delay {*}$core_edge -min 0 $ack_inputs
set_output_delay {*}$core_edge -max $far_side [get_ports ack_up]
set_output_delay {*}$core_edge -min 0 [get_ports ack_up]
