# Timing repair after the clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
read_stage 7_cts
read_constraints
set_routing
set_max_fanout 40 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
estimate_parasitics -placement
report_setup 8_before
report_hold 8_before

# Repair setup, then hold at both corners
# The SRAM inputs need 50 ps of hold at every corner, since their views are typical only. The
# margin of 5 ps is small on purpose. With the balanced tree, a margin of 12 ps put delay cells on
# about 2,900 scan links and inputs that passed by 6 to 12 ps, and the routed ECO stage repairs
# hold again on extracted wires.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
insert_hold_delays $hold_delay_cells 5 80 8
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

estimate_parasitics -placement
check_constraints
report_clocks_and_design 8_timing
report_setup 8_timing
report_hold 8_timing
write_stage 8_timing
