# The memories' held inputs (write masks, delay select, test port controls) share tie nets after
# synthesis, which timing-driven placement buffers and which then run along a whole pin edge. Each
# group of adjacent held pins gets a tie cell of its own instead, placed beside the group and kept
# in the group's channel.

# tie cell behind a string of buffers and inverters, with the level that reaches the end
proc held_level {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set drivers [drivers_of $net]
        if {[llength $drivers] != 1} { return "" }
        set cell [lindex $drivers 0]
        set master [[$cell getMaster] getName]
        if {$master eq "sg13g2_tiehi"} { return [expr {1 - $inverted}] }
        if {$master eq "sg13g2_tielo"} { return $inverted }
        if {[regexp {^sg13g2_buf_} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [[$cell findITerm A] getNet]
            set inverted [expr {1 - $inverted}]
        } else {
            return ""
        }
    }
    return ""
}

proc tie_memory_pins {group_size} {
    set block [ord::get_db_block]
    set channels [channel_memories]
    set created 0
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} continue
        set channel ""
        dict for {group members} $channels {
            if {$memory in $members} { set channel $group }
        }

        # held pins of this memory by level, in order along the pin edge
        set held {0 {} 1 {}}
        foreach iterm [$memory getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            set level [held_level $net]
            if {$level eq ""} continue
            set box [$iterm getBBox]
            dict lappend held $level [list [expr {[$box xMin] + [$box yMin]}] $iterm]
        }

        foreach level {0 1} tie_master {sg13g2_tielo sg13g2_tiehi} output {L_LO L_HI} {
            set pins [lmap pair [lsort -integer -index 0 [dict get $held $level]] { lindex $pair 1 }]

            # Pins that the settings pair share one tie, held so that repair does not split it.
            set groups {}
            set paired {}
            if {[info exists ::memory_tie_pairs]} {
                foreach pair $::memory_tie_pairs {
                    set members [lmap iterm $pins {
                        if {[[$iterm getMTerm] getName] ni $pair} continue
                        set iterm
                    }]
                    if {[llength $members] != [llength $pair]} continue
                    lappend groups [list "pair[llength $groups]" $members 1]
                    lappend paired {*}$members
                }
            }
            set pins [lmap iterm $pins {
                if {$iterm in $paired} continue
                set iterm
            }]
            for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
                lappend groups [list $first [lrange $pins $first [expr {$first + $group_size - 1}]] 0]
            }

            foreach group $groups {
                lassign $group index members held_together
                set name "[$memory getName]_tie_${level}_$index"
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$tie findITerm $output] connect $net
                set x 0
                set y 0
                foreach iterm $members {
                    $iterm disconnect
                    $iterm connect $net
                    set box [$iterm getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                $tie setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
                $tie setPlacementStatus PLACED
                if {$held_together} {
                    $tie setDoNotTouch 1
                    $net setDoNotTouch 1
                }
                if {$channel ne ""} {
                    $channel addInst $tie
                }
                incr created
            }
        }
    }

    # buffers, inverters and ties left without a load
    set removed 0
    set pass 1
    while {$pass} {
        set pass 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf_|inv_|tiehi|tielo)} [[$inst getMaster] getName]]} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
            }
            if {$loaded} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set pass 1
        }
    }
    global_connect
    puts "memory ties: $created tie cells at the memories' held pins, $removed cells without a load removed"
}
