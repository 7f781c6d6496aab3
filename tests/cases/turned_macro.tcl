# Placed database with one data macro turned the wrong way

read_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$::env(BACK_DIR)/6_placed.odb"}]

# Turn the low macro of bank 0 so its pins face away from the channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank0\D.*_lo\M} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
  }
}

write_db $::env(CHECK_DB)
