# The partition's settings for release 1.6, laid out afresh, over flow/mse_core/setup.tcl

# The released outline, which the die's locked area holds
set partition_size {246.024 144.450}
