# eqcheck of a layout's netlist against the RTL: tclsh tools/eqcheck.tcl TOP NETLIST WORK_DIR STAGES FILE_LIST LIB...

# Scan is compared in functional mode: scan_en is held at 0, and scan_out, which the RTL ties low and the
# chains drive in the layout, is taken off both designs. BOXES names the macros' Liberty files, PIN the
# taskset prefix.

lassign $argv top netlist work stages file_list
set libs [lrange $argv 5 end]
set root [pwd]

# eqcheck refuses a path through a link and inputs in its own folder: work in the real folder, inputs one below
file mkdir $work/in
set work [file normalize $work]
file delete -force $work/in/st
file copy $stages $work/in/st

# The netlist without the scan outputs: the port becomes a wire that the chains' last buffers drive
set file [open $netlist]
set text [read $file]
close $file
regsub {(module\s+\w+\s*\([^;]*?)\mscan_out\s*,\s*} $text {\1} text
regsub {\n(\s*)output(\s+\[\d+:0\]\s+scan_out;)} $text "\n\\1wire\\2" text
set file [open $work/in/net.v w]
puts -nonewline $file $text
close $file

# Reference from the RTL, with the same port taken off
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [file join $root [string trim $line]]
  }
}
close $list
set pin [split $::env(PIN)]
set lib_options [concat {*}[lmap lib $libs { list --lib [file join $root $lib] }]]
set box_options [concat {*}[lmap lib $::env(BOXES) { list --lib $lib }]]
cd $work
if {[catch {exec {*}$pin gatesyn ref --top $top {*}$lib_options {*}$box_options --remove-port scan_out --findings in/ref.findings \
    -o in/ref.v {*}$sources >& ref.log}]} {
  puts [exec tail -20 ref.log]
  exit 1
}

# Job: each power-up of the netlist against one of the RTL (mode replace), on the one clock, with the
# synthesis stages as hints
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib [concat $libs $::env(BOXES)] { string cat ' [file join $root $lib] ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/st'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1200"
puts $job "report_json: report.json"
close $job

set start [clock seconds]
set status [catch {exec {*}$pin eqcheck --config job.yaml >& eqcheck.log} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
puts [exec tail -5 eqcheck.log]
puts "eqcheck $top: exit $code after [expr {[clock seconds] - $start}] s"
exit [expr {[string is integer -strict $code] ? $code : 1}]
