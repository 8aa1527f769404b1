# The partition's settings for the deep-window derivative, over flow/mse_core/setup.tcl

# 19 chains keep a load near the released 832 flops with the larger tag table
set scan_chains 19
