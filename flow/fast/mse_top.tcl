# The top's settings at the 1.2 GHz speed grade, over flow/mse_top/setup.tcl

# The strip's scan chains are stitched again along the clock trees' leaves once they are built, as the
# partition's are, so that fewer stitches cross between leaves and need hold cells
set restitch_chains 1

# Functional ECO 1 holds the strip's scan outputs low outside test mode by an edit on the routed top; the
# grade, laid out afresh, puts the same clamps in after the restitch
set strip_scan_outputs {0 1 2}
