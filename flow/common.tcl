# Steps that every stage of the layout repeats

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set block $::env(BLOCK)
set stage $::env(STAGE)
source flow/$block/setup.tcl
# A speed grade (GRADE) changes some of the level's settings, in a file of its own
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$::env(GRADE)/$block.tcl
}

# Options that the layout tool adds to OpenROAD's commands, where it has them (tools/)
set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

# Kit views: technology, both thresholds' cells and the macros
proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Liberty at the slow corner for setup and the fast one for hold; the macros have a typical view only
proc read_timing_views {} {
  global platform macro_masters
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach flavor {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_*.lib*]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}

# Constraints of the functional mode, wire values and the cells that repairs may use
proc read_constraints {} {
  global platform block dont_use
  set ::env(MSE_MODE) func
  read_sdc constraints/$block.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# The buffers that placement put at the ports. Hold repair keeps them as they are: resized to a weak delay
# cell, such a buffer drove its long wire to the port's flop slowly at SS, and setup there came out 30 ps
# below the placement's estimate. The delay cells go in beside the flops instead.
proc port_buffers {} {
  get_cells -quiet {input* output*}
}

# The previous stage's database, with timing views and constraints
proc load_stage {previous} {
  global build
  read_timing_views
  read_db $build/$previous.odb
  read_constraints
}

# Database for the next stage and DEF for sign-off
proc save_stage {} {
  global build stage
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Parasitics of the routed wires, read for each corner on its own: those that OpenROAD extracted from the
# stage's input (flow/extract.tcl) where given, else the layout tool's own extraction
proc read_extracted {{spef ""}} {
  global platform build stage
  if {$spef ne ""} {
    file copy -force $spef $build/$stage.spef
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$stage.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
}

# Setup and hold at the slow and fast corners
proc report_stage_timing {{step ""}} {
  global build stage
  set report $build/reports/$stage[expr {$step eq "" ? "" : ".$step"}].timing.txt
  report_checks -path_delay max -corner slow -group_path_count 5 > $report
  report_checks -path_delay min -corner fast -group_path_count 5 >> $report
  report_tns -max >> $report
  report_wns -max >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
}
