include = "signoff/mse_top.limits.toml"
name = "mse_top_eco3"
design = "designs/mse_top_eco3.json"

# The partition is ECO 2's layout, which ECO 3 leaves as it is
[vars]
views = "build/eco2/mse_core/views"

# Functional ECO 3 on ECO 2's top: the RTL with all three ECOs' patches resynthesized like ECO 2's synthesis,
# and the routed top with the changed cones of mse_cdc
[files]
synth = "build/eco3/mse_top/synth.v"
def = "build/eco3/mse_top/final.def"
gds = "build/eco3/mse_top/final.gds"

# The change adds cells, so the base layers change, and every cell of the start keeps its place. The exceptions
# are the new flops, which hang on clk leaves, then the removed registers and the gates that then drive
# nothing, which leave the placement and their clock leaves (as make eco3-frozen-except prints them)
[frozen]
start = "build/eco2/mse_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cdc.flight_killed*", "u_cdc.load_flight*", "u_cdc.load_owed*", "u_cdc.mbist_flight*",
          "u_cdc.u_sync_presetn*", "u_cdc.u_sync_rst_seen*", "u_cdc.abort_view*", "u_cdc.clk_reset_q*",
          "u_cdc.ended*", "u_cdc.load_pending*", "u_cdc.loaded*", "u_cdc.u_sync_abort_view*",
          "u_cdc.u_sync_clk_reset*", "_07142_", "_07143_", "_07144_", "_07810_", "_07811_", "_07812_", "_07987_",
          "_07988_", "_07990_", "_07991_", "_07992_", "_07993_", "_07994_", "_07995_", "_07996_", "_07997_",
          "_07998_", "_07999_", "_08000_", "_08001_", "_08002_", "_08003_", "_08008_", "_08009_", "_08010_",
          "_08011_", "_08012_", "_08013_", "_08014_", "_08015_", "_08016_", "_08017_", "_08018_", "_08019_",
          "_08020_", "_08021_", "_08022_", "_08023_", "_08024_", "_08025_", "_08026_", "_08027_", "_08028_",
          "_08029_", "_08030_", "_08031_", "_08032_", "_08033_", "_08034_", "_08035_", "_08036_", "_08037_",
          "_08038_", "_08039_", "_08040_", "_08041_", "_08042_", "_08043_", "_08044_", "_08045_", "_08046_",
          "_08047_", "_08048_", "_08049_", "_08050_", "_08051_", "_08052_", "_08104_", "_08105_", "_08106_",
          "_08107_", "_08108_", "_08109_", "_08110_", "_08111_", "_08112_", "_08113_", "_08114_", "_08115_",
          "_08116_", "_08117_", "_08118_", "_08119_", "_08120_", "_08121_", "_08122_", "_08123_", "_08124_",
          "_08125_", "_08126_", "_08127_", "_08128_", "_08129_", "_08130_", "_08131_", "_08132_", "_08133_",
          "_08134_", "_08135_", "_08136_", "_08137_", "_08138_", "_08139_", "_08140_", "_08141_", "_08142_",
          "_08143_", "_08144_", "_08145_", "_08146_", "_08147_", "_08148_", "_08149_", "_08150_", "_08169_",
          "_08170_", "_08171_", "_08172_", "_08173_", "_08174_", "_08175_", "_08176_", "_08177_", "_08178_",
          "_08179_", "_08180_", "_08181_", "_08182_", "_08183_", "_08184_", "_08185_", "_08187_", "_08188_",
          "_08189_", "_08190_", "_08191_", "_08193_", "_08194_", "_08195_", "_08197_", "_08198_", "_08200_",
          "_08201_", "_08202_", "_08204_", "_08205_", "_08206_", "_08208_", "_08210_", "_08213_", "_08214_",
          "_08215_", "_08216_", "_08217_", "_08219_", "_08220_", "_08221_", "_08222_", "_08223_", "_08224_",
          "_08226_", "_08227_", "_08228_", "_08229_", "_08230_", "_08231_", "_08232_", "_08233_", "_08234_",
          "_08235_", "_08236_", "_08237_", "_08238_", "_08239_", "_08240_", "_08241_", "_08242_", "_08243_",
          "_08244_", "_08245_", "_08246_", "_08247_", "_08248_", "_08249_", "_08250_", "_08251_", "_08252_",
          "_08253_", "_08254_", "_08255_", "_08257_", "_08258_", "_08259_", "_08260_", "_08262_", "_08263_",
          "_08264_", "_08265_", "_08267_", "_08269_", "_08270_", "_08271_", "_08272_", "_08273_", "_08274_",
          "_08275_", "_08276_", "_08277_", "_08278_", "_08279_", "_08280_", "_08281_", "_08282_", "_08283_",
          "_08284_", "_08285_", "_08286_", "_08287_", "_08288_", "_08289_", "_08290_", "_08291_", "_08293_",
          "_08295_", "_08296_", "_08364_", "_08367_", "_08385_", "_08386_", "_08388_", "_08396_", "_08399_",
          "_08400_", "boundary_hold4352", "boundary_hold4388", "boundary_hold4426", "boundary_hold4430",
          "eco_hold2891", "eco_hold2907", "eco_hold2923", "eco_hold2965"]
reason = "functional ECO 3 adds the clk side's new flops and their cones to mse_cdc and removes the pclk half's view of rst_n; it needs more flops than the strip's spare groups hold, so it adds cells, and no cell of ECO 2's top moves. The clock trees change only at their leaves: each new flop hangs on the nearest existing clk leaf, and each removed flop leaves its clk or pclk leaf"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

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

# ECO 2's partition, passed by its ECO 3 run on the same layout, and the macros inside it with the project's
# own models
[[macro]]
name = "mse_core"
lef = "$views/mse_core.lef"
gds = "build/eco2/mse_core/final.gds"
report = "build/signoff/mse_core_eco3/report.json"
lib = { slow = "$views/mse_core_SS.lib", typical = "$views/mse_core_TT.lib", fast = "$views/mse_core_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# Each rail is fed at its bumps, as points on its M9 straps under each pad (flow/mse_top/bumps.csv).
# The partition draws the power of its own sign-off run at the workload (macros included).
[power]
sources.VDD = [["M9", 28.000, 2.000], ["M9", 28.000, 4.000], ["M9", 28.000, 6.000], ["M9", 28.000, 8.000], ["M9", 28.000, 10.000], ["M9", 28.000, 12.000], ["M9", 28.000, 14.000], ["M9", 18.000, 2.000], ["M9", 18.000, 4.000], ["M9", 18.000, 6.000], ["M9", 18.000, 8.000], ["M9", 18.000, 10.000], ["M9", 18.000, 12.000], ["M9", 18.000, 14.000], ["M9", 128.000, 2.000], ["M9", 128.000, 4.000], ["M9", 128.000, 6.000], ["M9", 128.000, 8.000], ["M9", 128.000, 10.000], ["M9", 128.000, 12.000], ["M9", 128.000, 14.000], ["M9", 118.000, 2.000], ["M9", 118.000, 4.000], ["M9", 118.000, 6.000], ["M9", 118.000, 8.000], ["M9", 118.000, 10.000], ["M9", 118.000, 12.000], ["M9", 118.000, 14.000], ["M9", 228.000, 2.000], ["M9", 228.000, 4.000], ["M9", 228.000, 6.000], ["M9", 228.000, 8.000], ["M9", 228.000, 10.000], ["M9", 228.000, 12.000], ["M9", 228.000, 14.000], ["M9", 218.000, 2.000], ["M9", 218.000, 4.000], ["M9", 218.000, 6.000], ["M9", 218.000, 8.000], ["M9", 218.000, 10.000], ["M9", 218.000, 12.000], ["M9", 218.000, 14.000]]
sources.VSS = [["M9", 83.000, 2.000], ["M9", 83.000, 4.000], ["M9", 83.000, 6.000], ["M9", 83.000, 8.000], ["M9", 83.000, 10.000], ["M9", 83.000, 12.000], ["M9", 83.000, 14.000], ["M9", 73.000, 2.000], ["M9", 73.000, 4.000], ["M9", 73.000, 6.000], ["M9", 73.000, 8.000], ["M9", 73.000, 10.000], ["M9", 73.000, 12.000], ["M9", 73.000, 14.000], ["M9", 83.000, 16.000], ["M9", 73.000, 16.000], ["M9", 83.000, 12.000], ["M9", 83.000, 14.000], ["M9", 83.000, 16.000], ["M9", 73.000, 12.000], ["M9", 73.000, 14.000], ["M9", 73.000, 16.000], ["M9", 183.000, 2.000], ["M9", 183.000, 4.000], ["M9", 183.000, 6.000], ["M9", 183.000, 8.000], ["M9", 183.000, 10.000], ["M9", 183.000, 12.000], ["M9", 183.000, 14.000], ["M9", 173.000, 2.000], ["M9", 173.000, 4.000], ["M9", 173.000, 6.000], ["M9", 173.000, 8.000], ["M9", 173.000, 10.000], ["M9", 173.000, 12.000], ["M9", 173.000, 14.000], ["M9", 183.000, 16.000], ["M9", 173.000, 16.000], ["M9", 183.000, 12.000], ["M9", 183.000, 14.000], ["M9", 183.000, 16.000], ["M9", 173.000, 12.000], ["M9", 173.000, 14.000], ["M9", 173.000, 16.000], ["M9", 83.000, 50.000], ["M9", 83.000, 52.000], ["M9", 83.000, 54.000], ["M9", 83.000, 56.000], ["M9", 83.000, 58.000], ["M9", 83.000, 60.000], ["M9", 83.000, 62.000], ["M9", 83.000, 64.000], ["M9", 83.000, 66.000], ["M9", 73.000, 50.000], ["M9", 73.000, 52.000], ["M9", 73.000, 54.000], ["M9", 73.000, 56.000], ["M9", 73.000, 58.000], ["M9", 73.000, 60.000], ["M9", 73.000, 62.000], ["M9", 73.000, 64.000], ["M9", 73.000, 66.000], ["M9", 183.000, 50.000], ["M9", 183.000, 52.000], ["M9", 183.000, 54.000], ["M9", 183.000, 56.000], ["M9", 183.000, 58.000], ["M9", 183.000, 60.000], ["M9", 183.000, 62.000], ["M9", 183.000, 64.000], ["M9", 183.000, 66.000], ["M9", 173.000, 50.000], ["M9", 173.000, 52.000], ["M9", 173.000, 54.000], ["M9", 173.000, 56.000], ["M9", 173.000, 58.000], ["M9", 173.000, 60.000], ["M9", 173.000, 62.000], ["M9", 173.000, 64.000], ["M9", 173.000, 66.000], ["M9", 33.000, 100.000], ["M9", 33.000, 102.000], ["M9", 33.000, 104.000], ["M9", 33.000, 106.000], ["M9", 33.000, 108.000], ["M9", 33.000, 110.000], ["M9", 33.000, 112.000], ["M9", 33.000, 114.000], ["M9", 33.000, 116.000], ["M9", 23.000, 100.000], ["M9", 23.000, 102.000], ["M9", 23.000, 104.000], ["M9", 23.000, 106.000], ["M9", 23.000, 108.000], ["M9", 23.000, 110.000], ["M9", 23.000, 112.000], ["M9", 23.000, 114.000], ["M9", 23.000, 116.000], ["M9", 133.000, 100.000], ["M9", 133.000, 102.000], ["M9", 133.000, 104.000], ["M9", 133.000, 106.000], ["M9", 133.000, 108.000], ["M9", 133.000, 110.000], ["M9", 133.000, 112.000], ["M9", 133.000, 114.000], ["M9", 133.000, 116.000], ["M9", 123.000, 100.000], ["M9", 123.000, 102.000], ["M9", 123.000, 104.000], ["M9", 123.000, 106.000], ["M9", 123.000, 108.000], ["M9", 123.000, 110.000], ["M9", 123.000, 112.000], ["M9", 123.000, 114.000], ["M9", 123.000, 116.000], ["M9", 233.000, 100.000], ["M9", 233.000, 102.000], ["M9", 233.000, 104.000], ["M9", 233.000, 106.000], ["M9", 233.000, 108.000], ["M9", 233.000, 110.000], ["M9", 233.000, 112.000], ["M9", 233.000, 114.000], ["M9", 233.000, 116.000], ["M9", 223.000, 100.000], ["M9", 223.000, 102.000], ["M9", 223.000, 104.000], ["M9", 223.000, 106.000], ["M9", 223.000, 108.000], ["M9", 223.000, 110.000], ["M9", 223.000, 112.000], ["M9", 223.000, 114.000], ["M9", 223.000, 116.000], ["M9", 83.000, 150.000], ["M9", 83.000, 152.000], ["M9", 83.000, 154.000], ["M9", 83.000, 156.000], ["M9", 83.000, 158.000], ["M9", 83.000, 160.000], ["M9", 83.000, 162.000], ["M9", 83.000, 164.000], ["M9", 83.000, 166.000], ["M9", 73.000, 150.000], ["M9", 73.000, 152.000], ["M9", 73.000, 154.000], ["M9", 73.000, 156.000], ["M9", 73.000, 158.000], ["M9", 73.000, 160.000], ["M9", 73.000, 162.000], ["M9", 73.000, 164.000], ["M9", 73.000, 166.000], ["M9", 183.000, 150.000], ["M9", 183.000, 152.000], ["M9", 183.000, 154.000], ["M9", 183.000, 156.000], ["M9", 183.000, 158.000], ["M9", 183.000, 160.000], ["M9", 183.000, 162.000], ["M9", 183.000, 164.000], ["M9", 183.000, 166.000], ["M9", 173.000, 150.000], ["M9", 173.000, 152.000], ["M9", 173.000, 154.000], ["M9", 173.000, 156.000], ["M9", 173.000, 158.000], ["M9", 173.000, 160.000], ["M9", 173.000, 162.000], ["M9", 173.000, 164.000], ["M9", 173.000, 166.000]]
sources.VDDM = [["M9", 28.000, 50.000], ["M9", 28.000, 52.000], ["M9", 28.000, 54.000], ["M9", 28.000, 56.000], ["M9", 28.000, 58.000], ["M9", 28.000, 60.000], ["M9", 28.000, 62.000], ["M9", 28.000, 64.000], ["M9", 28.000, 66.000], ["M9", 18.000, 50.000], ["M9", 18.000, 52.000], ["M9", 18.000, 54.000], ["M9", 18.000, 56.000], ["M9", 18.000, 58.000], ["M9", 18.000, 60.000], ["M9", 18.000, 62.000], ["M9", 18.000, 64.000], ["M9", 18.000, 66.000], ["M9", 128.000, 50.000], ["M9", 128.000, 52.000], ["M9", 128.000, 54.000], ["M9", 128.000, 56.000], ["M9", 128.000, 58.000], ["M9", 128.000, 60.000], ["M9", 128.000, 62.000], ["M9", 128.000, 64.000], ["M9", 128.000, 66.000], ["M9", 118.000, 50.000], ["M9", 118.000, 52.000], ["M9", 118.000, 54.000], ["M9", 118.000, 56.000], ["M9", 118.000, 58.000], ["M9", 118.000, 60.000], ["M9", 118.000, 62.000], ["M9", 118.000, 64.000], ["M9", 118.000, 66.000], ["M9", 228.000, 50.000], ["M9", 228.000, 52.000], ["M9", 228.000, 54.000], ["M9", 228.000, 56.000], ["M9", 228.000, 58.000], ["M9", 228.000, 60.000], ["M9", 228.000, 62.000], ["M9", 228.000, 64.000], ["M9", 228.000, 66.000], ["M9", 218.000, 50.000], ["M9", 218.000, 52.000], ["M9", 218.000, 54.000], ["M9", 218.000, 56.000], ["M9", 218.000, 58.000], ["M9", 218.000, 60.000], ["M9", 218.000, 62.000], ["M9", 218.000, 64.000], ["M9", 218.000, 66.000], ["M9", 78.000, 100.000], ["M9", 78.000, 102.000], ["M9", 78.000, 104.000], ["M9", 78.000, 106.000], ["M9", 78.000, 108.000], ["M9", 78.000, 110.000], ["M9", 78.000, 112.000], ["M9", 78.000, 114.000], ["M9", 78.000, 116.000], ["M9", 68.000, 100.000], ["M9", 68.000, 102.000], ["M9", 68.000, 104.000], ["M9", 68.000, 106.000], ["M9", 68.000, 108.000], ["M9", 68.000, 110.000], ["M9", 68.000, 112.000], ["M9", 68.000, 114.000], ["M9", 68.000, 116.000], ["M9", 178.000, 100.000], ["M9", 178.000, 102.000], ["M9", 178.000, 104.000], ["M9", 178.000, 106.000], ["M9", 178.000, 108.000], ["M9", 178.000, 110.000], ["M9", 178.000, 112.000], ["M9", 178.000, 114.000], ["M9", 178.000, 116.000], ["M9", 168.000, 100.000], ["M9", 168.000, 102.000], ["M9", 168.000, 104.000], ["M9", 168.000, 106.000], ["M9", 168.000, 108.000], ["M9", 168.000, 110.000], ["M9", 168.000, 112.000], ["M9", 168.000, 114.000], ["M9", 168.000, 116.000], ["M9", 28.000, 150.000], ["M9", 28.000, 152.000], ["M9", 28.000, 154.000], ["M9", 28.000, 156.000], ["M9", 28.000, 158.000], ["M9", 28.000, 160.000], ["M9", 28.000, 162.000], ["M9", 28.000, 164.000], ["M9", 28.000, 166.000], ["M9", 18.000, 150.000], ["M9", 18.000, 152.000], ["M9", 18.000, 154.000], ["M9", 18.000, 156.000], ["M9", 18.000, 158.000], ["M9", 18.000, 160.000], ["M9", 18.000, 162.000], ["M9", 18.000, 164.000], ["M9", 18.000, 166.000], ["M9", 128.000, 150.000], ["M9", 128.000, 152.000], ["M9", 128.000, 154.000], ["M9", 128.000, 156.000], ["M9", 128.000, 158.000], ["M9", 128.000, 160.000], ["M9", 128.000, 162.000], ["M9", 128.000, 164.000], ["M9", 128.000, 166.000], ["M9", 118.000, 150.000], ["M9", 118.000, 152.000], ["M9", 118.000, 154.000], ["M9", 118.000, 156.000], ["M9", 118.000, 158.000], ["M9", 118.000, 160.000], ["M9", 118.000, 162.000], ["M9", 118.000, 164.000], ["M9", 118.000, 166.000], ["M9", 228.000, 150.000], ["M9", 228.000, 152.000], ["M9", 228.000, 154.000], ["M9", 228.000, 156.000], ["M9", 228.000, 158.000], ["M9", 228.000, 160.000], ["M9", 228.000, 162.000], ["M9", 228.000, 164.000], ["M9", 228.000, 166.000], ["M9", 218.000, 150.000], ["M9", 218.000, 152.000], ["M9", 218.000, 154.000], ["M9", 218.000, 156.000], ["M9", 218.000, 158.000], ["M9", 218.000, 160.000], ["M9", 218.000, 162.000], ["M9", 218.000, 164.000], ["M9", 218.000, 166.000]]

# Test ports outside shift, where the specification gives them no budget: that of the crossbar ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "off", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan. Every scan output is low while test_mode is low, as in functional mode, so scan_out is compared.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in"]
stage = "layout"
reason = "the chains are stitched and gated by test_mode, and the clock gates get their test enable, in the layout"

# The APB target inserts no wait states
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every transfer completes in its access phase, so PREADY is tied high"

# Crossings. In shift the reset synchronizers are bypassed, so that the tester drives each reset directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test mode takes each reset straight from its pin, by design of the reset synchronizer"

# While the rail is off the partition's status is clamped to 0, so these registers change only by rst_n
# (busy_q) or not at all (status_q, which ECO 3 takes off rst_n)
[[crossing]]
scheme = "reset"
modes = ["off"]
from = ["u_cdc.busy_q", "u_cdc.status_q"]
reason = "clamped status reaches pclk only through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_sync_pclk.meta", "u_rst_sync_pclk.sync"]
reason = "the APB reset asserts at once and is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_clk.meta", "u_rst_sync_clk.sync"]
reason = "the core reset asserts at once and is released through its two-flop synchronizer"

# The clk halves of the command and event handshakes are reset by presetn, which reaches clk only through
# u_cdc.u_sync_presetn. rst_n no longer reaches pclk.
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_pclk.sync"]
to = ["u_cdc.u_sync_presetn.meta"]
reason = "the synchronized APB reset passes a two-flop clk synchronizer without a reset of its own, whose output resets the clk halves of the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good", "pwr_off_req"]
reason = "the power manager's levels are asynchronous and each passes a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_timeout", "u_apb_regs.read_timeout", "u_cdc.busy_q", "u_cdc.cmd_ack", "u_cdc.cmd_req", "u_cdc.event_ack", "u_cdc.event_req", "u_cdc.status_q", "u_pwr_ctrl.clamp_n_q", "u_pwr_ctrl.link_up"]
reason = "handshake requests and acknowledges, status levels and the timeouts each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_src", "u_cdc.hold_dst", "u_cdc.hold_len", "u_cdc.hold_func", "u_cdc.hold_stream", "u_cdc.hold_mbist"]
reason = "a command's fields are held from its request's rise until the acknowledge returns, and clk takes them on the synchronized request"

# Synthesis builds each reset synchronizer's test bypass as a hazard-free multiplexer, whose consensus
# term joins the raw reset and the synchronizer's output. With test mode low that term equals the
# synchronizer's output, so the raw reset reaches no register but through the synchronizer. A structural
# search still finds the term, so these crossings are taken on this reason.
[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
reason = "the bypass multiplexer's consensus term carries the raw reset only while the synchronizer holds its output low"
