# Each unit's reset leaves a repeater register and its test bypass multiplexer. The placer keeps
# them beside the synchronizer, whose nets they share, and repair then strings slew buffers from
# there to the unit. Here each repeater moves to the middle of the reset pins that it drives, its
# buffer tree is taken out, and the repair of the detailed placement builds a new one from there.
source flow/reset_trees.tcl

set block [ord::get_db_block]
set moved 0
set removed {}
foreach repeater [reset_repeaters] {
    lassign $repeater name register bypass
    lassign [reset_tree $bypass] sinks buffers depth
    if {![llength $sinks]} {
        error "reset repeater $name drives no reset pin"
    }

    # middle of the box of the sink pins, which halves the longest wire
    set xs {}
    set ys {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    # A repeater whose reset pins all stand in one fenced channel joins that channel's group, or
    # legalizing would put it outside, across a memory from its pins.
    set groups [lsort -unique [lmap iterm $sinks { [$iterm getInst] getGroup }]]
    foreach inst [list $register $bypass] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL" && [$inst getGroup] eq "NULL"} {
            [lindex $groups 0] addInst $inst
        }
    }
    foreach buffer $buffers {
        lappend removed [$buffer getName]
    }
    incr moved
    puts [format "reset repeater %-24s %5d pins over (%.0f %.0f) to (%.0f %.0f), %3d buffers, depth %2d, moved to (%.1f, %.1f)" \
        $name [llength $sinks] [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $ys 0]] \
        [ord::dbu_to_microns [lindex $xs end]] [ord::dbu_to_microns [lindex $ys end]] [llength $buffers] $depth \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# remove_buffers with no names would strip every buffer, the clock tree too
if {[llength $removed]} {
    remove_buffers {*}$removed
}
puts "reset repeaters: $moved moved, [llength $removed] buffers of their trees taken out"
