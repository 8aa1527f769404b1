# The Liberty model's port slacks against the flat ones, as scripts/model_ports.tcl wrote them:
# tclsh scripts/compare_model.tcl LABEL FLAT_TABLE MODEL_TABLE SDC [LIMIT_PS]

lassign $argv label flat_table model_table sdc limit
if {$limit eq ""} {
  set limit 10.0
}
proc give_up {text} {
  global label
  puts "model against flat $label: FAIL ($text)"
  exit 1
}

proc read_table {path} {
  if {![file readable $path]} {
    give_up "$path is missing"
  }
  set file [open $path]
  set slacks {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength [split $line "\t"]] != 4} {
      give_up "unparsed line in $path: $line"
    }
    lassign [split $line "\t"] port direction check slack
    if {$slack ne "none" && ![string is double -strict $slack]} {
      give_up "unparsed slack in $path: $line"
    }
    dict set slacks [list $port $check] [list $direction $slack]
  }
  close $file
  if {![dict size $slacks]} {
    give_up "$path is empty"
  }
  return $slacks
}

set flat [read_table $flat_table]
set model [read_table $model_table]

# Asynchronous ports have no clocked check: a set_max_delay that ignores the clock latency bounds them,
# and hold is false. A Liberty model holds no such bound, so the chip's constraints must carry it.
if {![file readable $sdc]} {
  give_up "$sdc is missing"
}
set file [open $sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set bounded {}
foreach line [split $text "\n"] {
  if {[regexp {^set_max_delay .*-ignore_clock_latency} $line]} {
    foreach {whole port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend bounded $port
    }
  }
}
set bounded [lsort -unique $bounded]

set faults {}
set compared 0
set untimed 0
set worst [dict create setup {0.0 none} hold {0.0 none}]
dict for {key entry} $flat {
  lassign $key port check
  lassign $entry direction flat_slack
  if {$port in $bounded} continue
  if {![dict exists $model $key]} {
    lappend faults "$port $check missing from the model's table"
    continue
  }
  set model_slack [lindex [dict get $model $key] 1]
  if {$flat_slack eq "none" && $model_slack eq "none"} {
    incr untimed
    continue
  }
  if {$flat_slack eq "none" || $model_slack eq "none"} {
    lappend faults "$port $check timed only [expr {$flat_slack eq "none" ? "in the model" : "flat"}]"
    continue
  }
  incr compared
  set difference [expr {$model_slack - $flat_slack}]
  if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
    dict set worst $check [list $difference $port]
  }
  if {abs($difference) > $limit} {
    lappend faults [format "%s %s %.1f ps in the model against %.1f ps flat" $port $check $model_slack $flat_slack]
  }
}
if {[dict size $model] != [dict size $flat]} {
  lappend faults "[dict size $model] port checks in the model's table, [dict size $flat] flat"
}

foreach check {setup hold} {
  lassign [dict get $worst $check] difference port
  puts [format "model against flat %s %s: largest difference %+.1f ps at %s" $label $check $difference $port]
}
puts "model against flat $label: $compared port checks compared, $untimed untimed in both, [llength $bounded] asynchronous ports left to their bound ([join $bounded { }])"
if {$compared == 0} {
  lappend faults "no port check was compared"
}
if {[llength $faults]} {
  puts "model against flat $label: FAIL ([llength $faults] faults: [join [lrange $faults 0 4] {; }])"
  exit 1
}
puts "model against flat $label: PASS (every port within $limit ps)"
