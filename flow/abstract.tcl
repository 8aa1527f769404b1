# Abstract of the partition for the top level

source flow/common.tcl
read_db $build/$::env(SOURCE_STAGE).odb
file mkdir [file dirname $::env(LEF)]
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The abstract blocks every layer in use over the whole block, the M8 pins too. Nothing but the grid's
# straps lies on M8, so its blockage is dropped and the top's vias land on the pins alone.
set file [open $::env(LEF)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set dropping [expr {$layer eq $grid_pin_layer}]
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    set in_obstruction 0
    set dropping 0
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set file [open $::env(LEF) w]
puts -nonewline $file [join $kept "\n"]
close $file
