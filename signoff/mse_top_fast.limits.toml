# Migration stream engine, top level, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 10000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

# Drop and power at the slow corner
[power]
corner = "SS"

# Crossings between clk and pclk are bounded to one core cycle
[timing]
max_delay_ns = 0.833

# Core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "off", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "off", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Completion and write ports, next to the crossbar
[[timing.port]]
name = ["cpl_*", "wr_*"]
modes = ["func", "off", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Read-request and ack ports, far side of the switch
[[timing.port]]
name = ["rreq_*", "ack_*"]
modes = ["func", "off", "mbist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB target and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "off", "mbist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock ports
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

# Every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained workload. The link carries 32 GB/s, which at 833 ps is 83.3% of one
# line per two cycles, so 99% of it is 82.5%.
[[goal]]
figure = "bench_read_rate_pct"
min = 82.5

[[goal]]
figure = "bench_write_rate_pct"
min = 82.5

[[goal]]
figure = "bench_nak_latency_cycles"
max = 8

# Die outline at RTL freeze: 3:2 at 48% utilization of the frozen netlist's cells of both levels and the
# nine macros, (7,259 + 815 + 11,938) / 0.48 = 41,692 um2, drawn on the site and row grid
[[goal]]
figure = "die_area_um2"
min = 41500
max = 41700
