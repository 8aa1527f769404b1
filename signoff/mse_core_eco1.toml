include = "signoff/mse_core.limits.toml"
name = "mse_core_eco1"
design = "designs/mse_core_eco1.json"

# Functional ECO 1 on release 1.1: the resynthesized patched RTL, and the ECO's routed layout
[files]
synth = "build/eco1/mse_core/synth.v"
def = "build/eco1/mse_core/final.def"
gds = "build/eco1/mse_core/final.gds"

[frozen]
start = "build/mse_core/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the added flops, then the gates that the sweep removes (build/eco1/mse_core/removed.txt)
except = ["u_cpl_rx.first_status_end*", "u_cpl_rx.line_end*", "u_reorder.tag_ended*",
          "_061240_", "_061311_", "_061312_", "_061313_", "_061316_", "_061317_", "_061318_", "_061319_",
          "_061320_", "_061321_", "_061322_", "_061323_", "_061324_", "_061327_", "_061328_", "_061329_",
          "_061330_", "_061331_", "_061332_", "_061333_", "_061681_", "_061682_", "_061684_", "_061685_",
          "_061686_", "_061689_", "_061690_", "_061691_", "_061692_", "_061693_", "_061694_", "_061697_",
          "_061698_", "_061699_", "_061700_", "_061701_", "_061702_", "_061703_", "_061704_", "_061705_",
          "_061706_", "_061707_", "_061708_", "_061709_", "_061710_", "_061711_", "_061712_", "_061713_",
          "_061714_", "_061715_", "_061716_", "_061717_", "_061718_", "_061719_", "_061721_", "_061722_",
          "_061723_", "_061724_", "_061725_", "_061726_", "_061727_", "_061728_", "_061729_", "_061730_",
          "_061731_", "_061732_", "_061733_", "_061734_", "_061735_", "_061736_", "_061737_", "_061738_",
          "_061739_", "_061740_", "_061741_", "_061742_", "_061743_", "_061744_", "_061745_", "_061746_",
          "_061747_", "_061748_", "_061749_", "_061750_", "_061751_", "_061752_", "_061753_", "_061754_",
          "_061755_", "_061756_", "_061757_", "_061758_", "_061759_", "_061760_", "_061761_", "_061762_",
          "_061763_", "_061764_", "_061765_", "_061766_", "_061767_", "_061768_", "_061769_", "_061770_",
          "_061771_", "_061772_", "_061773_", "_061774_", "_061775_", "_061776_", "_061777_", "_061778_",
          "_061779_", "_061780_", "_061781_", "_061782_", "_061783_", "_061784_", "_061785_", "_061786_",
          "_061787_", "_061788_", "_061789_", "_061790_", "_061791_", "_061792_", "_061793_", "_061794_",
          "_061795_", "_061796_", "_061797_", "_061798_", "_061799_", "_061800_", "_061801_", "_061802_",
          "_061803_", "_061804_", "_061805_", "_061806_", "_061807_", "_061808_", "_061809_", "_061810_",
          "_061811_", "_061812_", "_061813_", "_061814_", "_061817_", "_061818_", "_061819_", "_061820_",
          "_061821_", "_061822_", "_061823_", "_061824_", "_061825_", "_061826_", "_061827_", "_061828_",
          "_061829_", "_061830_", "_061831_", "_061832_", "_061833_", "_061834_", "_061835_", "_061836_",
          "_061837_", "_061838_", "_061839_", "_061840_", "_061841_", "_061842_", "_061843_", "_061844_",
          "_061845_", "_061846_", "_061847_", "_061848_", "_061849_", "_061850_", "_061851_", "_061852_",
          "_061853_", "_061854_", "_061855_", "_061856_", "_061857_", "_061858_", "_061859_", "_061860_",
          "_061861_", "_061862_", "_061863_", "_061864_", "_061865_", "_061866_", "_061867_", "_061868_",
          "_061869_", "_061870_", "_061871_", "_061872_", "_061873_", "_061874_", "_061875_", "_061876_",
          "_061877_", "_061878_", "_061879_", "_061880_", "_061881_", "_061882_", "_061883_", "_061884_",
          "_061885_", "_061886_", "_061887_", "_061888_", "_061889_", "_061890_", "_061891_", "_061892_",
          "_061893_", "_061894_", "_061895_", "_061896_", "_061897_", "_061898_", "_061899_", "_061900_",
          "_061901_", "_061902_", "_061903_", "_061904_", "_061905_", "_061906_", "_061907_", "_061908_",
          "_061909_", "_061910_", "_061911_", "_061912_", "_061913_", "_061914_", "_061915_", "_061916_",
          "_061917_", "_061918_", "_061919_", "_061920_", "_061921_", "_061922_", "_061923_", "_061924_",
          "_061925_", "_061926_", "_061927_", "_061928_", "_061929_", "_061930_", "_061931_", "_061932_",
          "_061933_", "_061934_", "_061935_", "_061936_", "_061937_", "_061938_", "_061939_", "_061940_",
          "_061941_", "_061942_", "_061943_", "_061944_", "_061945_", "_061946_", "_061947_", "_061948_",
          "_061949_", "_061950_", "_061951_", "_061952_", "_061953_", "_061954_", "_061955_", "_061956_",
          "_061957_", "_061958_", "_061959_", "_061960_", "_061962_", "_061963_", "_061964_", "_061965_",
          "_061966_", "_061967_", "_061968_", "_061969_", "_061970_", "_061971_", "_061972_", "_061973_",
          "_061974_", "_061975_", "_061976_", "_061977_", "_061978_", "_061979_", "_061980_", "_061981_",
          "_061982_", "_061983_", "_061984_", "_061985_", "_061986_", "_061987_", "_061988_", "_061989_",
          "_061990_", "_061991_", "_061992_", "_061993_", "_061994_", "_061995_", "_061996_", "_061997_",
          "_061999_", "rebuffer43", "rebuffer44", "rebuffer535", "rebuffer536", "rebuffer644", "rebuffer645", "rebuffer648",
          "rebuffer649", "rebuffer650", "rebuffer651", "rebuffer652", "remap5527", "remap5528"]
reason = "the ECO adds 34 flops (u_reorder.tag_ended, u_cpl_rx.line_end, u_cpl_rx.first_status_end) on the clock tree's leaves, and sweeps the 342 gates of the two changed registers' old cones, which the copied cones replace"

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# Modes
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
