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

# pulse list: facing pairs from the south edge, pins towards a shared channel
set pulse_list [memories RM_IHPSG13_1P_256x64_c2_bm_bist]
set y $core_ly
foreach {lower upper} $pulse_list {
    set height [ord::dbu_to_microns [[$lower getMaster] getHeight]]
    put $lower $core_lx $y MX
    put $upper $core_lx [expr {$y + $height + $pair_channel}] R0
    set y [expr {$y + 2 * $height + $pair_channel + 2 * $macro_halo}]
}

# The channels between facing memories hold only the cells wired straight to the memories' pins,
# the read registers and the last gates before the inputs; clock, reset and tie nets are left out. Other logic placed there would need
# vertical wires, which the memories block on Metal1 to Metal4, and the detours round the stack
# cost far more than the placer's wire model shows.
set count 0
set pair 0
foreach {lower upper} $pulse_list {
    set channel [odb::dbRegion_create $block channel_$pair]
    $channel setRegionType EXCLUSIVE
    set low [$lower getBBox]
    set high [$upper getBBox]
    odb::dbBox_create $channel [$low xMin] [$low yMax] [$low xMax] [$high yMin]
    set members [odb::dbGroup_create $channel channel_$pair]
    foreach memory [list $lower $upper] {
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

# lanes: one memory on the south edge of each band, pins north into the lane
set lane_memories [memories RM_IHPSG13_1P_64x64_c2_bm_bist]
set band_height [expr {$core_height / [llength $lane_memories]}]
set band 0
foreach inst $lane_memories {
    set y [expr {$core_ly + $band * $band_height}]
    if {$band > 0} { set y [expr {$y + $macro_halo}] }
    put $inst [expr {$lanes_x + $macro_halo}] $y MX
    incr band
}

# back end: attributes on the east edge, turned so that the pins face west
foreach inst [memories RM_IHPSG13_1P_256x48_c2_bm_bist] {
    set width [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {$core_lx + floor(($core_width - $width) / $site_width) * $site_width}]
    put $inst $x $core_ly R270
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
