# The memory clock lead is the mean register clock arrival less the memory's, taken late at the
# slow corner and early at the fast one, so that both sides carry the same derate.
proc clock_arrivals {} {
    set registers [get_cells -hierarchical -filter "is_sequential == true && ref_name !~ RM_IHPSG13_1P_*"]
    set sums {slow 0.0 fast 0.0}
    set count 0
    foreach pin [get_pins -of_objects $registers -filter "is_clock == true"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
        dict set sums slow [expr {[dict get $sums slow] + [get_property $pin arrival_max_rise]}]
        dict set sums fast [expr {[dict get $sums fast] + [get_property $pin arrival_min_rise]}]
        incr count
    }
    set arrivals [list count $count slow [expr {[dict get $sums slow] / $count}] fast [expr {[dict get $sums fast] / $count}]]
    foreach pin [memory_clock_pins] {
        dict set arrivals memories [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $arrivals
}

proc memory_clock_pins {} {
    get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"
}

# mean lead over the memories at the slow corner
proc mean_lead {arrivals} {
    set sum 0.0
    dict for {name times} [dict get $arrivals memories] {
        set sum [expr {$sum + [dict get $arrivals slow] - [lindex $times 0]}]
    }
    expr {$sum / [dict size [dict get $arrivals memories]]}
}

proc report_clock_lead {file} {
    global memory_lead_slow memory_lead_fast
    set arrivals [clock_arrivals]
    set report [open $file w]
    set lines [list [format "registers %d, mean clock arrival %.3f ns slow, %.3f ns fast" \
        [dict get $arrivals count] [dict get $arrivals slow] [dict get $arrivals fast]]]
    lappend lines [format "%-62s %8s %8s %8s %8s  %s" memory slow_ns lead_ns fast_ns lead_ns window]
    lassign $memory_lead_slow low high
    dict for {name times} [dict get $arrivals memories] {
        lassign $times slow fast
        set lead_slow [expr {[dict get $arrivals slow] - $slow}]
        set lead_fast [expr {[dict get $arrivals fast] - $fast}]
        set window [expr {$lead_slow >= $low && $lead_slow <= $high && $lead_fast >= $memory_lead_fast ? "within" : "outside"}]
        lappend lines [format "%-62s %8.3f %8.3f %8.3f %8.3f  %s" $name $slow $lead_slow $fast $lead_fast $window]
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}
