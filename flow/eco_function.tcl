set previous_stage start
source flow/open.tcl
source flow/tree_constraints.tcl
source flow/eco_patch.tcl
source flow/eco_settings.tcl
source $::env(ECO_ROUTE_HOOK)

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# cells of the released layout, locked while the new ones are legalized
remove_fillers
set released_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend released_cells $inst
    }
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# function patch
# Its cells are legalized before the spare cells arrive, so that they take the free sites
# nearest their logic.
foreach inst $released_cells {
    $inst setPlacementStatus LOCKED
}
set touched [apply_patch $::env(ECO_FUNCTION_PATCH)]

# buffers at the inputs whose first cell stands far in, so that a timing view of the block reads
# only a short wire at those pins
source flow/input_buffers.tcl
foreach entry $input_buffers {
    lappend touched [[[$block findBTerm [lindex $entry 0]] getNet] getName]
}
set touched [lsort -unique $touched]
global_connect
detailed_placement

# spare cells, placed once and left alone with their inputs tied
set function_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend function_cells $inst
        $inst setPlacementStatus LOCKED
    }
}
apply_patch $::env(ECO_SPARE_PATCH)
global_connect
# A site on each side keeps two pins of one tie net from abutting, which closes a ring of wire.
set spare_cells [get_cells spare_*]
set_placement_padding -instances $spare_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $spare_cells -left 0 -right 0
set_dont_touch $spare_cells
set_dont_touch [get_nets spare_*]
foreach inst $function_cells {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $function_cells] cells of the function patch, [llength $spare_cells] spare cells"

# timing of the new logic
# Every cell and net of the released layout is held, so the repairs size and buffer only the new
# cells and the nets that gained pins.
set held_cells {}
foreach inst $released_cells {
    lappend held_cells [$inst getName]
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [lsearch -sorted -exact $touched $name] < 0} {
        lappend held_nets $name
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_function_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# nets whose pins changed lose their wires and are routed again with the new ones
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength $touched] nets of the released layout touched, $rerouted wires taken off"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/route_drc_eco.rpt -droute_time_limit $eco_route_time_limit -verbose 1

# antennas of the new wires
if {[check_antennas -report_file $reports/antenna_eco_function.rpt]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc_eco.rpt -droute_time_limit $eco_route_time_limit -verbose 1
}

# new logic on extracted wires, then the released layout is free again
foreach {name ohms} $lef_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
eco_repair_routed
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst $released_cells {
    $inst setPlacementStatus PLACED
}
set left [eco_finish_route $eco_ring_rounds]
if {$left > 0} {
    puts "eco: $left markers or rings left"
    exit 1
}

write_db $build_dir/eco.odb
