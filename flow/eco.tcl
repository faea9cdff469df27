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

# Drivers whose wires sign-off's slew check reads too slow, though the repair's own extraction
# passes them, take the larger cell that the settings name. The cell is placed again with every
# other cell locked, and its nets are routed again.
if {[info exists eco_resize_cells]} {
    set block [ord::get_db_block]
    set resized {}
    foreach {name master} $eco_resize_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name to resize"
        }
        replace_cell $name $master
        lappend resized $inst
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -droute_time_limit $eco_route_time_limit -verbose 1
    if {[info exists ::env(ROUTE_FINISH_HOOK)]} {
        source $::env(ROUTE_FINISH_HOOK)
    }
    puts "eco: [llength $resized] cells resized: [lmap inst $resized {$inst getName}]"
}

# Nets on which the route finish left a marker that it cannot clear in place are routed again from
# scratch, with every other wire kept.
if {[info exists eco_reroute_nets]} {
    set block [ord::get_db_block]
    foreach name $eco_reroute_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco: no routed net $name to route again"
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -droute_time_limit $eco_route_time_limit -verbose 1
    if {[info exists ::env(ROUTE_FINISH_HOOK)]} {
        source $::env(ROUTE_FINISH_HOOK)
    }
    puts "eco: [llength $eco_reroute_nets] nets routed again: $eco_reroute_nets"
}

write_db $build_dir/eco.odb
