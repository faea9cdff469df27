# A timing view gives the wire between a pin and its first or last cell as one lump of pin
# capacitance, which its early side does not see, so every port's cells stand beside its pin.

# free spans of the rows, less every cell that stands fixed
proc port_spans {} {
    global port_free port_orient
    set block [ord::get_db_block]
    array unset port_free
    array unset port_orient
    array set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set port_orient($y) [$row getOrient]
        set spans [list [list [$box xMin] [$box xMax]]]
        if {[info exists taken($y)]} {
            foreach cell $taken($y) {
                lassign $cell low high
                set spans [concat {*}[lmap span $spans {
                    lassign $span span_low span_high
                    if {$high <= $span_low || $low >= $span_high} {
                        list $span
                    } else {
                        set parts {}
                        if {$low > $span_low} { lappend parts [list $span_low $low] }
                        if {$high < $span_high} { lappend parts [list $high $span_high] }
                        set parts
                    }
                }]]
            }
        }
        lappend port_free($y) {*}$spans
    }
}

# Takes the site nearest a point for a cell of the given width, with a site to spare on its right,
# and returns its left edge and row.
proc port_site {x y width} {
    global port_free
    set site [ord::microns_to_dbu $::site_width]
    set row [ord::microns_to_dbu $::row_height]
    set core_y [[[ord::get_db_block] getCoreArea] yMin]
    set home [expr {$core_y + max(0, ($y - $core_y) / $row) * $row}]
    set need [expr {$width + $site}]
    set best_cost inf
    for {set step 0} {$step * $row < $best_cost && $step <= 200} {incr step} {
        foreach row_y [lsort -unique [list [expr {$home - $step * $row}] [expr {$home + $step * $row}]]] {
            if {![info exists port_free($row_y)]} continue
            set index 0
            foreach span $port_free($row_y) {
                lassign $span low high
                if {$high - $low >= $need} {
                    set at [expr {min(max($x, $low), $high - $need)}]
                    set at [expr {$low + ($at - $low + $site - 1) / $site * $site}]
                    if {$at + $need > $high} {
                        set at [expr {$at - $site}]
                    }
                    set cost [expr {abs($at - $x) + abs($row_y - $y)}]
                    if {$at >= $low && $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row_y $index $at]
                    }
                }
                incr index
            }
        }
    }
    if {$best_cost == inf} {
        error "port cells: no free site of [expr {$width / double($site)}] sites near $x $y"
    }
    lassign $best row_y index at
    lassign [lindex $port_free($row_y) $index] low high
    set parts {}
    if {$at > $low} { lappend parts [list $low $at] }
    if {$at + $need < $high} { lappend parts [list [expr {$at + $need}] $high] }
    set port_free($row_y) [lreplace $port_free($row_y) $index $index {*}$parts]
    return [list $at $row_y]
}

# The point just inside the core nearest a pin, and the pin's centre.
proc port_point {bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}] $x $y
}

# Puts an instance on the site nearest its pin, held FIRM so that placement and legalization keep it.
proc port_put {inst bterm} {
    global port_orient
    lassign [port_point $bterm] x y
    set width [[$inst getMaster] getWidth]
    lassign [port_site [expr {$x - $width / 2}] $y $width] at row_y
    $inst setOrient $port_orient($row_y)
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
}

# Each bit of a named bus has its register beside its pin: the flop whose data input an input bit
# reaches, or whose output drives an output bit, with nothing between them. Where port buffers are
# to come, the sites nearest the pins are left free for them first, so that the bus's buffers line
# the edge and its registers stand one buffer further in. Each flop keeps a site to spare, so that
# repair may size it up in place, and stays free of dont_touch, which would stop the clock tree
# builder.
proc place_port_registers {buses {buffer_cell ""}} {
    set block [ord::get_db_block]
    port_spans
    set ports {}
    foreach entry [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
        lassign $entry port bterm
        if {[regsub {\[\d+\]$} $port {}] ni $buses} continue
        set register {}
        foreach iterm [[$bterm getNet] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$bterm getIoType] eq "INPUT" ? $pin eq "D" : $pin eq "Q"} {
                lappend register [$iterm getInst]
            }
        }
        if {[llength $register] != 1 || [[lindex $register 0] findITerm CLK] eq "NULL"} {
            error "port cells: $port reaches [llength $register] registers straight, not one"
        }
        lappend ports $bterm [lindex $register 0]
    }
    if {[llength $ports] == 0} {
        error "port cells: no port of $buses"
    }

    if {$buffer_cell ne ""} {
        set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
        foreach {bterm register} $ports {
            lassign [port_point $bterm] x y
            port_site [expr {$x - $width / 2}] $y $width
        }
    }
    foreach {bterm register} $ports {
        port_put $register $bterm
    }
    puts "port cells: [expr {[llength $ports] / 2}] registers of $buses placed beside their pins"
}

# A buffer at each data port that is not a clock: an input's buffer takes every load of the port
# net, and an output's buffer alone drives its pin. Buffer and port net are held with dont_touch,
# so that repair keeps both at the pin. A port whose register stands beside it gets one too,
# because hold repair would otherwise put its delay cells on the port net, wherever legalization
# finds room.
proc place_port_buffers {cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    port_spans
    set buffers 0
    foreach entry [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
        lassign $entry port bterm
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT} || $port in $clocks} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set cells [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : $iterm}
        }]
        if {[llength $cells] == 0} continue

        set name [regsub -all {\W+} [string trimright $port \]] _]
        set buffer [odb::dbInst_create $block $master port_buffer_$name]
        set buffered [odb::dbNet_create $block port_buffered_$name]
        # The port net keeps the port's name and the cells move to the new net, since a net inside
        # that carries a port's name reads as the port's own net in SPEF and SDC.
        foreach iterm $cells {
            $iterm disconnect
            $iterm connect $buffered
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered
        } else {
            [$buffer findITerm A] connect $buffered
            [$buffer findITerm X] connect $net
        }
        port_put $buffer $bterm
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        incr buffers
    }
    puts "port cells: $buffers $cell port buffers"
}

# The cells that a clock port drives, the tree's root and lead buffers, are held beside the pin
# like the port buffers, since the crowd of port buffers round the pins can otherwise push them
# out of reach when they are legalized.
proc place_clock_roots {} {
    set block [ord::get_db_block]
    port_spans
    set moved 0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[$inst isFixed]} continue
                port_put $inst $bterm
                $inst setDoNotTouch 1
                incr moved
            }
        }
    }
    puts "port cells: $moved clock root cells placed beside their pins"
}
