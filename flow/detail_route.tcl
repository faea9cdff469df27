set previous_stage global_route
source flow/open.tcl
source flow/tree_constraints.tcl

set reports $build_dir/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

write_db $build_dir/detail_route.odb
