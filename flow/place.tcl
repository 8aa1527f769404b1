# Global placement, scan chains, electrical repair and legal placement

source flow/common.tcl
load_stage 2_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

source flow/chains.tcl

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing
save_stage
