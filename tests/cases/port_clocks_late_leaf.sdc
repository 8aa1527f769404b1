# Deliberate fault for the port-clock check: the leaf buffer that clocks the completion port's boundary
# flop takes 100 ps, which sets that group of port registers apart from the mean
set capture [get_property [lindex [find_timing_paths -from [get_ports cpl_valid] -path_delay max] 0] endpoint_clock_pin]
set leaf_output [get_pins -of_objects [get_nets -of_objects $capture] -filter "direction == output"]
set leaf_input [get_pins -of_objects [get_cells -of_objects $leaf_output] -filter "direction == input"]
set_assigned_delay -cell -from $leaf_input -to $leaf_output 100
