# Each unit's reset leaves a repeater register and its test bypass multiplexer. Here each repeater
# moves to the middle of the reset pins that it drives, the buffers that repair strung behind it
# are taken out, and a tree is built in their place: the pins are split by place into groups of
# equal count, each group gets a buffer at its median, and so on up to one buffer beside the
# multiplexer. A tree of fanout 8 so needs the fewest levels that its pin count allows, plus the
# buffer at the root.
source flow/reset_trees.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# pin or buffer places, as {x y object}
proc reset_point {object} {
    if {[string match *dbITerm* $object]} {
        set box [[$object getInst] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $object]
}

proc reset_median {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Halves across the longer side, at the widest gap that leaves each half within its share of
# parts, until a part fits one buffer below: no more than limit pins, and no wider than span.
proc reset_split {points parts limit span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts == 1 || ($count <= $limit && max($width, $height) <= $span)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set parts_low [expr {$parts / 2}]
    set parts_high [expr {$parts - $parts_low}]
    set first [expr {max(1, $count - $parts_high * $limit)}]
    set last [expr {min($count - 1, $parts_low * $limit)}]
    set best $first
    set best_gap -1
    for {set index $first} {$index <= $last} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    return [concat [reset_split [lrange $sorted 0 [expr {$best - 1}]] $parts_low $limit $span] \
        [reset_split [lrange $sorted $best end] $parts_high $limit $span]]
}

# levels of fanout 8 that a count needs
proc reset_levels {count} {
    set levels 0
    for {set reach 1} {$reach < $count} {set reach [expr {$reach * 8}]} {
        incr levels
    }
    return $levels
}

# a tree buffer at the given place on its parent's net, and the net that it drives
proc reset_buffer {name parent_net x y levels} {
    global block db reset_tree_cells reset_built reset_nets
    set cell [lindex $reset_tree_cells [expr {min($levels, [llength $reset_tree_cells]) - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm X] connect $net
    lappend reset_nets $net
    incr reset_built
    return $buffer
}

# A buffer joins the fenced group of its loads where they share one, or legalizing would put it
# outside.
proc reset_join_group {buffer loads} {
    set groups [lsort -unique [lmap load $loads {$load getGroup}]]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $buffer
    }
}

# the parts of a group below a buffer of the given level
proc reset_parts {points levels} {
    global reset_tree_spans reset_tree_reach
    set span [lindex $reset_tree_spans [expr {min($levels, [llength $reset_tree_spans]) - 1}]]
    if {[info exists reset_tree_reach]} {
        set span [expr {min($span, $reset_tree_reach / 2)}]
    }
    return [reset_split $points 8 [expr {8 ** ($levels - 1)}] [ord::microns_to_dbu $span]]
}

# A part whose median lies beyond reach of the buffer above gets its buffer at reach, on the way
# from that buffer, so that the wire between is shared between the two nets.
proc reset_toward {x y part_x part_y} {
    global reset_tree_reach
    if {![info exists reset_tree_reach]} {
        return [list $part_x $part_y]
    }
    set reach [ord::microns_to_dbu $reset_tree_reach]
    set distance [expr {abs($part_x - $x) + abs($part_y - $y)}]
    if {$distance <= $reach} {
        return [list $part_x $part_y]
    }
    set share [expr {double($reach) / $distance}]
    return [list [expr {round($x + ($part_x - $x) * $share)}] [expr {round($y + ($part_y - $y) * $share)}]]
}

# One buffer for a group of reset pins, at the given place, and the groups below it within the
# levels left.
proc reset_node {name points parent_net x y levels} {
    set buffer [reset_buffer $name $parent_net $x $y $levels]
    set net [[$buffer findITerm X] getNet]

    set loads {}
    set parts [reset_parts $points $levels]
    if {$levels == 1 || [llength $parts] == 1 && [llength $points] <= 8} {
        foreach point $points {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
            lappend loads [$iterm getInst]
        }
    } else {
        set index 0
        foreach part $parts {
            lassign [reset_toward $x $y {*}[reset_median $part]] part_x part_y
            lappend loads [reset_node ${name}_$index $part $net $part_x $part_y [expr {$levels - 1}]]
            incr index
        }
    }
    reset_join_group $buffer $loads
    return $buffer
}

# half perimeter of the box of places {x y ...}
proc reset_extent {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Under a reach, the root is several buffers side by side on the multiplexer's net, each driving
# the parts that lie together within reach of it, so that no root net runs out to parts on
# opposite sides. The farthest part left starts a buffer, which takes the nearest other parts
# while its net stays within reach.
proc reset_root {name points parent_net x y levels} {
    global reset_tree_reach
    set parts [reset_parts $points $levels]
    if {$levels == 1 || [llength $parts] == 1} {
        return [list [reset_node $name $points $parent_net $x $y $levels]]
    }
    set children {}
    set index 0
    foreach part $parts {
        lassign [reset_toward $x $y {*}[reset_median $part]] part_x part_y
        lappend children [list $part_x $part_y $part ${name}_$index]
        incr index
    }
    set reach [ord::microns_to_dbu $reset_tree_reach]
    set shares {}
    while {[llength $children]} {
        set children [lsort -integer -decreasing -command [list apply {{x y a b} {
            expr {abs([lindex $a 0] - $x) + abs([lindex $a 1] - $y) - abs([lindex $b 0] - $x) - abs([lindex $b 1] - $y)}
        }} $x $y] $children]
        set children [lassign $children seed]
        set share [list $seed]
        set left {}
        foreach child [lsort -integer -command [list apply {{seed a b} {
            expr {abs([lindex $a 0] - [lindex $seed 0]) + abs([lindex $a 1] - [lindex $seed 1])
                - abs([lindex $b 0] - [lindex $seed 0]) - abs([lindex $b 1] - [lindex $seed 1])}
        }} $seed] $children] {
            if {[reset_extent [concat [list [list $x $y]] $share [list $child]]] <= $reach} {
                lappend share $child
            } else {
                lappend left $child
            }
        }
        set children $left
        lappend shares $share
    }
    set roots {}
    foreach share $shares {
        set buffer_name [expr {[llength $roots] ? "${name}_parallel[llength $roots]" : $name}]
        set buffer [reset_buffer $buffer_name $parent_net $x $y $levels]
        set net [[$buffer findITerm X] getNet]
        set loads {}
        foreach child $share {
            lassign $child part_x part_y part child_name
            lappend loads [reset_node $child_name $part $net $part_x $part_y [expr {$levels - 1}]]
        }
        reset_join_group $buffer $loads
        lappend roots $buffer
    }
    return $roots
}

set moved 0
set removed {}
set repeaters [reset_repeaters]
foreach repeater $repeaters {
    lassign $repeater name register bypass
    lassign [reset_tree $bypass] sinks buffers depth
    if {![llength $sinks]} {
        error "reset repeater $name drives no reset pin"
    }
    foreach buffer $buffers {
        lappend removed [$buffer getName]
    }
}

# remove_buffers with no names would strip every buffer, the clock tree too
if {[llength $removed]} {
    remove_buffers {*}$removed
}

set reset_built 0
set reset_nets {}
foreach repeater $repeaters {
    lassign $repeater name register bypass
    lassign [reset_tree $bypass] sinks buffers depth inverted

    # A pin behind an odd number of inverters reads the reset inverted, as logic that takes the
    # reset for data does. It stays behind its inverter, because the tree would drive it true.
    set tree_sinks {}
    foreach iterm $sinks {
        if {$iterm ni $inverted} {
            lappend tree_sinks $iterm
        }
    }
    set sinks $tree_sinks
    if {[llength $inverted]} {
        puts "reset repeater $name: [llength $inverted] inverted pins left behind their inverters"
    }
    set points [lmap iterm $sinks {reset_point $iterm}]

    # middle of the box of the pins, which halves the longest wire
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    foreach inst [list $register $bypass] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    set unit [string map {. _ \\ {} [ {} ] {}} $name]
    set levels [expr {[reset_levels [llength $points]] + 1}]

    # A reach (reset_tree_reach, um) keeps the tree nets short, since the repair's crosstalk
    # estimate rises with each net's wire and named the 1 to 2.8 mm nets of the trees built without.
    if {[info exists reset_tree_reach]} {
        set roots [reset_root reset_tree_$unit $points [[$bypass findITerm X] getNet] $x $y $levels]
    } else {
        set roots [list [reset_node reset_tree_$unit $points [[$bypass findITerm X] getNet] $x $y $levels]]
    }
    set root [lindex $roots 0]
    foreach inst [list $register $bypass] {
        if {[$inst getGroup] eq "NULL" && [$root getGroup] ne "NULL"} {
            [$root getGroup] addInst $inst
        }
    }
    incr moved
    lassign [reset_tree $bypass] sinks buffers depth
    puts [format "reset repeater %-40s %4d pins over (%.0f %.0f) to (%.0f %.0f), moved to (%.1f, %.1f), tree of %3d buffers, depth %d" \
        $name [llength $sinks] [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $ys 0]] \
        [ord::dbu_to_microns [lindex $xs end]] [ord::dbu_to_microns [lindex $ys end]] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $buffers] $depth]
}
puts "reset repeaters: $moved moved, [llength $removed] buffers taken out, $reset_built built in their trees"

# The synchronized reset reaches the repeaters all over the die. Repair buffered its one net along
# the net's tree, and the string of buffers on the way to the farthest repeater toured the die
# (6.8 ns of buffers to a command repeater after the tree, run compact_r18). The net is split at
# its multiplexer into a branch a repeater, each starting with a buffer there, so that repair
# buffers every branch along its own path.
set repeater_registers [lmap repeater $repeaters {lindex $repeater 1}]
set repeater_bypasses [lmap repeater $repeaters {lindex $repeater 2}]
set synchronizers {}
foreach inst [$block getInsts] {
    if {[regexp {^\S*u_\w+_reset\.u_bypass$} [$inst getName]] && [lsearch -exact $repeater_bypasses $inst] < 0} {
        lappend synchronizers $inst
    }
}
foreach inst $synchronizers {
    lassign [reset_tree $inst] sinks buffers
    set feeds_repeaters [llength $sinks]
    foreach iterm $sinks {
        if {[lsearch -exact $repeater_registers [$iterm getInst]] < 0} {
            set feeds_repeaters 0
        }
    }
    if {!$feeds_repeaters} continue
    if {[llength $buffers]} {
        remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
    }
    lassign [reset_point $inst] x y
    set trunk_net [[$inst findITerm X] getNet]
    set master [$db findMaster [lindex $reset_tree_cells 0]]
    set index 0
    foreach iterm $sinks {
        set branch [odb::dbInst_create $block $master reset_trunk_$index]
        $branch setLocation $x $y
        $branch setPlacementStatus PLACED
        set net [odb::dbNet_create $block reset_trunk_${index}_net]
        [$branch findITerm A] connect $trunk_net
        [$branch findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
        incr index
    }
    puts "reset trunk [$inst getName]: [llength $buffers] buffers taken out, $index branches"
}

# The tree's nets are wide and keep their neighbours at a distance, so that switching beside them
# cannot glitch a reset pin.
if {[info exists reset_tree_spacing]} {
    create_ndr -name reset_tree -spacing $reset_tree_spacing -width $reset_tree_width
    foreach net $reset_nets {
        assign_ndr -ndr reset_tree -net [$net getName]
    }
}

# Repair after this point would string slew buffers behind the tree's buffers again, so the
# tree is held as built. Its cells and wire lengths keep slew within the limit by construction.
foreach net $reset_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
