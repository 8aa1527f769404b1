# Deliberate fault for the mixed-rail check: a 300 ps hold margin stands for a partition clock that
# arrives that much late, so paths from the strip into the partition miss hold
set_clock_uncertainty -hold 300 [get_clocks clk]
