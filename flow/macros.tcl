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

set front_end_width [expr {[lindex $region_shares 0] * $core_width}]
set lanes_x [expr {$core_lx + $front_end_width}]
set back_end_x [expr {$lanes_x + [lindex $region_shares 1] * $core_width}]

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

# The power grid shifts its TopMetal1 pattern to put a VDD strap over the attribute memory's VDD!
# bars, so VDD straps lie at this phase on the pitch.
set attribute [lindex [memories RM_IHPSG13_1P_256x48_c2_bm_bist] 0]
set bars [[$attribute findITerm VDD!] getBBox]
set vdd_phase [expr {([ord::dbu_to_microns [$bars xMin]] + [ord::dbu_to_microns [$bars xMax]]) / 2}]

# lanes: one column a lane, west to east, with the lane's memory upright on the column's west edge
# and its pins east into the lane logic. The memories stand at the south, the north and the middle
# in turn, below the event band, so that no two block the same rows on Metal1 to Metal4.
set lane_memories [memories RM_IHPSG13_1P_64x64_c2_bm_bist]
set column_width [expr {[lindex $region_shares 1] * $core_width / [llength $lane_memories]}]
set event_floor [expr {$core_uy - $event_band}]
set column 0
foreach inst $lane_memories {
    set height [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set north [expr {$event_floor - $macro_halo - $height - $row_height}]
    set y [lindex [list $core_ly $north [expr {($core_ly + $north) / 2}]] [expr {$column % 3}]]
    # The VDDARRAY! bars of a turned lane memory cover only the 19 um at its back, away from the
    # pins, so the memory steps east until a VDD strap runs over their middle.
    set x [expr {$lanes_x + $column * $column_width + $macro_halo}]
    set array_bars [[[$inst getMaster] findMTerm VDDARRAY!] getBBox]
    set array_middle [expr {[ord::dbu_to_microns [[$inst getMaster] getHeight]]
        - ([ord::dbu_to_microns [$array_bars yMin]] + [ord::dbu_to_microns [$array_bars yMax]]) / 2}]
    set x [expr {$x + fmod($vdd_phase - $x - $array_middle + 100 * $strap_pitch_top, $strap_pitch_top)}]
    put $inst $x $y R90
    incr column
}

# halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [ord::microns_to_dbu $macro_halo]
        odb::dbBox_create $inst $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/macros.odb
