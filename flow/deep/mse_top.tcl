# The top's settings for the deep-window derivative, over flow/mse_top/setup.tcl

# Ports in the order of the derivative's own source
set port_source [file dirname $build]/src/rtl/mse_top.sv

# The strip's scan outputs are held low outside test mode, and its chains restitched along the clock
# leaves, as in the speed grade: the derivative's top is laid out afresh, where functional ECO 1 added
# the clamps by an edit on the routed top
set restitch_chains 1
set strip_scan_outputs {0 1 2}

# The derivative's bump map, and the sources lines that its sign-off configuration takes from it
set bump_map flow/deep/bumps.csv
set bump_sources flow/deep/bump_sources.toml
set power_config signoff/mse_top_deep.toml

# The clk tree is longer over the larger die, and the clk to pclk paths of a capture in shift have about
# 125 ps of hold slack at the fast corner, so pclk's root takes more delay
set pclk_root_delay 110
