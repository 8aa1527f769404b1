# Strip placement: global placement, scan chains, port buffers, electrical repair and legal placement

source flow/common.tcl
source flow/$block/views.tcl
load_top_stage 2_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

source flow/$block/chains.tcl

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over outputs that the functional mode's case analysis holds constant, such as the
# partition's scan outputs behind their test_mode clamp, so each output still driven by a gate gets one here
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_name output_buffer -net_name output_buffer
    }
  }
}
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing

# Constraint gaps and supply pins off their nets
check_setup -verbose > $build/reports/$stage.checks.txt
set report [open $build/reports/$stage.checks.txt a]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $report
# VDDM has no cell of the top on it, only the partition's pins, which the grid check does not count
check_power_grid -net $power_net
check_power_grid -net $ground_net
save_stage
