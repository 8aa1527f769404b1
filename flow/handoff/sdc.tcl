# Constraints of one mode as the timer holds them on the built clock tree, for readers without this
# repository

source flow/common.tcl
source flow/$block/views.tcl
read_timing_views
read_partition_libs
read_db $build/final.odb

# The port budgets count from the register nearest the mean clock arrival at both corners, so the
# parasitics come first and both corners are loaded
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
set ::env(MSE_MODE) $::env(MODE)
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(SDC)]
set written $::env(SDC).written
write_sdc -digits 6 $written

# The writer names the slow corner's library in every set_driving_cell, which a session at another
# corner can't find. The cell names alone are unique across the libraries.
set file [open $written]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $::env(SDC) w]
puts -nonewline $file $text
close $file
file delete $written
puts "sdc: mode $::env(MODE), $count driving cells without their library"
