# Deliberate fault for the flow check: a constraint on a port that does not exist
set_false_path -from [get_ports no_such_port]
