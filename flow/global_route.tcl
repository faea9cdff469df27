set previous_stage cts
source flow/open.tcl
source flow/tree_constraints.tcl

# Spare cells keep the site of padding on either side that they were placed with.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells]} {
    set_placement_padding -instances $spare_cells -left 1 -right 1
}

set reports $build_dir/reports
file mkdir $reports

# layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# An overflowing route is kept so that the later stages run, and the overflow is reported.
if {$allow_congestion} {
    global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion
} else {
    global_route -congestion_report_file $reports/congestion.rpt -verbose
}

# Routes run longer than the placement estimate, round the memories and through the channel
# mouths, so setup is repaired on the routes. Clock nets into the channels also run longer, which
# opens hold misses at channel registers.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers come out weak and drive the long routes, so slew is mended behind them.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/antenna_global_route.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/global_route_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/global_route_hold_fast.rpt

write_db $build_dir/global_route.odb
