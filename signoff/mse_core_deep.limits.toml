# Migration stream engine, deep-window derivative, switched partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M7"

# Drop and power at the slow corner. The fakeram Liberty gives each macro
# about 2.8 mW at 1 GHz at full access rate, so these bring them to 5 mW and 3 mW.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram_256x64 = 0.2

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
