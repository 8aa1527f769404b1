# Deliberate fault for the flat timing check: the partition's first clock buffer takes 300 ps, so its
# clock arrives late against the strip. Paths from the strip into the partition miss hold and paths out
# of it miss setup, which only a flat run sees.
set entry [get_pins -of_objects [get_nets u_core/clk] -filter "direction == input"]
set entry_buffer [get_cells -of_objects $entry]
set_assigned_delay -cell -from $entry -to [get_pins -of_objects $entry_buffer -filter "direction == output"] 300
