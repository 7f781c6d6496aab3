# Clock trees

source [file join [file dirname [info script]] common.tcl]
read_stage 6_placed
read_constraints
set_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
estimate_parasitics -placement

# Buffer scan_en into a tree
# Both modes hold scan_en constant, and repair_design leaves a constant net alone, so its 12,000
# scan-enable pins would stay on one wire. It is released for this one repair.
unset_case_analysis [get_ports scan_en]
set_max_fanout 40 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Build both trees from low-threshold buffers
# Clock wires are estimated on M5, whose 19 ohm/um is nearer the tree's layers than the
# platform's 51 ohm/um. Levels are balanced so that the branches behind the clock gates of
# the macros and the store slices keep step with the free branches.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# Legalize the clock and scan-enable buffers
detailed_placement
check_placement -verbose

# Report the trees on ideal data paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocks_and_design 7_cts
report_cts -out_file $back_dir/reports/7_cts_tree.rpt
report_setup 7_cts
report_hold 7_cts
write_stage 7_cts
