include = "signoff/mse_top.limits.toml"
name = "mse_top_eco4"
design = "designs/mse_top_eco4.json"

# The partition's views, from its spare step
[vars]
views = "build/eco4/spares/mse_core/views"

# The top of release 1.6: the RTL with the four functional ECOs' patches, synthesized unit by unit and laid out
# afresh at 1 ns, and the routed layout of its spare step (which changes no logic)
[files]
synth = "build/eco4/mse_top/synth.v"
def = "build/eco4/spares/mse_top/final.def"
gds = "build/eco4/spares/mse_top/final.gds"

# The spare step starts from the routed top, whose netlist holds no spares
[frozen]
start = "build/eco4/mse_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare-cell step adds the plan's groups (specification, section Spare cells): spare gates and flops and their tie cells, all named spare_g<group>_<cell>, on tie nets spare_g<group>_lo. The flops are tied off and join neither the clock tree nor a chain"

[[goal]]
figure = "cells_added"
max = 102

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

# The partition, passed by its own run, and the macros inside it with the project's own models
[[macro]]
name = "mse_core"
lef = "$views/mse_core.lef"
gds = "build/eco4/spares/mse_core/final.gds"
report = "build/signoff/mse_core_eco4/report.json"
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

# While the rail is off the partition's status is clamped, so these registers change only by their reset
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

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_pclk.sync"]
reason = "the synchronized APB reset resets the clk halves of the handshakes through a two-flop clk synchronizer"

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
