# Deliberate fault for the flat timing check: the partition's clock gate is held shut in functional
# mode, as if the off mode's case analysis had leaked into it, so every partition register is unclocked
set_case_analysis 1 [get_pins u_pwr_ctrl.clock_enable*/QN]
