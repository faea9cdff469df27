# markers that the detailed router left, mended on the routed design
set left [finish_route]
puts "route_finish: $left markers left"

# rings of wire
# Two input pins of one net that abut close a ring through their own Metal1 once the router joins
# both, and routing the net again draws the same ring. The second cell is moved one site clear,
# with every other cell locked, and its nets are routed again.
tee -quiet -variable wiring {check_wiring -verbose}
set ring_nets {}
foreach {line name} [regexp -all -inline -line {^Loop (\S+) } $wiring] {
    lappend ring_nets $name
}
set block [ord::get_db_block]
set moved {}
foreach name [lsort -unique $ring_nets] {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    foreach first $loads {
        foreach second $loads {
            set first_box [$first getBBox]
            set second_box [$second getBBox]
            if {$first ne $second && [lsearch $moved $second] < 0
                && [$first_box xMax] == [$second_box xMin] && [$first_box yMin] == [$second_box yMin]} {
                lappend moved $second
            }
        }
    }
}
if {[llength $moved] > 0} {
    puts "route_finish: [llength $moved] cells moved off rings of wire: [lmap inst $moved {$inst getName}]"
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $moved $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [lmap inst $moved {$inst getName}] -left 1 -right 1
    global_route -start_incremental
    detailed_placement
    foreach inst $moved {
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
    set left [finish_route]
    puts "route_finish: $left markers left"
}
