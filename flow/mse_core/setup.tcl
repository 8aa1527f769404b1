# Partition settings, by stage

set macro_masters {fakeram_256x128 fakeram_256x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Die of the whole engine: cells of both levels and macros at 48% of a 3:2 core. The partition takes the
# die less the strip, the channel above it and a margin.
set utilization 0.48
set aspect 1.5
set strip_height 15.0
set channel_height 5.0
set die_margin 2.0

# Macro row along the north edge, west to east: reorder window, retry window, metadata. Pairs face each
# other across a channel of logic, backs abut, and the metadata macro faces a channel at the east edge.
set reorder_macros {*reorder*}
set least_channel 18.0
set macro_halo 2.0

# Pins on the south edge, in the order of the top's ports
set pin_layer M5
set pin_margin 2.0
set pin_depth 1.08
set pin_order {
  rreq_valid rreq_tag rreq_addr rreq_len rreq_func rreq_credit
  cpl_valid cpl_tag cpl_beat cpl_status cpl_data cpl_parity cpl_credit
  clk rst_n
  link_up desc_valid desc_stream desc_src desc_dst desc_len desc_func cfg_read_timeout cfg_ack_timeout mbist_start
  stream_busy stream_error desc_reject protocol_error engine_idle mbist_busy mbist_done mbist_fail
  test_mode scan_en scan_in scan_out
  wr_valid wr_beat wr_seq wr_addr wr_func wr_first wr_last wr_retry wr_data wr_be wr_parity wr_crc_valid wr_crc_pos wr_crc
  wr_credit
  ack_valid ack_data
}

# DPU fabric: a third of M7, as vertical bands at the same die positions in both levels
set fabric_pitch 24.0
set fabric_width 8.0
set fabric_offset 8.0

# Grid on VDDM and VSS, ending in M8 pins for the top. Drop comes mostly from M5 to M7, so those
# straps are wide and dense; M8 only feeds them.
set power_net VDDM
set ground_net VSS
set m5_pitch 2.16
set m5_width 0.216
set m6_pitch 2.88
set m7_pairs 4
set m7_width 0.544
set m8_pitch 5.4
set grid_pin_layer M8
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 16
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement. Signals use M2 to M7 (M1 only within the cells' pins); M8 and M9 carry power.
set place_density 0.62
set max_utilization 0.65
set bottom_layer M2
set top_layer M7
set signal_layers $bottom_layer-$top_layer
set clock_layers M4-$top_layer

# Clock tree and repair
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 30
set clock_slew 60
set setup_margin 0
# Hold repair aims at +10 ps at the fast corner, the release's margin, plus 3 ps for the scatter of the
# placement's estimates against extracted wires (1st percentile -2.4 ps over 6,821 scan stitches, run
# record *Hold repair in the partition*). Ends that meet it get no more.
set hold_margin 13
# The kit's weak sizes stay barred, except its delay cells for hold: an input port, a macro pin or a stitch
# across leaves needs 20 to 50 ps at the fast corner, which one of these gives in place of two to four buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold repair keeps setup at the slow corner above this floor (ps): the release's +100 ps and 20 ps for the
# change from the clock tree's placement estimate to the extracted result (-12.7 ps in 1.0: +140.5 to
# +127.8). The delay cells are about twice as slow at the slow corner as at the fast one, and unbounded
# they took an input port's setup to +101 ps.
set hold_setup_floor 120

# Global route
set route_adjustment 0.25
set congestion_iterations 50

# Detailed route and fill
set route_iterations 64
# Fillers come in both thresholds, because a gap next to an SLVT cell takes an SLVT filler
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set physical_cells [concat $tap_master $fill_cells]

# ECO on the routed database: repair runs only below these slacks (ps)
# (hold: the +10 ps margin and 1 ps for the wires of the cells that the ECO adds, which it sees only as
# estimates; the ECO times on OpenROAD's extraction, which equals sign-off's)
set eco_setup_margin 0
set eco_hold_margin 11
# (on extracted wires the floor needs no allowance for estimates: the release's +100 ps and 5 ps)
set eco_hold_setup_floor 105
