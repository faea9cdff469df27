# Strings of buffers that the placement's repairs laid round a memory, between two points of one
# channel, are taken out: moved into the channel they would keep the detour's delay. Buffers held
# with dont_touch, such as the reset trees', stay.
proc remove_channel_detours {} {
    set block [ord::get_db_block]
    set channels [channel_memories]
    set removed {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $removed $inst] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]]} continue
        set start [common_channel [drivers_of $input] $channels]
        if {$start eq ""} continue

        # follow the string from its first buffer
        set string [list $inst]
        set cell $inst
        while {[llength $string] <= 64} {
            set net [[$cell findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} { set loads {}; break }
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
            set next [lindex $loads 0]
            if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$next getMaster] getName]] || [$next getGroup] ne "NULL"
                || [$next isDoNotTouch]} break
            lappend string $next
            set cell $next
        }
        if {[llength $loads] == 0 || [common_channel $loads $channels] ne $start} continue
        foreach cell $string {
            dict set removed $cell [$cell getName]
        }
    }
    if {[dict size $removed]} {
        remove_buffers {*}[dict values $removed]
    }
    puts "channels: [dict size $removed] buffers of detours taken out"
}

# A memory's read register goes next to its data pin, with any repeaters left between them: the
# clock to data time leaves the read path too little for a wire along the channel, and a memory's
# data outputs may drive only 64 fF. In a channel the cells stay inside its box; beside any other
# memory they stand just past the halo, out from the pin edge.
proc place_read_registers {} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu $macro_halo]
    set channels [channel_memories]
    set moved 0
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} continue
        set box ""
        dict for {group members} $channels {
            if {$memory in $members} {
                set box [lindex [[$group getRegion] getBoundaries] 0]
                set box [list [expr {[$box xMin] + $halo}] [expr {[$box yMin] + $halo}] \
                    [expr {[$box xMax] - $halo}] [expr {[$box yMax] - $halo}]]
            }
        }
        if {$box eq ""} {
            set edge [$memory getBBox]
            set core [$block getCoreArea]
            set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
            set outside [list [expr {[$edge xMin] - $halo}] [expr {[$edge yMin] - $halo}] \
                [expr {[$edge xMax] + $halo}] [expr {[$edge yMax] + $halo}]]
        } else {
            set outside ""
        }
        foreach iterm [$memory getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set cells {}
            set net [$iterm getNet]
            while {[llength $cells] < 16} {
                set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
                if {[llength $loads] != 1} { set cells {}; break }
                set cell [[lindex $loads 0] getInst]
                lappend cells $cell
                if {[[[lindex $loads 0] getMTerm] getName] eq "D"} break
                if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} { set cells {}; break }
                set output [$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]]
                set net [$output getNet]
            }
            if {[llength $cells] == 0 || [[[lindex $cells end] getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} continue
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$outside ne ""} {
                # out from the pin edge to the halo's boundary
                lassign $outside low_x low_y high_x high_y
                set edge [$memory getBBox]
                set side [lindex [lsort -integer -index 0 [list \
                    [list [expr {$pin_x - [$edge xMin]}] west] [list [expr {[$edge xMax] - $pin_x}] east] \
                    [list [expr {$pin_y - [$edge yMin]}] south] [list [expr {[$edge yMax] - $pin_y}] north]]] 0 1]
                switch $side {
                    west { set pin_x $low_x }
                    east { set pin_x $high_x }
                    south { set pin_y $low_y }
                    north { set pin_y $high_y }
                }
            }
            lassign $box box_lx box_ly box_ux box_uy
            foreach cell $cells {
                set width [[$cell getMaster] getWidth]
                set height [[$cell getMaster] getHeight]
                set x [expr {min(max($pin_x - $width / 2, $box_lx), $box_ux - $width)}]
                set y [expr {min(max($pin_y - $height / 2, $box_ly), $box_uy - $height)}]
                if {$outside ne ""} {
                    # a cell whose centre would fall in the halo goes past it
                    if {$side eq "south"} { set y [expr {min($y, [lindex $outside 1] - $height)}] }
                    if {$side eq "north"} { set y [expr {max($y, [lindex $outside 3])}] }
                    if {$side eq "west"} { set x [expr {min($x, [lindex $outside 0] - $width)}] }
                    if {$side eq "east"} { set x [expr {max($x, [lindex $outside 2])}] }
                }
                $cell setLocation $x $y
            }
            incr moved
        }
    }
    puts "read registers: $moved moved to their memories' data pins"
}

# channel groups and the two memories that face each
proc channel_memories {} {
    set block [ord::get_db_block]
    set channels {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set memories {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set edge [$inst getBBox]
            set beside [expr {[$edge yMin] == [$box yMin] && ([$edge xMax] == [$box xMin] || [$edge xMin] == [$box xMax])}]
            set above [expr {[$edge xMin] == [$box xMin] && ([$edge yMax] == [$box yMin] || [$edge yMin] == [$box yMax])}]
            if {$beside || $above} {
                lappend memories $inst
            }
        }
        dict set channels [lindex [$region getGroups] 0] $memories
    }
    return $channels
}

proc drivers_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }
}

# channel that every given cell lies in or faces, or none
proc common_channel {cells channels} {
    set owner ""
    foreach cell $cells {
        set channel ""
        set group [$cell getGroup]
        if {$group ne "NULL" && [dict exists $channels $group]} {
            set channel $group
        } elseif {[[$cell getMaster] isBlock]} {
            dict for {candidate memories} $channels {
                if {$cell in $memories} { set channel $candidate }
            }
        }
        if {$channel eq "" || ($owner ne "" && $channel ne $owner)} { return "" }
        set owner $channel
    }
    return $owner
}

# The tree builder legalizes its buffers outside the channels, so a leaf buffer of channel
# registers can stand across a memory from them, or at the channel's mouth far from registers deep
# inside it. Each leaf whose registers all lie in one channel joins that channel's group and moves
# to the middle of its registers, where it is legalized.
proc join_channel_leaves {} {
    set block [ord::get_db_block]
    set joined 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set owner ""
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $cell
                continue
            }
            set group [$cell getGroup]
            if {$group eq "NULL" || ($owner ne "" && $group ne $owner)} { set owner ""; break }
            set owner $group
        }
        if {$owner eq "" || $driver eq "" || [[$driver getMaster] isBlock]} continue
        if {[$driver getGroup] eq "NULL"} {
            $owner addInst $driver
        }
        set x 0
        set y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
        $driver setLocation [expr {$x / $loads - [[$driver getMaster] getWidth] / 2}] \
            [expr {$y / $loads - [[$driver getMaster] getHeight] / 2}]
        incr joined
    }
    puts "channels: $joined leaf buffers joined their channel"
}
