# Options of laypnr's own that the layout scripts add to OpenROAD's commands (flow/common.tcl sources
# this file through LAYOUT_OPTIONS, set in tools.mk; with another tool the lists stay empty).

# repair_timing -hold: by default laypnr also pads ends that meet the hold margin narrowly. With
# -hold_missed_only it adds cells only where an end misses the margin, as OpenROAD's hold repair does.
set hold_repair_options {-hold_missed_only}
