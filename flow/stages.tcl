# worst setup slack of each lane arithmetic stage after the SRAM read register
set previous_stage $::env(STAGE_DB)
source flow/open.tcl
if {$::env(STAGE_DB) ne "detail_place"} {
    source flow/tree_constraints.tcl
}
if {$::env(STAGE_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(STAGE_PARASITICS)
}

set report [open $build_dir/reports/$::env(STAGE_DB)_stages.rpt w]
puts $report "stage endpoints worst_slack_ns"
# A level whose lane has no register closing some stage lists the others.
if {![info exists lane_stages]} {
    set lane_stages {1 2 3 4 5 6 7 8 9 10}
}
foreach stage $lane_stages {
    set endpoints [get_pins -quiet -hierarchical "u_cluster.g_lane*.u_lane.stage${stage}_*/D"]
    if {[llength $endpoints] == 0} {
        puts $report "stage$stage 0 missing"
        continue
    }
    set worst inf
    foreach pin $endpoints {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    puts $report [format "stage%d %d %.3f" $stage [llength $endpoints] $worst]
}
close $report
