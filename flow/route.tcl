# Detailed route

source [file join [file dirname [info script]] common.tcl]
read_stage 10_groute
read_constraints
set_routing

# Route on M2 to M7 along the global guides
detailed_route \
  -output_drc $back_dir/reports/11_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Stop on an unrouted net
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
check_antennas -report_file $back_dir/reports/11_route_antennas.rpt
write_stage 11_route
