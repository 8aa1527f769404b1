# The partition's settings at the 1.2 GHz speed grade, over flow/mse_core/setup.tcl. The grade keeps
# +25 ps of setup at sign-off (the release's +100 ps is the 1.0 GHz design's).

# Hold repair keeps setup at the slow corner above the grade's +25 ps and the 20 ps from the clock tree's
# placement estimate to the extracted result; on extracted wires, +25 ps and 5 ps
set hold_setup_floor 45
set eco_hold_setup_floor 30

# Setup repair aims 20 ps over the +25 ps kept, for the change from estimates to extracted wires
set setup_margin 45
set eco_setup_margin 30
