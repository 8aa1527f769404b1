# Migration stream engine, deep-window derivative, top level: the specification's limits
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

[timing]
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "off", "mbist"]
period_ns = 1.0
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

# Sustained workload at a 980 ns port-to-port read round trip
[[goal]]
figure = "bench_read_rate_980_pct"
min = 99.0

[[goal]]
figure = "bench_write_rate_980_pct"
min = 99.0

[[goal]]
figure = "bench_nak_latency_cycles"
max = 8
