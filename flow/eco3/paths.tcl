# Worst setup (SS) and hold (FF) paths into the registers that ECO 3 adds or changes, on a final top and its
# OpenROAD extraction, so that ECO 2's top and ECO 3's can be set side by side
#   DB  the final database     SPEF  its extraction     OUT  the report

source flow/eco1/common.tcl
load_database $::env(DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set groups {
  "new clk flops" {u_cdc.load_flight* u_cdc.load_owed* u_cdc.mbist_flight* u_cdc.flight_killed* u_cdc.u_sync_presetn* u_cdc.u_sync_rst_seen*}
  "event handshakes, clk half" {u_cdc.event_pending* u_cdc.event_req* u_cdc.u_sync_event_ack*}
  "command take-over" {u_cdc.cmd_ack* u_cdc.cmd_refused* u_cdc.u_sync_cmd_req*}
  "IRQ_STATUS done and error" {u_apb_regs.irq_done* u_apb_regs.irq_error*}
  "every register" {*}
}

proc worst {pins type corner} {
  set paths [find_timing_paths -to $pins -path_delay $type -corner $corner -group_path_count 100]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  return [format "%+.1f ps, %s to %s" [get_property $worst slack] $from $to]
}

set registers {}
foreach cell [all_registers -cells] {
  lappend registers [get_full_name $cell] $cell
}

set file [open $::env(OUT) w]
puts $file "# $::env(DB)"
foreach {label patterns} $groups {
  set pins {}
  foreach {name cell} $registers {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins {*}[get_pins -quiet -of $cell -filter "direction == input"]
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    puts $file "$label: none"
    continue
  }
  puts $file "$label: setup [worst $pins max slow]"
  puts $file "$label: hold [worst $pins min fast]"
}
close $file
