set block [ord::get_db_block]

# units
# Registers keep their unit in their names while synthesis numbers the logic between them. An
# unnamed cell first takes the unit of the nearest named cell that it feeds, and a cell that feeds
# none, the unit of the nearest labelled cell through any pin. Memories and nets of more than 64
# pins (clock, resets and scan enable ahead of their trees) are not followed.
array unset unit_of
set seeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^u_(\w+)(?:\.g_lane\\?\[(\d+)\\?\])?\.} [$inst getName] -> module lane]} {
        set unit_of($inst) [expr {$lane eq "" ? $module : "${module}_lane$lane"}]
        lappend seeds $inst
    }
}
foreach direction {drivers any} {
    array unset followed
    set queue [expr {$direction eq "drivers" ? $seeds : [array names unit_of]}]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        foreach iterm [$inst getITerms] {
            if {$direction eq "drivers" && ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists followed($net)]} continue
            set followed($net) 1
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
            foreach other [$net getITerms] {
                if {$direction eq "drivers" && ![$other isOutputSignal]} continue
                set cell [$other getInst]
                if {![info exists unit_of($cell)] && ![[$cell getMaster] isBlock]} {
                    set unit_of($cell) $unit_of($inst)
                    lappend queue $cell
                }
            }
        }
    }
}

# The pulse list channels are units of their own, since only their group's cells may stand in them.
set members {}
set without_unit 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        dict lappend members [$group getName] $inst
    } elseif {[info exists unit_of($inst)]} {
        dict lappend members $unit_of($inst) $inst
    } else {
        incr without_unit
    }
}
array unset unit_of
array unset followed

# free sites
# Rows are cut where they cross a channel, so that every free span lies in one zone, a channel or
# the rest of the core. A row that the channel's box crosses only in part belongs to neither there.
# The cells stand where global placement left them, each counted in the row of its centre, so the
# spans are those that legalization will roughly leave.
set site [ord::microns_to_dbu $site_width]
set row [ord::microns_to_dbu $row_height]
set core_y [[$block getCoreArea] yMin]
set channels {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend channels [list [[lindex [$region getGroups] 0] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels [lsort -integer -index 1 $channels]
array unset taken
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [expr {$core_y + (([$box yMin] + [$box yMax]) / 2 - $core_y) / $row * $row}]
    lappend taken($y) [list [$box xMin] [$box xMax]]
}
array unset free
array unset orient_of
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set end [$box xMax]
    set orient_of($y) [$row_object getOrient]
    set pieces {}
    set cursor $start
    foreach channel $channels {
        lassign $channel zone low_x low_y high_x high_y
        if {$y + $row <= $low_y || $y >= $high_y} continue
        set outer_low [expr {$start + ($low_x - $start) / $site * $site}]
        set outer_high [expr {$start + ($high_x - $start + $site - 1) / $site * $site}]
        if {$outer_high <= $start || $outer_low >= $end} continue
        if {$outer_low > $cursor} {
            lappend pieces [list core $cursor [expr {min($outer_low, $end)}]]
        }
        set inner_low [expr {max($start, $start + ($low_x - $start + $site - 1) / $site * $site)}]
        set inner_high [expr {min($end, $start + ($high_x - $start) / $site * $site)}]
        if {$y >= $low_y && $y + $row <= $high_y && $inner_low < $inner_high} {
            lappend pieces [list $zone $inner_low $inner_high]
        }
        set cursor [expr {max($cursor, $outer_high)}]
    }
    if {$cursor < $end} {
        lappend pieces [list core $cursor $end]
    }
    set cells [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
    foreach piece $pieces {
        lassign $piece zone low high
        set at $low
        foreach cell $cells {
            lassign $cell cell_low cell_high
            if {$cell_high <= $low} continue
            if {$cell_low >= $high} break
            set edge [expr {$start + ($cell_low - $start) / $site * $site}]
            if {$edge > $at} {
                lappend free($zone,$y) [list $at $edge]
            }
            set at [expr {max($at, $start + ($cell_high - $start + $site - 1) / $site * $site)}]
        }
        if {$at < $high} {
            lappend free($zone,$y) [list $at $high]
        }
    }
}
foreach key [array names free] {
    set free($key) [lsort -integer -index 0 $free($key)]
}
array unset taken

# Takes the free span of the width nearest to a point of the zone out of the free spans, and
# returns its left edge and row.
proc take_site {zone x y width} {
    global free row site
    set best_cost inf
    for {set step 0} {$step * $row < $best_cost} {incr step} {
        if {$step > 200} {
            error "spare cells: no free span of $width in $zone within 200 rows of $x $y"
        }
        foreach row_y [lsort -unique [list [expr {$y - $step * $row}] [expr {$y + $step * $row}]]] {
            if {![info exists free($zone,$row_y)]} continue
            set spans $free($zone,$row_y)
            set first [lsearch -sorted -integer -index 0 -bisect $spans $x]
            foreach direction {-1 1} from [list $first [expr {$first + 1}]] {
                for {set index $from} {$index >= 0 && $index < [llength $spans]} {incr index $direction} {
                    lassign [lindex $spans $index] low high
                    set gap [expr {$direction < 0 ? $x - $high : $low - $x}]
                    if {$gap + $step * $row >= $best_cost} break
                    if {$high - $low < $width} continue
                    set at [expr {min(max($x, $low), $high - $width)}]
                    set at [expr {$low + ($at - $low) / $site * $site}]
                    set cost [expr {abs($at - $x) + $step * $row}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row_y $index $at]
                    }
                }
            }
        }
    }
    lassign $best row_y index at
    lassign [lindex $free($zone,$row_y) $index] low high
    set parts {}
    if {$at > $low} {
        lappend parts [list $low $at]
    }
    if {$at + $width < $high} {
        lappend parts [list [expr {$at + $width}] $high]
    }
    set free($zone,$row_y) [lreplace $free($zone,$row_y) $index $index {*}$parts]
    return [list $at $row_y]
}

# Puts a row of cells on the free span nearest a point, each with a site of padding on either side.
# They are held FIRM, so that legalization places the other cells round them and no later stage
# moves a tie away from its input.
proc put_spares {insts zone x y} {
    global site orient_of
    set width 0
    foreach inst $insts {
        incr width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
    }
    lassign [take_site $zone [expr {$x - $width / 2}] $y $width] at row_y
    foreach inst $insts {
        $inst setOrient $orient_of($row_y)
        $inst setLocation [expr {$at + $site}] $row_y
        $inst setPlacementStatus FIRM
        incr at [expr {[[$inst getMaster] getWidth] + 2 * $site}]
    }
}

# groups
set tie_master [[ord::get_db] findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
    }
}
set gates_per_group [expr {[llength $spare_group] / 2}]

set spare_names {}
set held_names {}
set tie_nets {}
set total_cells 0
set total_groups 0
set total_ties 0
puts [format "%-18s %7s %7s %7s %7s %7s" unit cells groups spares ties share]
foreach unit [lsort [dict keys $members]] {
    set cells [dict get $members $unit]
    # reset synchronizers and repeaters are units of a few cells and get no group
    if {[llength $cells] < $spare_unit_least} continue
    set group [$block findGroup $unit]
    set zone [expr {$group ne "NULL" ? $unit : "core"}]
    set count [expr {max($spare_groups_least, round($spare_share * [llength $cells] / $gates_per_group))}]

    # Members run in a serpentine over bands about as high as a group's share of the unit is wide,
    # and every group starts at the middle member of its share of that order.
    set points {}
    foreach inst $cells {
        lappend points [$inst getLocation]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set x_low [lindex $xs 0]
    set x_high [lindex $xs end]
    set y_low [lindex $ys 0]
    set width [expr {max($x_high - $x_low, $site)}]
    set height [expr {max([lindex $ys end] - $y_low, $row)}]
    set bands [expr {max(1, round(sqrt($count * $height / double($width))))}]
    set order {}
    foreach point $points {
        lassign $point x y
        set band [expr {min($bands - 1, ($y - $y_low) * $bands / $height)}]
        set along [expr {$band % 2 ? $x_high - $x : $x - $x_low}]
        lappend order [list [expr {$band * 2 ** 32 + $along}] $x $y]
    }
    set order [lsort -integer -index 0 $order]

    set ties 0
    set made {}
    for {set number 0} {$number < $count} {incr number} {
        lassign [lindex $order [expr {(2 * $number + 1) * [llength $order] / (2 * $count)}]] -> anchor_x anchor_y
        set anchor_y [expr {$core_y + ($anchor_y + $row / 2 - $core_y) / $row * $row}]

        # Each gate and the ties of its inputs, half on either side, take the free span nearest
        # the group's member.
        set position 0
        foreach {kind master_name} $spare_group {
            set name spare_${unit}_${number}_${kind}_$position
            set master [[ord::get_db] findMaster $master_name]
            set gate [odb::dbInst_create $block $master $name]
            set inputs {}
            set clocked 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "CLOCK"} {
                    set clocked 1
                }
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$mterm getName]
                }
            }
            set run [list $gate]
            foreach pin [lsort $inputs] {
                set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
                set net [odb::dbNet_create $block ${name}_tie_${pin}_net]
                [$tie findITerm $tie_output] connect $net
                [$gate findITerm $pin] connect $net
                if {[llength $run] <= [llength $inputs] / 2} {
                    set run [linsert $run 0 $tie]
                } else {
                    lappend run $tie
                }
                lappend tie_nets [$net getName]
                lappend held_names [$tie getName]
                incr ties
            }
            put_spares $run $zone $anchor_x $anchor_y
            lappend made {*}$run
            # A flop held by dont_touch stops the clock tree builder, so it stays free.
            if {!$clocked} {
                lappend held_names $name
            }
            incr position
        }
    }
    foreach inst $made {
        lappend spare_names [$inst getName]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
    }
    set spares [expr {$count * $gates_per_group}]
    puts [format "%-18s %7d %7d %7d %7d %6.2f%%" $unit [llength $cells] $count $spares $ties \
        [expr {100.0 * $spares / [llength $cells]}]]
    incr total_cells [llength $cells]
    incr total_groups $count
    incr total_ties $ties
}
global_connect
array unset free

set total_spares [expr {$total_groups * $gates_per_group}]
puts [format "spare cells: %d in %d groups over %d units (%.2f%% of %d cells), %d tie cells; %d cells of no unit" \
    $total_spares $total_groups [dict size $members] [expr {100.0 * $total_spares / $total_cells}] $total_cells \
    $total_ties $without_unit]

# The padding keeps the cells that legalization and repair place a site away from every spare pin,
# so that the router reaches each pin and no tie output abuts another pin.
set_placement_padding -instances [get_cells $spare_names] -left 1 -right 1
set_dont_touch [get_cells $held_names]
set_dont_touch [get_nets $tie_nets]
