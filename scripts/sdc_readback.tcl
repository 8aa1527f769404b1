# A hand-off SDC read alone into a fresh session on the hand-off netlist and parasitics, at one corner, with
# the partition by its views as sign-off reads it. Its worst setup and hold must equal the sign-off run's
# figures for the mode and corner within LIMIT_PS.

package require json

set mode $::env(MODE)
set corner $::env(CORNER)
set check_name "sdc read-back $mode $corner"
proc give_up {text} {
  global check_name
  puts "$check_name: FAIL ($text)"
  exit 1
}
set limit 1.0
if {[info exists ::env(LIMIT_PS)]} {
  set limit $::env(LIMIT_PS)
}
set platform $::env(PLATFORM_DIR)
set views $::env(PARTITION_VIEWS)
source flow/mse_top/setup.tcl
foreach file [list $::env(SDC) $::env(NETLIST) $::env(SPEF) $::env(REPORT) $views/$partition.lef $views/${partition}_$corner.lib] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# The file stands alone: no helper, variable or environment, every port delay a number
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
# Names in braces (u_pwr_ctrl.core_rst_n$_SDFF_PP0_) and comments are left out of the search
regsub -all -line {^\s*#.*$} $text "" commands
regsub -all {\{[^{}]*\}} $commands "" commands
foreach {pattern what} {{^\s*source\s} "sources a file" {\$} "uses a variable" {(?i)signoff} "names the sign-off command"} {
  if {[regexp -line $pattern $commands line]} {
    give_up "the SDC $what: $line"
  }
}
set delays 0
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay\s+(\S+)} $line -> kind value]} {
    if {![string is double -strict $value]} {
      give_up "a port delay that is no number: $line"
    }
    incr delays
  }
}
if {$delays == 0} {
  give_up "no port delay in $::env(SDC)"
}

# Sign-off's figures, from a run on the same layout
set report [json::json2dict [read [open $::env(REPORT)]]]
set layout $::env(LAYOUT_DEF)
set recorded [dict get $report inputs $layout]
set present [lindex [exec sha256sum $layout] 0]
if {$recorded ne $present} {
  give_up "sign-off ran on another $layout ([string range $recorded 0 11], now [string range $present 0 11])"
}
set expected {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $report figures $key]} {
    give_up "no figure $key in $::env(REPORT)"
  }
  dict set expected $check [expr {1000.0 * [dict get $report figures $key]}]
}

# Physical views for the netlist, Liberty at this corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $views/$partition.lef
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
  }
}
read_liberty $views/${partition}_$corner.lib
read_verilog $::env(NETLIST)
link_design mse_top

# The constraints, then the parasitics, so that the loads are timed on them
with_output_to_variable messages { read_sdc $::env(SDC) }
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    give_up "constraints: $line"
  }
}
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
  give_up "report_parasitic_annotation unread"
}
if {$partial > 0} {
  give_up "$partial nets with parasitics in part"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set faults {}
set shown {}
foreach {check side} {setup max hold min} {
  set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
  set difference [expr {$slack - [dict get $expected $check]}]
  lappend shown [format "%s %.3f ps against %.3f ps (%+.3f)" $check $slack [dict get $expected $check] $difference]
  if {abs($difference) > $limit} {
    lappend faults [format "%s differs by %.3f ps" $check $difference]
  }
}
puts [format "sdc readback %s %s %s, %d port delays, %d drivers unannotated" $mode $corner [join $shown {, }] $delays $unannotated]
if {[llength $faults]} {
  puts "$check_name: FAIL ([join $faults {; }], more than $limit ps)"
  exit 1
}
puts "$check_name: PASS (within $limit ps of sign-off)"
