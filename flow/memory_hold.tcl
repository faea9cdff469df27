# worst hold slack of every memory input pin, one corner at a time
proc report_memory_hold {file} {
    set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
    set pins [get_pins -of_objects $memories -filter "direction == input && name != A_CLK"]
    set report [open $file w]
    puts $report [format "%-10s %-62s %6s %9s" corner pin_group pins worst_ns]
    foreach scene {slow fast} {
        foreach memory $memories {
            set groups {}
            foreach pin [get_pins -of_objects $memory -filter "direction == input && name != A_CLK"] {
                regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} group
                dict lappend groups $group $pin
            }
            dict for {group members} $groups {
                set worst inf
                foreach path [find_timing_paths -path_delay min -scenes $scene -to $members -group_path_count [llength $members] -endpoint_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
                set name "[get_full_name $memory]/$group"
                if {$worst == inf} {
                    puts $report [format "%-10s %-62s %6d %9s" $scene $name [llength $members] unconstrained]
                } else {
                    puts $report [format "%-10s %-62s %6d %9.3f" $scene $name [llength $members] $worst]
                }
            }
        }
    }
    close $report
}
