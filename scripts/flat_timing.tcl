# Setup and hold across both levels, flat, in one mode at one corner

set started [clock milliseconds]
set check_name "flat timing $::env(MSE_MODE) $::env(CORNER)"
source scripts/flat_design.tcl

set reports $build/flat
if {[info exists ::env(REPORTS)]} {
  set reports $::env(REPORTS)
}
file mkdir $reports
set stem $reports/timing_${mode}_$corner

# Unclocked registers, untimed endpoints, loops and clocks. With the rail off the partition's clock gate
# is held shut, so its registers have no clock and nothing ends in it. Those are counted, and every
# other gap fails.
set partition_gaps 0
source flow/spares/plan.tcl
dict for {kind items} [constraint_gaps {-no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks}] {
  # Spare flops have their clock tied low by the spare-cell plan
  if {[string match -nocase "*unclocked*" $kind]} {
    set clocked {}
    foreach item $items {
      if {![string match "${spare_prefix}g*/CLK" [lindex [split $item /] end-1]/[lindex [split $item /] end]]} {
        lappend clocked $item
      }
    }
    puts "gaps: [expr {[llength $items] - [llength $clocked]}] spare flops with their clock tied low"
    set items $clocked
  }
  set outside $items
  if {$mode eq "off" && [regexp {unclocked|unconstrained} $kind]} {
    set outside {}
    foreach item $items {
      if {![inside_partition $item]} {
        lappend outside $item
      }
    }
    set inside [expr {[llength $items] - [llength $outside]}]
    incr partition_gaps $inside
    puts "gaps: $inside $kind inside the unpowered partition"
  }
  if {[llength $outside] > 0} {
    set words $kind
    foreach {pattern own} {unclocked "registers without a clock" unconstrained "untimed endpoints" loop "combinational loops"} {
      if {[string match -nocase "*$pattern*" $kind]} {
        set words $own
      }
    }
    fault "[llength $outside] $words, such as [lrange $outside 0 4]"
  }
}

# A port without an input or output delay must still be bounded, by set_max_delay
dict for {kind items} [constraint_gaps {-no_input_delay -no_output_delay}] {
  set direction [expr {[string match "*input*" $kind] ? "-from" : "-to"}]
  foreach name $items {
    set port [get_ports -quiet $name]
    if {$port eq "" || [llength [find_timing_paths $direction $port -path_delay max]] == 0} {
      fault "port $name has no delay and no bound"
    }
  }
  puts "bounded: [llength $items] $kind, each by set_max_delay"
}

# Worst path to every endpoint, late and early
proc endpoint_paths {delay} {
  find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  expr {[inside_partition [get_full_name $pin]] ? "partition" : "strip"}
}

set summary {}
foreach {check delay} {setup max hold min} {
  set paths [endpoint_paths $delay]
  if {[llength $paths] == 0} {
    fault "no $check path is timed"
    dict set summary $check [list 0 0 0]
    continue
  }
  set worst {}
  set total 0.0
  set failing 0
  set by_place {}
  foreach path $paths {
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    lappend worst [list $slack $start $end]
    set place "[location $start_pin] to [location $end_pin]"
    if {![dict exists $by_place $place] || $slack < [lindex [dict get $by_place $place] 0]} {
      dict set by_place $place [list $slack $start $end]
    }
  }
  set worst [lrange [lsort -real -index 0 $worst] 0 9]
  lassign [lindex $worst 0] worst_slack worst_start worst_end
  dict set summary $check [list $worst_slack $total $failing]
  puts [format "%s: %d endpoints, worst %.1f ps, total %.1f ps, %d failing" $check [llength $paths] $worst_slack $total $failing]
  foreach place [lsort [dict keys $by_place]] {
    lassign [dict get $by_place $place] slack start end
    puts [format "%s %s: %.1f ps, %s to %s" $check $place $slack $start $end]
  }
  set rank 0
  foreach item $worst {
    lassign $item slack start end
    puts [format "%s path %d: %.1f ps, %s to %s" $check [incr rank] $slack $start $end]
  }
  if {$failing > 0} {
    fault [format "negative %s slack at %d endpoints, worst %.1f ps from %s to %s" $check $failing $worst_slack $worst_start $worst_end]
  }
  set worst_$check $worst
}

# Pulse widths at clock pins
with_output_to_variable pulse_widths { report_check_types -min_pulse_width -violators }
if {[regexp {VIOLATED} $pulse_widths]} {
  fault "pulse width: [string trim $pulse_widths]"
}

# The ten worst paths of each kind, in full
set report $stem.paths.txt
set channel [open $report w]
foreach check {setup hold} {
  puts $channel "Worst $check paths, flat, $mode mode, $corner"
  if {[info exists worst_$check]} {
    foreach item [set worst_$check] {
      puts $channel [format "  %8.1f ps  %s to %s" {*}$item]
    }
  }
  puts $channel ""
}
close $channel
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $report

lassign [dict get $summary setup] setup_worst setup_total setup_failing
lassign [dict get $summary hold] hold_worst hold_total hold_failing
puts [format "flat %s %s setup %.1f %.1f hold %.1f %.1f failing %d %d untimed_partition %d seconds %.1f" \
  $mode $corner $setup_worst $setup_total $hold_worst $hold_total $setup_failing $hold_failing \
  $partition_gaps [expr {([clock milliseconds] - $started) / 1000.0}]]

if {[llength $faults] > 0} {
  puts "$check_name: FAIL ([join $faults {; }])"
  exit 1
}
puts "$check_name: PASS"
