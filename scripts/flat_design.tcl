# Both levels read flat at one corner and in one mode, with each level's parasitics

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

proc inside_partition {name} {
  string match "$::partition_instance/*" $name
}

# Warnings of check_setup by kind, with the objects listed under each
proc constraint_gaps {options} {
  with_output_to_variable text { check_setup -verbose {*}$options }
  set gaps {}
  set counts {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count kind]} {
      dict set gaps $kind {}
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
      dict lappend gaps $kind [string trim $item]
    } else {
      fault "check_setup: $line"
    }
  }
  dict for {kind count} $counts {
    if {[llength [dict get $gaps $kind]] != $count} {
      fault "check_setup listed [llength [dict get $gaps $kind]] of $count $kind"
    }
  }
  return $gaps
}

# A check that can't read its inputs fails at once
proc give_up {text} {
  global check_name
  puts "$check_name: FAIL ($text)"
  exit 1
}

set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set corner $::env(CORNER)
set mode $::env(MSE_MODE)
if {$corner ni {SS FF}} {
  give_up "corner $corner is neither SS nor FF"
}
if {$mode ni {func off shift mbist}} {
  give_up "mode $mode is unknown"
}

# Names of the partition and of its macros, as the layout gives them
source flow/mse_top/setup.tcl
source flow/mse_core/setup.tcl

set top_netlist $build/mse_top/final.v
set partition_netlist $build/$partition/final.v
set top_spef $build/mse_top/final.spef
set partition_spef $build/$partition/final.spef
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  # Sign-off's own extraction at this corner, as the sign-off runs of both levels left it
  set top_spef $::env(SIGNOFF_DIR)/mse_top/parasitics/$corner.spef
  set partition_spef $::env(SIGNOFF_DIR)/$partition/parasitics/$corner.spef
}
if {[info exists ::env(PARTITION_SPEF)]} {
  set partition_spef $::env(PARTITION_SPEF)
}
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef constraints/mse_top.sdc] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# Cells of both thresholds and the macros at this corner. The macros have a typical view only.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      give_up "[llength $found] Liberty files for $group $flavor $corner"
    }
    lappend libraries {*}$found
  }
}
foreach master $macro_masters {
  lappend libraries $lib_dir/$master.lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up "Liberty $library: $message"
  }
}

# Netlists, linked flat at the top
foreach netlist [list $partition_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "netlist $netlist: $message"
  }
}
if {[catch {link_design mse_top} message]} {
  give_up "link: $message"
}
set partition_cell [get_cells -quiet $partition_instance]
if {[llength $partition_cell] != 1 || [get_property $partition_cell ref_name] ne $partition} {
  give_up "no instance $partition_instance of $partition"
}
set partition_cells [llength [get_cells -quiet $partition_instance/*]]
set strip_cells [expr {[llength [get_cells -quiet *]] - 1}]
if {$partition_cells == 0} {
  give_up "$partition_instance has no cells, so its netlist was not linked"
}
puts "linked: $strip_cells cells at the top, $partition_cells in $partition_instance"

# Parasitics: the top's wires, then the partition's under its instance
if {[catch {read_spef $top_spef} message]} {
  give_up "parasitics $top_spef: $message"
}
if {[catch {read_spef -path $partition_instance $partition_spef} message]} {
  give_up "parasitics $partition_spef: $message"
}

# Every net with a load must be annotated. A driver whose net has no load (an adder's unused carry
# output) has no wire, so the extraction leaves it out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set loadless 0
set unannotated_loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s*(\S+)\s*$} $line -> name]} {
    set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0} {
      incr loadless
    } else {
      lappend unannotated_loaded $name
    }
  }
}
puts "parasitics: $unannotated drivers unannotated ($loadless without a load), $partial in part"
if {[llength $unannotated_loaded] > 0 || $loadless + [llength $unannotated_loaded] != $unannotated} {
  set shown [lrange $unannotated_loaded 0 9]
  fault "[expr {$unannotated - $loadless}] loaded nets without parasitics, such as $shown"
}
if {$partial > 0} {
  fault "$partial nets with parasitics in part"
}

# The top's constraints for the mode, clocks propagated through the built trees.
# Its port budgets count from the register nearest the mean clock arrival of the level's registers, which
# at the top are the strip's. Read flat, that mean would take in the partition's registers too and name
# one of them, so the port budgets would follow the partition's tree. The partition's clock is therefore
# held at its first cells while the constraints are read, and released after.
set ::clock_tree_built 1
set partition_clock_entry [get_pins -quiet -of_objects [get_nets -quiet $partition_instance/clk] -filter "direction == input"]
if {[llength $partition_clock_entry] == 0} {
  give_up "no cell takes the clock inside $partition_instance"
}
set_case_analysis 0 $partition_clock_entry
with_output_to_variable constraint_messages { read_sdc constraints/mse_top.sdc }
unset_case_analysis $partition_clock_entry
proc budget_reference {edge_variable} {
  if {![info exists ::$edge_variable]} {
    return ""
  }
  set edge [set ::$edge_variable]
  set at [lsearch $edge -reference_pin]
  expr {$at < 0 ? "" : [get_full_name [lindex $edge $at+1]]}
}
foreach clock {clk pclk} edge_variable {core_edge apb_edge} {
  set reference [budget_reference $edge_variable]
  if {$reference eq "" || [inside_partition $reference]} {
    fault "the port budgets on $clock count from [expr {$reference eq "" ? "no register" : $reference}]"
  } else {
    puts "port budgets on $clock count from $reference"
  }
}

# Constraints of the partition that reach inside it. Its clock, uncertainty, derates, test_mode and
# scan_en come from the top through its pins, and its port budgets give way to the real paths through
# the strip. The macro derate and the MBIST case analysis have no counterpart at the top, so they are
# applied here as the partition's constraints state them.
with_output_to_variable partition_messages {
  set macro_cells [get_lib_cells -quiet */fakeram_256x*]
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
  if {$mode eq "mbist"} {
    set mbist_busy [get_pins -quiet $partition_instance/u_mbist.busy*/QN]
    set_case_analysis 0 $mbist_busy
  }
}
append constraint_messages $partition_messages
if {[llength $macro_cells] != [llength $macro_masters]} {
  fault "the macro derate found [llength $macro_cells] of [llength $macro_masters] macro views"
}
if {$mode eq "mbist" && [llength $mbist_busy] == 0} {
  fault "the MBIST case analysis found no register in $partition_instance"
}
set_propagated_clock [all_clocks]

# A planted fault, for the checks that must fail
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  if {![file readable $::env(EXTRA_SDC)]} {
    give_up "$::env(EXTRA_SDC) is missing"
  }
  puts "planted: $::env(EXTRA_SDC)"
  with_output_to_variable extra_messages { source $::env(EXTRA_SDC) }
  append constraint_messages $extra_messages
}

foreach line [split $constraint_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fault "constraints: $line"
  }
}
