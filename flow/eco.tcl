set previous_stage detail_route
source flow/open.tcl
source flow/tree_constraints.tcl

set reports $build_dir/reports
file mkdir $reports

# The routed wires of some nets run longer than the estimates that sized their drivers, so slew,
# load and the paths behind them are repaired on extracted wires, with incremental routing, by the
# hook that the make include names.
if {![info exists ::env(ROUTED_REPAIR_HOOK)]} {
    puts "eco: no routed repair hook"
    exit 1
}
# The repair extracts the wires, so the vias get the technology LEF's resistance back first.
foreach {name ohms} $lef_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
source $::env(ROUTED_REPAIR_HOOK)

# antennas that the repair's routing left, cured by diodes and routed again
if {[check_antennas -report_file $reports/antenna_eco.rpt]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -droute_time_limit $eco_route_time_limit -verbose 1
    if {[info exists ::env(ROUTE_FINISH_HOOK)]} {
        source $::env(ROUTE_FINISH_HOOK)
    }
}

write_db $build_dir/eco.odb
