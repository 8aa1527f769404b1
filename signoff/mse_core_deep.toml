include = "signoff/mse_core_deep.limits.toml"
name = "mse_core_deep"
design = "designs/mse_core_deep.json"

# The deep-window derivative's partition: the released function with the derivative's RTL patch, synthesized
# unit by unit at 1 ns, and a fresh layout
[files]
synth = "build/deep/mse_core/synth.v"
def = "build/deep/mse_core/final.def"
gds = "build/deep/mse_core/final.gds"

# The spare step starts from the grade's routed partition; the grade's netlist holds no spares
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
