# routing procedures of the function ECO, in the router's own commands

# Setup, hold, slew and load on extracted wires, in rounds with incremental routing. The caller
# holds every released cell and net with set_dont_touch, so only new cells and touched nets change.
proc eco_repair_routed {} {
    global eco_rounds eco_function_setup_margin hold_margin slew_margin cap_margin platform eco_route_time_limit
    repair_routed_timing -rounds $eco_rounds -more_rounds -setup_margin $eco_function_setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args [list -droute_time_limit $eco_route_time_limit]
}

# Markers are mended in place. A ring of wire that the incremental route closed on a net is taken
# off and the net is routed again; no cell moves.
proc eco_finish_route {rounds} {
    global eco_route_time_limit
    set block [ord::get_db_block]
    set left [finish_route]
    puts "eco_route: $left markers left"
    for {set round 1} {$round <= $rounds} {incr round} {
        tee -quiet -variable wiring {check_wiring -verbose}
        set rings [lsort -unique [regexp -all -inline -line {^Loop (\S+) } $wiring]]
        set names {}
        foreach {line name} $rings {
            lappend names $name
        }
        puts "eco_route: round $round, [llength $names] nets with rings of wire: $names"
        if {[llength $names] == 0} {
            return $left
        }
        global_route -start_incremental
        foreach name $names {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        global_route -end_incremental
        detailed_route -droute_time_limit $eco_route_time_limit -verbose 1
        set left [finish_route]
        puts "eco_route: $left markers left"
    }
    tee -quiet -variable wiring {check_wiring -verbose}
    return [expr {$left + [llength [regexp -all -inline -line {^Loop (\S+) } $wiring]] / 2}]
}
