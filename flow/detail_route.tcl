set previous_stage global_route
source flow/open.tcl
source flow/tree_constraints.tcl

set reports $build_dir/reports
file mkdir $reports

# A bound from the environment takes the place of the setting, so that a shorter check can stop
# the router earlier.
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
    set route_time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# antennas of the detailed wires
# Diodes go in where the wires broke the rule, and the router mends the wiring round them.
if {[check_antennas -report_file $reports/antenna_detail_route.rpt]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

# markers left by the router, mended by the hook that the make include names
if {[info exists ::env(ROUTE_FINISH_HOOK)]} {
    source $::env(ROUTE_FINISH_HOOK)
}

write_db $build_dir/detail_route.odb
