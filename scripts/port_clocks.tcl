# Clock arrival at the registers on port paths of both levels, flat, at one corner, in functional mode

set started [clock milliseconds]
if {![info exists ::env(MSE_MODE)]} {
  set ::env(MSE_MODE) func
}
set check_name "port clocks $::env(CORNER)"
source scripts/flat_design.tcl

set reports $build/flat
if {[info exists ::env(REPORTS)]} {
  set reports $::env(REPORTS)
}
file mkdir $reports

# Insertion delay of a register: its clock's rising edge at the clock pin, midway between early and late,
# as the port budgets measure it
proc insertion {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc level {name} {
  expr {[inside_partition $name] ? "partition" : "strip"}
}

# Every register of each clock, macros and clock gates aside, with its level
set clock_pin {}
set arrival {}
foreach clock {clk pclk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters || [get_property $cell is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    set time [insertion $pin $clock]
    if {$time eq ""} {
      fault "$name has no rising edge of $clock"
      continue
    }
    dict set clock_pin [get_full_name $cell] $name
    dict set arrival $name [list $clock $time]
  }
}

proc statistics {pins} {
  set times [lmap pin $pins { lindex [dict get $::arrival $pin] 1 }]
  set count [llength $times]
  if {$count == 0} {
    return {0 0 0 0}
  }
  list $count [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Mean of each level's registers, which its port budgets count from
set level_pins {}
dict for {pin item} $arrival {
  dict lappend level_pins "[lindex $item 0] [level $pin]" $pin
  dict lappend level_pins "[lindex $item 0] flat" $pin
}
foreach key [lsort [dict keys $level_pins]] {
  lassign [statistics [dict get $level_pins $key]] count mean
  dict set level_mean $key $mean
  puts [format "mean %s %s: %.1f ps over %d registers" $corner $key $mean $count]
}

# The register that the top's port budgets count from, against the strip's mean
foreach clock {clk pclk} edge_variable {core_edge apb_edge} {
  set reference [budget_reference $edge_variable]
  if {[dict exists $arrival $reference]} {
    lassign [dict get $arrival $reference] - time
    puts [format "reference %s %s: %s at %.1f ps, %+.1f ps from the strip's mean" $corner $clock \
      $reference $time [expr {$time - [dict get $level_mean "$clock strip"]}]]
  }
}

# Registers on the top's ports: those that capture a data input or launch an output. The test controls
# hold still outside shift (scan_en under a multicycle, test_mode under case analysis), and the
# asynchronous ports have no port budget, only a bound.
set test_controls {test_mode scan_en}
set unbudgeted {}
dict for {kind items} [constraint_gaps {-no_input_delay -no_output_delay}] {
  lappend unbudgeted {*}$items
}

# Clock pins of the registers that launch and capture a path, empty at a port
proc path_registers {path} {
  global clock_pin
  set start [get_property $path startpoint]
  set launch ""
  if {![get_property $start is_port]} {
    set cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $clock_pin $cell]} {
      set launch [dict get $clock_pin $cell]
    }
  }
  set capture ""
  if {![get_property [get_property $path endpoint] is_port]} {
    set capture [get_full_name [get_property $path endpoint_clock_pin]]
  }
  list $launch $capture
}

set port_registers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $test_controls || $name in $unbudgeted} {
    continue
  }
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $option $port -path_delay max -group_path_count 1000 -endpoint_path_count 20] {
    foreach pin [path_registers $path] {
      if {[dict exists $arrival $pin] && [level $pin] eq "strip"} {
        dict set port_registers $pin 1
      }
    }
  }
}

# Registers on the partition's pins, and the strip's registers across each boundary path. Its clock,
# scan enable and test mode carry no registered data.
set partition_registers {}
set boundary_registers {}
set boundary_pairs {}
set untimed_pins {}
foreach pin [get_pins $partition_instance/*] {
  set name [get_full_name $pin]
  if {[lindex [split $name /] end] in [concat clk $test_controls]} {
    continue
  }
  set input [expr {[get_property $pin direction] eq "input"}]
  with_output_to_variable ignored {
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1000 -endpoint_path_count 20]
  }
  if {[llength $paths] == 0} {
    lappend untimed_pins $name
    continue
  }
  foreach path $paths {
    lassign [path_registers $path] launch capture
    set inner [expr {$input ? $capture : $launch}]
    set outer [expr {$input ? $launch : $capture}]
    if {[dict exists $arrival $inner] && [level $inner] eq "partition"} {
      dict set partition_registers $inner 1
    }
    if {[dict exists $arrival $outer] && [level $outer] eq "strip"} {
      dict set boundary_registers $outer 1
      if {[dict exists $arrival $inner]} {
        set direction [expr {$input ? "into" : "out_of"}]
        dict set boundary_pairs "$direction $launch $capture" 1
      }
    }
  }
}

puts "partition pins: [llength $untimed_pins] with no timed path, such as [lrange $untimed_pins 0 3]"

# Every register of each group with its insertion delay, and every boundary path with its skew
set channel [open $reports/port_clocks_$corner.txt w]
foreach {group registers} [list strip_ports [dict keys $port_registers] partition_pins [dict keys $partition_registers] \
  strip_toward_partition [dict keys $boundary_registers]] {
  foreach pin [lsort $registers] {
    puts $channel [format "%s %s %.1f %s" $group {*}[dict get $arrival $pin] $pin]
  }
}
foreach key [lsort [dict keys $boundary_pairs]] {
  lassign $key direction launch capture
  puts $channel [format "skew_%s %+.1f %s %s" $direction \
    [expr {[lindex [dict get $arrival $capture] 1] - [lindex [dict get $arrival $launch] 1]}] $launch $capture]
}
close $channel

# Limit: the sign-off rule for ASAP7, registers on port paths within 5% of the period or 30 ps of the
# mean. We hold them to the tighter of the two. The strip's registers toward the partition and the skew
# across each boundary path have no limit of their own, because their paths are timed flat; they are
# reported only.
proc group_line {label clock pins mean_key judged} {
  global corner level_mean
  lassign [statistics $pins] count mean earliest latest
  if {$count == 0} {
    fault "no $label registers on $clock"
    return
  }
  set reference [dict get $level_mean $mean_key]
  set off [expr {max(abs($earliest - $reference), abs($latest - $reference))}]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min(0.05 * $period, 30.0)}]
  set verdict "reported only"
  if {$judged} {
    set verdict [expr {$off <= $limit ? "within" : "OVER"}]
    if {$off > $limit} {
      fault [format "%s registers on %s reach %.1f ps from their level's mean, over %.1f ps" $label $clock $off $limit]
    }
  }
  puts [format "port clocks %s %s %s: %d registers, insertion mean %.1f min %.1f max %.1f, spread %.1f, %.1f ps from the %s mean of %.1f, limit %.1f, %s" \
    $corner $clock $label $count $mean $earliest $latest [expr {$latest - $earliest}] $off $mean_key $reference $limit $verdict]
}

foreach clock {clk pclk} {
  set pins {}
  foreach pin [dict keys $port_registers] {
    if {[lindex [dict get $arrival $pin] 0] eq $clock} {
      lappend pins $pin
    }
  }
  group_line strip_ports $clock $pins "$clock strip" 1
  group_line strip_ports_against_flat $clock $pins "$clock flat" 0
}
group_line partition_pins clk [dict keys $partition_registers] "clk partition" 1
group_line strip_toward_partition clk [dict keys $boundary_registers] "clk strip" 0

# Skew across each boundary path: the capturing register's insertion less the launching one's
foreach direction {into out_of} {
  set skews {}
  foreach key [dict keys $boundary_pairs "$direction *"] {
    lassign $key - launch capture
    lappend skews [list [expr {[lindex [dict get $arrival $capture] 1] - [lindex [dict get $arrival $launch] 1]}] $launch $capture]
  }
  if {[llength $skews] == 0} {
    fault "no boundary path $direction the partition"
    continue
  }
  set skews [lsort -real -index 0 $skews]
  set values [lmap item $skews { lindex $item 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [lindex $skews 0] least least_launch least_capture
  lassign [lindex $skews end] most most_launch most_capture
  puts [format "port clocks %s clk skew_%s_partition: %d paths, capture less launch mean %+.1f min %+.1f max %+.1f, reported only" \
    $corner $direction [llength $skews] $mean $least $most]
  puts [format "  least %+.1f ps: %s to %s" $least $least_launch $least_capture]
  puts [format "  most %+.1f ps: %s to %s" $most $most_launch $most_capture]
}

puts [format "port clocks %s took %.1f s" $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $faults] > 0} {
  puts "$check_name: FAIL ([join $faults {; }])"
  exit 1
}
puts "$check_name: PASS"
