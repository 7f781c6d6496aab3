# Final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]
read_stage 12_swap
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Fill the rows
# Only cells without metal above the rails go in after routing, so no wire spacing changes. The
# placer fills each gap with cells of its neighbours' threshold flavour, so all three are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers

# Connect the fill cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Write the hand-off database, DEF and netlist
write_db $final_dir/l1d.odb
write_def $final_dir/l1d.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final_dir/l1d.v
puts "wrote $final_dir/l1d.odb, l1d.def and l1d.v"
