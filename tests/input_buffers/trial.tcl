source flow/settings.tcl
set trial_dir $::env(TRIAL_DIR)

# libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $memory_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(TRIAL_SOURCE)
set block [ord::get_db_block]

# buffers, legalized with the old cells locked
remove_fillers
source flow/input_buffers.tcl
if {[llength $input_buffers] == 0} {
    error "no input buffer inserted"
}
set names [lmap entry $input_buffers {lindex $entry 1}]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $names} {
        dict set intended [$inst getName] [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# where each buffer went, and the distance from the pin to its input and output
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc reach {box x y} {
    global units
    expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $units}
}
set moves {}
set channel [open $trial_dir/input_buffers.txt w]
foreach entry $input_buffers {
    lassign $entry port name output
    set inst [$block findInst $name]
    lassign [dict get $intended $name] x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    puts $channel [list $port $name $output \
        [format %.2f [reach [[$inst findITerm A] getBBox] $x $y]] [format %.2f [reach [[$inst findITerm X] getBBox] $x $y]]]
}
close $channel
puts [format "legalized %d buffers, moved %.1f um on average and %.1f um at most" \
    [llength $moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]

file mkdir $trial_dir/flow
write_db $trial_dir/flow/final.odb
