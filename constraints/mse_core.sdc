# Switched partition, every mode (MSE_MODE: func, shift or mbist)

set mode func
if {[info exists ::env(MSE_MODE)]} {
  set mode $::env(MSE_MODE)
}

# Core clock. MSE_CORE_PERIOD (ps) sets the functional period: 1000 for the 1.0 GHz design, 833 for its
# 1.2 GHz speed grade. Shift runs at 100 MHz in both.
set core_period 1000
if {[info exists ::env(MSE_CORE_PERIOD)] && $::env(MSE_CORE_PERIOD) ne ""} {
  set core_period $::env(MSE_CORE_PERIOD)
}
set period $core_period
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# Test controls
# scan_en is left free in every mode, so that shift paths are timed and get hold repair
if {$mode eq "shift"} {
  # Test mode is held on for the whole test, which holds the clock gates open
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test mode is off in the other modes
  set_case_analysis 0 [get_ports test_mode]
  # scan_en moves only in test, between shift and capture, while the clock runs at 100 MHz
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# MBIST
if {$mode eq "mbist"} {
  # The test holds every macro on its BIST side (busy drives bist_en), so only BIST paths reach the macros.
  # The flop's QN is the inverse of busy.
  set_case_analysis 0 [get_pins u_mbist.busy*/QN]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# Every input and output is registered at both sides of the partition edge. The strip side takes 60% of the
# cycle (its boundary flop, the channel, the clamp and the skew between the two trees), and the partition
# keeps 40%, less uncertainty, between its pins and its edge flops.
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival clk]
set outside [expr {0.6 * $period}]

# Test
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$edge -max $outside $test_inputs
set_input_delay {*}$edge -min 0 $test_inputs
set_output_delay {*}$edge -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$edge -min 0 [get_ports {scan_out[*]}]

# Reset, link state, descriptors and configuration
set control_inputs [get_ports {rst_n link_up desc_valid desc_stream[*] desc_src[*] desc_dst[*] desc_len[*] desc_func[*] cfg_read_timeout[*] cfg_ack_timeout[*] mbist_start}]
set_input_delay {*}$edge -max $outside $control_inputs
set_input_delay {*}$edge -min 0 $control_inputs

# Status
set status_outputs [get_ports {stream_busy[*] stream_error[*] desc_reject protocol_error engine_idle mbist_busy mbist_done mbist_fail}]
set_output_delay {*}$edge -max $outside $status_outputs
set_output_delay {*}$edge -min 0 $status_outputs

# Read requests
set_output_delay {*}$edge -max $outside [get_ports {rreq_valid rreq_tag[*] rreq_addr[*] rreq_len[*] rreq_func[*]}]
set_output_delay {*}$edge -min 0 [get_ports {rreq_valid rreq_tag[*] rreq_addr[*] rreq_len[*] rreq_func[*]}]
set_input_delay {*}$edge -max $outside [get_ports rreq_credit]
set_input_delay {*}$edge -min 0 [get_ports rreq_credit]

# Completions
set completion_inputs [get_ports {cpl_valid cpl_tag[*] cpl_beat[*] cpl_status[*] cpl_data[*] cpl_parity[*]}]
set_input_delay {*}$edge -max $outside $completion_inputs
set_input_delay {*}$edge -min 0 $completion_inputs
set_output_delay {*}$edge -max $outside [get_ports cpl_credit]
set_output_delay {*}$edge -min 0 [get_ports cpl_credit]

# Writes
set write_outputs [get_ports {wr_valid wr_beat wr_seq[*] wr_addr[*] wr_func[*] wr_first wr_last wr_retry wr_data[*] wr_be[*] wr_parity[*] wr_crc_valid wr_crc_pos[*] wr_crc[*]}]
set_output_delay {*}$edge -max $outside $write_outputs
set_output_delay {*}$edge -min 0 $write_outputs
set_input_delay {*}$edge -max $outside [get_ports wr_credit]
set_input_delay {*}$edge -min 0 [get_ports wr_credit]

# Acknowledgments
set_input_delay {*}$edge -max $outside [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$edge -min 0 [get_ports {ack_valid ack_data[*]}]
