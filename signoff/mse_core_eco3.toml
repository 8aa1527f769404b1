include = "signoff/mse_core.limits.toml"
name = "mse_core_eco3"
design = "designs/mse_core_eco3.json"

# Functional ECO 3 leaves the partition's RTL alone. Its synthesis from the RTL with all three ECOs' patches,
# built like ECO 2's, is ECO 2's netlist, and the layout is ECO 2's. The bench and the gate-level runs are
# those of ECO 3's RTL and bench.
[files]
synth = "build/eco3/mse_core/synth.v"
def = "build/eco2/mse_core/final.def"
gds = "build/eco2/mse_core/final.gds"

# The partition that ECO 3 hands off is still the spare-cell layout with ECO 2's metal change: its frozen
# table is ECO 2's, from the spare-cell layout
[frozen]
start = "build/spares/mse_core/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# the layers held as they were: the power grid's M8 and M9 and the vias onto them. ECO 2's change used the
# signal layers M1 to M7 and the vias V1 to V6.
layers = ["M8", "M9", "V7", "V8"]
reason = "functional ECO 3 changes only the top's mse_cdc; the partition keeps ECO 2's layout, which is the spare-cell layout with ECO 2's metal-only change (spare inputs taken off their ties and the changed nets routed on M1 to M7), every cell, the fill and the M8 and M9 grid unchanged"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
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
