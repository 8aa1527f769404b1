# Synthesis of one level: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
# Environment: LIB_DIR (the kit's NLDM folder), RAM_LIBS, THREADS, BLACKBOXES, KEEP_MODULES, LIKE,
# SYNTH_BY_UNIT, SYNTH_BORDERS

lassign $argv top file_list sdc out_dir
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries: slow corner, LVT first (it gives the units and the flops), then SLVT logic, then the macros
set lib_dir $::env(LIB_DIR)
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
foreach lib $::env(RAM_LIBS) {
  read_liberty $lib
}

# Cells kept out: the kit's weak sizes, scan flops (swapped in by the layout), DFFHQx4 (no scan twin),
# falling-edge flops and latches, and clock gates other than the one named below
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Registers stay as written, storing the source's value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 32

# Sources
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set boxes $::env(BLACKBOXES)
}
foreach box $boxes {
  read_rtl -blackbox $box
}
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$::env(KEEP_MODULES)
}

# By unit (SYNTH_BY_UNIT=1): each module that the top instantiates is built alone within its own ports, so
# that an edit inside one unit leaves the gates of the others as they were
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT) eq "1"}]
if {$by_unit} {
  set modules {}
  set top_body ""
  foreach path $files {
    set source [open $path]
    set text [read $source]
    close $source
    regsub -all {//[^\n]*|/\*.*?\*/} $text "" text
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
      lappend modules $name
    }
    regexp "\\mmodule\\s+$top\\M(.*?)\\mendmodule\\M" $text match top_body
  }
  set units {}
  foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()} $top_body] {
    if {$name in $modules && $name ni $boxes && $name ni $units} {
      lappend units $name
    }
  }
  if {$units eq ""} {
    error "no units found in $top"
  }
  puts "units: $units"
  set_keep_hierarchy -ports {*}$units
}
read_rtl -top $top {*}$files

# Constraints of the functional mode
set ::env(MSE_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# LIKE names an earlier run's choices: the operators that the change leaves alone are built as that run
# built them, so that the new netlist can be proved against the old one's layout
set options {}
if {[info exists ::env(LIKE)] && $::env(LIKE) ne ""} {
  lappend options -like $::env(LIKE)
}

# SYNTH_BORDERS names an earlier by-unit run's port times: each unit is built for those times, not for what
# its neighbours now leave it, so that an edit in one unit does not rebuild the others
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  lappend options -borders $::env(SYNTH_BORDERS)
}
synthesize -stages $out_dir/stages {*}$options
if {$by_unit} {
  report_borders > $out_dir/borders.txt
}
report_choices > $out_dir/choices.txt
report_results > $out_dir/results.txt
report_results
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/synth.v

# Area of the standard cells alone, which sizes the floorplan
set cell_area 0.0
foreach cell [get_cells *] {
  if {![get_property $cell is_macro]} {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set file [open $out_dir/cell_area.txt w]
puts $file [format %.1f $cell_area]
close $file
write_hints $out_dir/hints
