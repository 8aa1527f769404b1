# The partition's settings at the 1.2 GHz speed grade, over flow/mse_core/setup.tcl. The grade keeps
# +25 ps of setup at sign-off (the release's +100 ps is the 1.0 GHz design's).

# The 1.0 GHz partition's outline, which the grade keeps with the die
set partition_size {246.024 144.450}

# Hold repair keeps setup at the slow corner above the grade's +25 ps and the 20 ps from the clock tree's
# placement estimate to the extracted result; on extracted wires, +25 ps and 5 ps
set hold_setup_floor 45
set eco_hold_setup_floor 30

# Setup repair aims 20 ps over the +25 ps kept, for the change from estimates to extracted wires
set setup_margin 45
set eco_setup_margin 30

# Hold repair aims 7 ps higher than at 1.0 GHz. The port budgets count from the clock pin nearest the mean
# arrival: the flow, with both corners loaded, picks it over both, while sign-off picks it at FF alone, and
# on the grade's first layout the two pins stood 6.4 ps apart at FF, which took that much from every
# input port's hold at sign-off (+12.2 ps in the flow, +5.8 ps at sign-off).
set hold_margin 20
set eco_hold_margin 18
