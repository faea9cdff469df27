# repair on extracted wires of the routed design, with incremental detailed routing
# Every net is priced exactly: on the selective extraction the repair read +0.109 ns where the
# full extraction of the finish stage read -0.088 ns on the same database, and stopped early.
repair_routed_timing -rounds $eco_rounds -more_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -droute_time_limit $eco_route_time_limit]
source tools/route_finish.tcl
