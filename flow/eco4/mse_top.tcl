# The top's settings for release 1.6, laid out afresh, over flow/mse_top/setup.tcl

# The strip's chains are restitched along the clock leaves, and its scan outputs held low outside test mode,
# as in the speed grade: functional ECO 1 added those clamps by an edit on the routed top
set restitch_chains 1
set strip_scan_outputs {0 1 2}
