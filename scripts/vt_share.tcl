#!/usr/bin/env tclsh
# Cell count and SLVT share of a netlist (.v) or layout (.def): tclsh scripts/vt_share.tcl FILE [LIMIT_PCT]

lassign $argv path limit
if {$limit eq ""} {
  set limit 28
}

# Masters of every instance, line by line
set masters {}
set def [string match *.def $path]
set in_components [expr {!$def}]
set file [open $path]
while {[gets $file line] >= 0} {
  if {$def} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  } elseif {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master]} {
    lappend masters $master
  }
}
close $file

# Physical cells (taps, fill, decap) carry no logic and are left out
set count(total) 0
foreach flavor {L R SL SRAM macro} {
  set count($flavor) 0
}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor]} {
    incr count($flavor)
    incr count(total)
  } elseif {$master ne "module"} {
    incr count(macro)
  }
}

set share [expr {$count(total) ? 100.0 * $count(SL) / $count(total) : 0.0}]
puts [format "cells %d (LVT %d, RVT %d, SLVT %d), macros %d" $count(total) $count(L) $count(R) $count(SL) $count(macro)]
puts [format "slvt_share_pct %.1f (limit %s)" $share $limit]
if {$count(total) == 0} {
  puts "FAIL: no standard cells found in $path"
  exit 1
}
if {$share > $limit} {
  puts "FAIL: SLVT share over the limit"
  exit 1
}
