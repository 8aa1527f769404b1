# Census of the hold repair in a routed stage: every hold cell with the endpoints that it delays and the
# source that feeds it, and every scan flop's SI pin with its hold check at the fast corner on extracted
# wires (or on the placement's estimates). Writes two tab-separated files that scripts/hold_census.py sums up.
# Buffers and inverters are looked through: a hold cell's endpoint is the first pin of any other cell.
#   SOURCE_STAGE  the stage's database
#   PARASITICS    spef (the stage's SPEF beside it, the default) or placement (the placement's estimates)
#   OUT           folder for hold_cells.tsv and scan_inputs.tsv
#   HOLD_PATTERN  glob patterns of the hold cells' names (default hold*, as timing repair names them)

source flow/common.tcl
set ::clock_tree_built 1
if {$block eq "mse_top"} {
  # the top reads the partition's timing views too
  source flow/$block/views.tcl
  load_top_stage $::env(SOURCE_STAGE)
} else {
  load_stage $::env(SOURCE_STAGE)
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
if {$parasitics eq "spef"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$::env(SOURCE_STAGE).spef
  }
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  error "PARASITICS must be spef or placement, not $parasitics"
}
set out $::env(OUT)
file mkdir $out
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
proc is_hold {name} {
  global hold_pattern
  foreach pattern $hold_pattern {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set db_block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# Loads at the end of the buffers that follow a net
proc endpoints {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[buffer_output $inst] getNet]
      } else {
        lappend found "pin:[iterm_name $iterm]:[[$inst getMaster] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found "port:[$bterm getName]"
      }
    }
  }
  return $found
}

# The source behind the buffers that drive a net, and the hold cells passed on the way
proc source_of {net} {
  set holds {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list "port:[$bterm getName]" $holds] }
      }
      return [list "none" $holds]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list "pin:[iterm_name $driver]:[[$inst getMaster] getName]" $holds]
    }
    if {[is_hold [$inst getName]]} { lappend holds [$inst getName] }
    set net [[buffer_input $inst] getNet]
  }
  return [list "none" $holds]
}

# Hold cells
set file [open $out/hold_cells.tsv w]
puts $file "cell\tmaster\tsource\tendpoints"
set count 0
foreach inst [$db_block getInsts] {
  if {![is_hold [$inst getName]]} continue
  incr count
  set source [lindex [source_of [[buffer_input $inst] getNet]] 0]
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\t$source\t[join [endpoints [[buffer_output $inst] getNet]] { }]"
}
close $file
puts "hold census: $count hold cells"

# Every scan input: its source, the hold cells on the way, and its hold check at the fast corner (ps)
proc ps {value} { format %.2f [expr {$value * 1e12}] }
set file [open $out/scan_inputs.tsv w]
puts $file "flop\tmaster\tclock_net\tsource\tsource_clock_net\tholds\tslack\thold_time\tcapture_latency\tlaunch_latency\tskew\tcrpr\tsource_arrival\tarrival"
set count 0
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr count
  set si [$inst findITerm SI]
  lassign [source_of [$si getNet]] source holds
  set source_clock_net -
  set launch_latency -
  if {[regexp {^pin:(.*)/QN:} $source -> launch]} {
    set launch_inst [$db_block findInst $launch]
    set source_clock_net [[[$launch_inst findITerm CLK] getNet] getName]
    set launch_latency [format %.2f [get_property [get_pins -of_objects [get_cells $launch] -filter "name == CLK"] arrival_min_rise]]
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  if {$path_end eq ""} {
    error "no hold check at [$inst getName]/SI"
  }
  set points [$path_end points]
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [[[$inst findITerm CLK] getNet] getName] \
    $source $source_clock_net [llength $holds] [ps [$path_end slack]] [ps [$path_end margin]] \
    [ps [$path_end target_clk_delay]] $launch_latency [ps [$path_end clk_skew]] [ps [$path_end crpr]] \
    [ps [[lindex $points 0] arrival]] [ps [[lindex $points end] arrival]]] "\t"]
}
close $file
puts "hold census: $count scan inputs"
