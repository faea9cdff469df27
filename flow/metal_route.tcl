source flow/settings.tcl
source flow/metal_settings.tcl
set build_dir $::env(FLOW_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_def $build_dir/held.def

# Every net but the changed and freed ones is special wiring here, so the router takes it as fixed
# and routes the changed nets alone, moving only the freed ones.
# The held wires are blockages to the global router already, so no layer gives up capacity
# besides. The layers are near full where the changed nets run, so the global route may end with
# overflow and leave the detailed router to settle it.
set_routing_layers -signal $metal_layers -clock $metal_layers
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/congestion_metal.rpt
source $::env(METAL_ROUTE_HOOK)
metal_detailed_route $build_dir/reports

write_def $build_dir/routed_held.def
