include = "signoff/mse_top.limits.toml"
name = "mse_top"
design = "designs/mse_top.json"

[files]
synth = "build/mse_top/synth.v"
def = "build/mse_top/final.def"
gds = "build/mse_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mse_top.sdc"]
vars = { MSE_MODE = "func" }

[[mode]]
name = "off"
sdc = ["constraints/mse_top.sdc"]
vars = { MSE_MODE = "off" }

[[mode]]
name = "shift"
sdc = ["constraints/mse_top.sdc"]
vars = { MSE_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/mse_top.sdc"]
vars = { MSE_MODE = "mbist" }

# The hardened partition and the macros inside it
[[macro]]
name = "mse_core"
lef = "build/mse_core/views/mse_core.lef"
gds = "build/mse_core/final.gds"
lib = { slow = "build/mse_core/views/mse_core_SS.lib", typical = "build/mse_core/views/mse_core_TT.lib", fast = "build/mse_core/views/mse_core_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# Test ports outside shift, where the specification gives them no budget: that of the crossbar ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "off", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the strip's chains are stitched and its clock gates get their test enable in the layout"
