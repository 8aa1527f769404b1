include = "signoff/mse_core_fast.limits.toml"
name = "mse_core_fast"
design = "designs/mse_core_fast.json"

# The 1.2 GHz speed grade of the partition: the released RTL (the three functional ECOs' patches) synthesized unit
# by unit at 833 ps, and the routed layout of the grade's spare step (which changes no logic)
[files]
synth = "build/fast/mse_core/synth.v"
def = "build/fast/spares/mse_core/final.def"
gds = "build/fast/spares/mse_core/final.gds"

# The spare step starts from the grade's routed partition; the grade's netlist holds no spares
[frozen]
start = "build/fast/mse_core/final.def"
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
vars = { MSE_MODE = "func", MSE_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/mse_core.sdc"]
vars = { MSE_MODE = "shift", MSE_CORE_PERIOD = "833" }

[[mode]]
name = "mbist"
sdc = ["constraints/mse_core.sdc"]
vars = { MSE_MODE = "mbist", MSE_CORE_PERIOD = "833" }

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# Partition ports: the strip side takes 60% of the 833 ps cycle, the partition 40%
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4998]
output_ns = [0.0, 0.4998]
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
