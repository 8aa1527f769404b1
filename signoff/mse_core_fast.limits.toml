# Migration stream engine, switched partition, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M7"

# Drop and power at the slow corner. The 5 mW and 3 mW macro estimates hold at
# 1 GHz, so at 833 ps they scale to 6 mW and 3.6 mW. The fakeram Liberty gives
# each macro about 2.8 mW at 1 GHz, 3.36 mW at 833 ps, and these add the rest.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.64
macro_mw.fakeram_256x64 = 0.24

# Core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
