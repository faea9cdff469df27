# clock arrival, pin slew and worst slacks at the registers whose clock pins the ECO moves
set previous_stage final
source flow/open.tcl
source flow/tree_constraints.tcl
foreach {corner scale} $capacitance_scale {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

set report [open $::env(CLOCK_SINKS_REPORT) w]
puts $report "register corner clock_arrival_ns clock_slew_ns setup_to_ns setup_from_ns hold_to_ns hold_from_ns leaf"
foreach name $::env(CLOCK_SINKS) {
    set clock_pin [get_pins $name/CLK]
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    foreach corner {slow fast} {
        set slack {}
        foreach {kind options} {setup_to {-path_delay max -to} setup_from {-path_delay max -from}
                                hold_to {-path_delay min -to} hold_from {-path_delay min -from}} {
            set pins [expr {[string match *_to $kind] ? [get_pins $name/D] : $clock_pin}]
            set paths [find_timing_paths {*}[lrange $options 0 1] [lindex $options 2] $pins -scenes $corner]
            lappend slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        set slew [get_property $clock_pin slew_max_rise]
        puts $report [format "%s %s %.3f %.3f %s %s" $name $corner $arrival $slew [join $slack " "] $leaf]
    }
}
close $report
