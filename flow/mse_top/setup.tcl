# Top-level settings, by stage

# The partition is read from its own views (views.tcl); the kit gives no other macro at this level
set macro_masters {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set partition mse_core
set partition_instance u_core

# Die and strip. The outline numbers are taken from the partition's settings in floorplan.tcl, so
# that the two levels share one derivation.
set strip_rows_from 1.08
set site asap7sc7p5t

# Ports on the south edge in the order of the RTL's port list, least significant bit to the west
set port_source rtl/mse_top.sv
set pin_layer M5
set pin_margin 2.0

# Strip grid on VDD and VSS
set power_net VDD
set ground_net VSS
set partition_power_net VDDM
set m5_pitch 2.16
set m6_pitch 4.32
set m8_width 1.6
set m8_pitch 5.4
set m8_offset 2.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Top straps on M9 over both levels, power and VSS interleaved. Both grids use the same pitch and
# offset, so that the VSS straps of the strip and of the partition line up across the channel.
set m9_width 3.9
set m9_pitch 10.0
set m9_offset 3.0
set grid_pin_layer M9

# Bumps: a 50 um array, the first row over the strip
set bump_pitch 50.0
set bump_first_row 8.0
set bump_pad 16.0
set bump_point_step 2.0

# Scan: two chains on clk and one on pclk, in scan_in[0] to scan_in[2]
set scan_chains {clk clk pclk}
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density 0.45
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree and repair
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 30
set clock_slew 60
# Delay at pclk's root (ps at the fast corner). The clk to pclk paths of a capture in shift have about 90 ps
# of hold slack there, and the margin is kept.
set pclk_root_delay 75
set pclk_root_buffer BUFx4_ASAP7_75t_L
set setup_margin 0
# Hold repair aims at +10 ps at the fast corner, the release's margin, plus 3 ps for the scatter of the
# placement's estimates against extracted wires (1st percentile -1.7 ps, worst -3.8 ps over the strip's
# 1,082 scan stitches; run record *Hold repair in the partition*)
set hold_margin 13
# The kit's weak sizes stay barred, except its delay cells for hold: each input flop of a port needs
# about 40 ps at the fast corner against the tree's mean, which one of these gives in place of three buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set route_adjustment 0.25
set route_bottom M2
set route_top M7

# ECO on the routed database: endpoints under this hold slack (ps) on extracted wires get a delay cell
# (the +10 ps margin and 1 ps for the difference between this extraction and sign-off's)
set eco_hold_margin 11
# The shift stage's margin between the clocks: sign-off's extraction read a crossing 1.3 ps below this
# extraction's, so 3 ps are added to the +10 ps kept
set shift_hold_margin 13

# Partition boundary with the rails apart (boundary.tcl). Unrepaired, the worst hold slack is -7.5 ps into
# the partition with the strip fast and -64.4 ps out of it with the strip slow. A margin of 15 ps adds about
# 20 ps and 80 ps to those paths, and leaves room for a respin of the partition's views.
set boundary_hold_margin 15
set boundary_rounds 4

# Fill: every row is filled, decaps first, in both thresholds that the rows hold
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
