set previous_stage floorplan
source flow/open.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# memories by master, in order of hierarchical name
proc memories {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Positions snap up to the site and row grid of the core, so halos end on whole rows.
proc put {inst x y orient} {
    global core_lx core_ly site_width row_height
    set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
    set y [expr {$core_ly + ceil(($y - $core_ly) / $row_height - 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "macro %-50s %-4s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# pulse list: upright facing pairs side by side from the west edge, pins towards a vertical
# channel. Horizontal wires cross the memories on Metal5, vertical wires take the channels and the
# gaps between pairs, and the channel mouths open north into the front end's logic.
set pulse_list [memories RM_IHPSG13_1P_256x64_c2_bm_bist]
set x $core_lx
foreach {west east} $pulse_list {
    put $west $x $core_ly R90
    put $east [expr {[ord::dbu_to_microns [[$west getBBox] xMax]] + $pair_channel}] $core_ly R270
    set x [expr {[ord::dbu_to_microns [[$east getBBox] xMax]] + 2 * $macro_halo}]
}

# The channels between facing memories hold only the cells wired straight to the memories' pins,
# the read registers and the last gates before the inputs; clock, reset and tie nets are left out.
# Other logic placed there would need horizontal wires, which the memories block on Metal1 to
# Metal4, and the detours round a pair cost far more than the placer's wire model shows.
set count 0
set pair 0
foreach {west east} $pulse_list {
    set channel [odb::dbRegion_create $block channel_$pair]
    $channel setRegionType EXCLUSIVE
    set low [$west getBBox]
    set high [$east getBBox]
    odb::dbBox_create $channel [$low xMax] [$low yMin] [$high xMin] [$low yMax]
    set members [odb::dbGroup_create $channel channel_$pair]
    foreach memory [list $west $east] {
        foreach iterm [$memory getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
                $members addInst $inst
                incr count
            }
        }
    }
    incr pair
}
puts "channels: $count cells at the pulse list pins"

# back end: attributes on the east edge, turned so that the pins face west
foreach inst [memories RM_IHPSG13_1P_256x48_c2_bm_bist] {
    set width [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {$core_lx + floor(($core_width - $width) / $site_width) * $site_width}]
    put $inst $x $core_ly R270
}

# lanes: the lane memories lie flat in a row along the north edge, pins south into the lanes,
# with gaps for the north pins between them and the APB pins east of the row
set lane_memories [memories RM_IHPSG13_1P_64x64_c2_bm_bist]
set x $core_lx
foreach inst $lane_memories {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {$core_ly + floor(($core_height - $height) / $row_height) * $row_height}]
    put $inst $x $y R0
    set x [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $lane_memory_gap}]
}

# halos
# The memories have a wide Metal1 rail along the pin edge, which their LEF hides in one Metal1
# obstruction over the whole macro. The router keeps only the minimum spacing from an obstruction,
# 0.18 um, where the rail needs 0.22 over a parallel run of 1 um, so a Metal1 blockage 0.04 um wide
# lines the pin edge. It leaves a gap at each pin, shorter than that run, for the pin's access.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set rail_margin [ord::microns_to_dbu 0.04]
set access_margin [ord::microns_to_dbu 0.1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM

    # pin edge and the pins along it
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lappend pins [$iterm getBBox]
    }
    set pin [lindex $pins 0]
    set edge [lindex [lsort -integer -index 0 [list \
        [list [expr {[$pin xMin] - [$box xMin]}] west] [list [expr {[$box xMax] - [$pin xMax]}] east] \
        [list [expr {[$pin yMin] - [$box yMin]}] south] [list [expr {[$box yMax] - [$pin yMax]}] north]]] 0 1]
    set vertical [expr {$edge in {west east}}]
    set spans {}
    foreach pin $pins {
        if {$vertical} {
            lappend spans [list [expr {[$pin yMin] - $access_margin}] [expr {[$pin yMax] + $access_margin}]]
        } else {
            lappend spans [list [expr {[$pin xMin] - $access_margin}] [expr {[$pin xMax] + $access_margin}]]
        }
    }

    # blockage pieces between the pin gaps
    set low [expr {$vertical ? [$box yMin] : [$box xMin]}]
    set end [expr {$vertical ? [$box yMax] : [$box xMax]}]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $end $end]]] {
        lassign $span gap_low gap_high
        if {$gap_low > $low} {
            switch $edge {
                west { odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $rail_margin}] $low [$box xMin] $gap_low }
                east { odb::dbObstruction_create $block $metal1 [$box xMax] $low [expr {[$box xMax] + $rail_margin}] $gap_low }
                south { odb::dbObstruction_create $block $metal1 $low [expr {[$box yMin] - $rail_margin}] $gap_low [$box yMin] }
                north { odb::dbObstruction_create $block $metal1 $low [$box yMax] $gap_low [expr {[$box yMax] + $rail_margin}] }
            }
        }
        set low [expr {max($low, $gap_high)}]
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/macros.odb
