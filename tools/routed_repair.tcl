# repair on extracted wires of the routed design, with incremental detailed routing
repair_routed_timing -rounds $eco_rounds -more_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -droute_time_limit $eco_route_time_limit]
source tools/route_finish.tcl
