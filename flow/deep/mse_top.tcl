# The top's settings for the deep-window derivative, over flow/mse_top/setup.tcl
