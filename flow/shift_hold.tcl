# Hold repair of the scan shift paths

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
read_stage 8_timing

# Time the shift mode, in which every scan mux passes its scan input
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_constraints
set_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
estimate_parasitics -placement
report_hold 9_before

# Repair hold on the links between scan flops
insert_hold_delays $hold_delay_cells 5 80 8
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

estimate_parasitics -placement
report_hold 9_shift
write_stage 9_shift
