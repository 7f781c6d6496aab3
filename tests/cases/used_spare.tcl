# Layout with a spare wired in off the used list

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set inverter [$block findInst spare_c00_INVx1_0]
set gate [$block findInst spare_c00_NAND2x1_0]
if {$inverter eq "NULL" || $gate eq "NULL"} {
  error "used_spare: spare_c00_INVx1_0 or spare_c00_NAND2x1_0 is missing"
}

# Clear dont_touch as a metal-only ECO would
$inverter setDoNotTouch 0
$gate setDoNotTouch 0
set tie_net [[$inverter findITerm A] getNet]
$tie_net setDoNotTouch 0

# Move the inverter's input from its tie to the gate's output
[$inverter findITerm A] disconnect
$tie_net setDoNotTouch 1
set net [odb::dbNet_create $block spare_c00_used_0]
[$gate findITerm Y] connect $net
[$inverter findITerm A] connect $net
puts "used_spare: [$gate getName]/Y drives [$inverter getName]/A on [$net getName], taken off [$tie_net getName]"

write_db $::env(CHECK_DB)
