source flow/settings.tcl
set corner $::env(TRIAL_CORNER)
set cell_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# flat timing at one corner, as the hand-off check times the block
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $memory_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $memory_corners $corner].lib
}
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TRIAL_SPEF)

# capacitance that each buffered port drives, and its worst setup and hold slack
set channel [open $::env(TRIAL_BUFFERS)]
set ports [lmap line [split [string trim [read $channel]] "\n"] {lindex $line 0}]
close $channel
set rows {}
foreach port $ports {
    set net [get_nets $port]
    set row [list $port $corner [format %.4f [expr {([$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max]) * 1e12}]]]
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -from [get_ports $port] -group_path_count 1]
        if {[llength $paths] != 1} {
            error "$port: no timed path at $corner"
        }
        lappend row [format %.4f [get_property [lindex $paths 0] slack]]
    }
    lappend rows [join $row ,]
}
set channel [open $::env(TRIAL_REPORT) w]
puts $channel [join $rows "\n"]
close $channel
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
