include = "signoff/mse_core.limits.toml"
name = "mse_core_eco4"
design = "designs/mse_core_eco4.json"

# The partition of release 1.6: the RTL with the four functional ECOs' patches, synthesized unit by unit and laid
# out afresh at 1 ns, and the routed layout of its spare step (which changes no logic)
[files]
synth = "build/eco4/mse_core/synth.v"
def = "build/eco4/spares/mse_core/final.def"
gds = "build/eco4/spares/mse_core/final.gds"

# The spare step starts from the routed partition, whose netlist holds no spares
[frozen]
start = "build/eco4/mse_core/final.def"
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

# Inputs that the partition does not read. Bits 63 to 14 of an acknowledgment are reserved, but synthesis by
# unit keeps them: their port flops stay, with no load behind the ack tracker's port, so they are read.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en, so test mode has no load inside"
