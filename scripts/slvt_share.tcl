#!/usr/bin/env tclsh
# SLVT share of the netlist

# Read the arguments
if {[llength $argv] != 2} {
  puts stderr "usage: slvt_share.tcl NETLIST LIMIT_PERCENT"
  exit 2
}
lassign $argv netlist limit
if {![file readable $netlist]} {
  puts "slvt_share: FAIL, cannot read $netlist"
  exit 1
}

# Count the kit's cells by threshold flavour
# Fill and tap cells carry no logic and are left out.
set counts [dict create L 0 R 0 SL 0]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(} $line -> cell flavour]} {
    continue
  }
  if {[string match FILLER* $cell] || [string match TAPCELL* $cell] || [string match DECAP* $cell]} {
    continue
  }
  dict incr counts $flavour
}
close $file

# Judge the share
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "slvt_share: FAIL, no kit cells found in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), limit %s%%" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
