# Every net over the threshold of laypnr's crosstalk estimate at a stage's database, where a look
# names only the worst: the named net is freed (dont_touch off on it and its driver) for the next
# repair_design to cure, or, for a net that repair could not cure, its loads are cut off, and the
# estimate looks again until it names none. Routed databases are read on extract_parasitics
# -exact wires, which judges some nets near the threshold otherwise than repair_routed_timing.
# Nothing is written but the list.
set previous_stage $::env(CROSSTALK_STAGE)
source flow/open.tcl
if {$previous_stage ne "detail_place"} {
    source flow/tree_constraints.tcl
}
set block [ord::get_db_block]

switch $previous_stage {
    detail_place - cts {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    eco - final {
        foreach {name ohms} $lef_resistance {
            [[ord::get_db_tech] findLayer $name] setResistance $ohms
        }
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact -for_timing
    }
    default {
        error "no list of the crosstalk estimate at stage $previous_stage"
    }
}

# The warning is printed again only where its count or its worst net differs, which each round
# here changes.
proc crosstalk_look {path} {
    global slew_margin cap_margin
    log_begin $path
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    log_end
    set log [open $path]
    set text [read $log]
    close $log
    if {[regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} $text -> count name share]} {
        return [list $count $name $share]
    }
    return {}
}

proc wire_microns {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : round([ord::dbu_to_microns [$wire getLength]])}]
}

set path $build_dir/logs/crosstalk_list_look_$previous_stage.log
set tree_nets 0
set other_nets 0
for {set round 0} {$round < 100} {incr round} {
    set found [crosstalk_look $path]
    if {![llength $found]} {
        break
    }
    lassign $found count name share
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    set places {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set tree [string match reset_tree_* $name]
    puts [format "crosstalk net %-5s %-50s %s of the supply, %2d over, driver %-14s fanout %d, box %5.0f um, routed %5d um" \
        [expr {$tree ? "tree" : "other"}] $name $share $count [[$driver getMaster] getName] [llength $loads] $box [wire_microns $net]]
    if {$tree} {
        incr tree_nets
        $net setDoNotTouch 0
        $driver setDoNotTouch 0
    } else {
        incr other_nets
        if {$other_nets > 8} {
            puts "crosstalk list stopped: more than 8 other nets"
            break
        }
        $net setDoNotTouch 0
        foreach iterm $loads {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $held
        }
    }
}
file delete $path
puts "crosstalk list at $previous_stage: $tree_nets tree nets, $other_nets other nets"
