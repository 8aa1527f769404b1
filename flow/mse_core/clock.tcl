# Clock tree of the partition, then timing repair against the built tree

source flow/common.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trunks run on M5, whose resistance is about a third of the platform's estimate for clock wires
set_wire_rc -clock -layer M5

# One tree on clk for the flops, the clock gates and the macros. Skew is bounded so that the edge flops stay
# near the mean arrival, which the port budgets count from.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew -max_sink_slew $clock_slew

# Chains follow the tree's leaves
source flow/restitch.tcl

# Port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
set_dont_touch [port_buffers]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor {*}$hold_repair_options
set_dont_use $hold_cells
unset_dont_touch [port_buffers]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > $build/reports/$stage.skew.txt
report_clock_skew -hold >> $build/reports/$stage.skew.txt
report_stage_timing
save_stage
