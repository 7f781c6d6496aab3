# Placed database with one flop dropped from a scan chain

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Find two neighbors in the middle of chain 3
set chain 3
set position 400
set channel [open $::env(SCAN_CHAINS)]
set lines [split [read $channel] "\n"]
close $channel
set header [lsearch -regexp $lines "^chain $chain "]
if {$header < 0} {
  error "broken_chain: no chain $chain in $::env(SCAN_CHAINS)"
}
set skipped [$block findInst [string trim [lindex $lines [expr {$header + $position}]]]]
set flop [$block findInst [string trim [lindex $lines [expr {$header + $position + 1}]]]]
if {$skipped eq "NULL" || $flop eq "NULL"} {
  error "broken_chain: chain $chain has no flops at positions [expr {$position - 1}] and $position"
}

# Feed the flop from the scan input of the one before it, which leaves the chain
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "chain $chain: [$flop getName] now shifts from the scan input of [$skipped getName]"

write_db $::env(SCAN_BAD_DB)
