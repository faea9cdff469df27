# worst paths of the event bus pass-through on the routed wires: pins to the first stage, first
# to second stage across the die, and second stage to pins
set previous_stage final
source flow/open.tcl
source flow/tree_constraints.tcl
foreach {corner scale} $capacitance_scale {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

set first [get_cells -hierarchical u_event.event_stage1_q*]
set second [get_cells -hierarchical u_event.event_stage2_q*]
if {[llength $first] != 128 || [llength $second] != 128} {
    error "event timing: [llength $first] first and [llength $second] second stage registers, not 128 each"
}
set segments [list \
    {pins to first stage} [list -from [get_ports event_in*] -to [get_pins -of_objects $first -filter "name == D"]] \
    {first to second stage} [list -from [get_pins -of_objects $first -filter "name == CLK"] -to [get_pins -of_objects $second -filter "name == D"]] \
    {second stage to pins} [list -from [get_pins -of_objects $second -filter "name == CLK"] -to [get_ports event_out*]]]

set report [open $build_dir/reports/event_timing.rpt w]
puts $report [format "%-24s %10s %10s" segment setup_slow hold_fast]
foreach {name arguments} $segments {
    set paths {}
    foreach {check scene} {max slow min fast} {
        set path [find_timing_paths {*}$arguments -path_delay $check -scenes $scene -group_path_count 1]
        if {[llength $path] == 0} {
            error "event timing: no $check path for $name"
        }
        lappend paths [format %+.3f [get_property [lindex $path 0] slack]]
    }
    puts $report [format "%-24s %10s %10s" $name {*}$paths]
}
close $report
puts [exec cat $build_dir/reports/event_timing.rpt]

report_checks {*}[lindex $segments 3] -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 \
    > $build_dir/reports/event_setup_slow.rpt
report_checks {*}[lindex $segments 3] -path_delay min -scenes fast -digits 3 > $build_dir/reports/event_hold_fast.rpt
