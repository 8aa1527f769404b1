# Worst slack at every port of the engine in functional mode at one corner, either flat on the routed
# netlists (VIEW=flat) or on the Liberty model alone (VIEW=model, with MODEL), from the hand-off SDC
# (SDC). Writes one line a port and check to TABLE.

set view $::env(VIEW)
set corner $::env(CORNER)
set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
proc give_up {text} {
  puts "model ports $::env(VIEW) $::env(CORNER): FAIL ($text)"
  exit 1
}

source flow/mse_top/setup.tcl
source flow/mse_core/setup.tcl

# Cells and macros at this corner; the model session needs the cells for the ports' drivers
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
  }
}
set top_netlist $build/mse_top/final.v
foreach file [list $top_netlist $::env(SDC)] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# The port delays count from a register's clock pin, which the model lacks. Both sessions count them from
# the clock's edge at its port instead, so they compare the same constraints.
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text
set lines [split $text "\n"]

if {$view eq "flat"} {
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  set partition_netlist $build/$partition/final.v
  foreach netlist [list $partition_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
      give_up "netlist $netlist: $message"
    }
  }
  if {[catch {link_design mse_top} message]} {
    give_up "link: $message"
  }
  if {[llength [get_cells -quiet $partition_instance/*]] == 0} {
    give_up "$partition_instance has no cells"
  }
  set constraints $lines
} else {
  if {[catch {read_liberty $::env(MODEL)} message]} {
    give_up "model $::env(MODEL): $message"
  }

  # A shell around the model, with the engine's own port declarations
  set file [open $top_netlist]
  set netlist [read $file]
  close $file
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+;} $netlist]
  set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
  set shell $::env(REPORTS)/model_shell_$corner.v
  set file [open $shell w]
  puts $file "module mse_top_shell ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  mse_top u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $shell
  if {[catch {link_design mse_top_shell} message]} {
    give_up "link: $message"
  }

  # Only what names ports and clocks reaches the model. Its arcs hold the delays without the derates,
  # which apply here as they do flat.
  set constraints {}
  foreach line $lines {
    if {[regexp {get_(cells|pins|nets)\s} $line] || [string match current_design* $line]} continue
    lappend constraints $line
  }
}

# Constraints and parasitics. A load is timed right only once the parasitics are read after it.
set port_sdc $::env(REPORTS)/model_ports_${view}_$corner.sdc
set file [open $port_sdc w]
puts $file [join $constraints "\n"]
close $file
with_output_to_variable messages { read_sdc $port_sdc }
# The hand-off SDC counts the partition among the registers, as a macro. Flat, it is a hierarchy that no
# path ends at, which only the crossing bounds name.
set partition_warnings 0
foreach line [split $messages "\n"] {
  if {$view eq "flat" && [regexp "STA-3440.*no path can (start|end) at '$partition_instance'" $line]} {
    incr partition_warnings
  } elseif {[regexp -nocase {warning|error} $line]} {
    give_up "constraints: $line"
  }
}
if {$view eq "flat"} {
  foreach {spef path} [list $build/mse_top/final.spef "" $build/$partition/final.spef $partition_instance] {
    if {![file readable $spef]} {
      give_up "$spef is missing"
    }
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# Worst setup and hold slack through each data port
set table [open $::env(TABLE) w]
set counted 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $table [format "%s\t%s\t%s\t%s" $name $direction $check [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
    incr counted
  }
}
close $table
puts "model ports $view $corner: $counted port checks written to $::env(TABLE)"
