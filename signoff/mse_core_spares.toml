include = "signoff/mse_core.limits.toml"
name = "mse_core_spares"
design = "designs/mse_core_spares.json"

# Spare cells on release 1.2's partition: ECO 1's resynthesized RTL (the spare step changes no logic), and
# the spare step's routed layout
[files]
synth = "build/eco1/mse_core/synth.v"
def = "build/spares/mse_core/final.def"
gds = "build/spares/mse_core/final.gds"

# The spare step starts from release 1.2's routed partition; ECO 1's resynthesized netlist holds no spares
[frozen]
start = "build/eco1/mse_core/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare-cell step adds the plan's groups (specification, section Spare cells): spare gates and flops and their tie cells, all named spare_g<group>_<cell>, on tie nets spare_g<group>_lo. The flops are tied off and join neither the clock tree nor a chain"

[[goal]]
figure = "cells_added"
max = 612

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/mse_core.sdc"]
vars = { MSE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mse_core.sdc"]
vars = { MSE_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/mse_core.sdc"]
vars = { MSE_MODE = "mbist" }

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# Partition ports: the strip side takes 60% of the cycle, the partition 40%
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "chains are stitched and clock gates get their test enable in the layout"

# Inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["ack_data[14]", "ack_data[15]", "ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[19]", "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]", "ack_data[32]", "ack_data[33]", "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]", "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]"]
reason = "bits 63 to 14 of an acknowledgment are reserved and ignored by the interface's definition"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en, so test mode has no load inside"
