# Partition boundary timing with the two rails at opposite tolerance limits
#
# VDD and VDDM come from separate regulators, so the strip can sit at the fast corner while the
# partition sits at the slow one, and the other way round. We time the flat top with the strip's
# cells at one corner and the partition's timing view at the other, in one session each, and check
# setup and hold of every path that crosses the partition's pins. Usage:
#   STRIP_CORNER=FF PARTITION_CORNER=SS [EXTRA_SDC=file] [BUILD=folder] [REPORT_PATHS=1], run by the layout tool
#   (make check-mixed-rails); REPORT_PATHS prints each worst path, also when it passes

set strip_corner $::env(STRIP_CORNER)
set partition_corner $::env(PARTITION_CORNER)
set extra_sdc ""
if {[info exists ::env(EXTRA_SDC)]} {
  set extra_sdc $::env(EXTRA_SDC)
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${strip_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_liberty $build/mse_core/views/mse_core_${partition_corner}.lib
read_verilog $build/mse_top/final.v
link_design mse_top
read_spef $build/mse_top/final.spef

set ::env(MSE_MODE) func
set ::clock_tree_built 1
read_sdc constraints/mse_top.sdc
set_propagated_clock [all_clocks]
if {$extra_sdc ne ""} {
  source $extra_sdc
}

# Paths into and out of the partition
set partition_inputs [get_pins -filter "direction == input" u_core/*]
set partition_outputs [get_pins -filter "direction == output" u_core/*]
set failures 0
foreach {kind pins option} [list into $partition_inputs -to out_of $partition_outputs -through] {
  foreach delay {min max} {
    set paths [find_timing_paths -path_delay $delay {*}$option $pins -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "mixed rails: no $delay path $kind the partition"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set check [expr {$delay eq "min" ? "hold" : "setup"}]
    puts [format "mixed rails: strip %s, partition %s, %s %s the partition: %.1f ps" \
      $strip_corner $partition_corner $check $kind $slack]
    if {$slack < 0 || [info exists ::env(REPORT_PATHS)]} {
      report_checks -path_delay $delay {*}$option $pins -format full_clock_expanded -fields {fanout cap slew input_pin}
    }
    if {$slack < 0} {
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "mixed rails: FAIL"
  exit 1
}
puts "mixed rails: PASS"
