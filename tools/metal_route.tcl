# routing of the metal-only ECO, in the router's own commands

# Every net but the changed ones is fixed wiring here. No cell may be added, so antennas are cured
# by metal bridges alone, and the route runs without timing, which the finish stage reports.
proc metal_detailed_route {reports} {
    global metal_route_time_limit
    detailed_route -no_timing -bridge_antennas -output_drc $reports/route_drc_metal.rpt \
        -droute_time_limit $metal_route_time_limit -verbose 1
    detailed_route -check_only -output_drc $reports/route_drc_metal_check.rpt
}
