set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# clock root of a flop: the port reached back through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# A flop that samples another clock's flop or a constant is a synchronizer's first stage and
# must not end a chain, since scan_out would then show a metastable value.
proc receives_crossing {inst root} {
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $nets] && [llength $seen] < 200} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_tie* $master]} { return 1 }
            if {[$driver findITerm SCE] ne "NULL"} {
                if {[clock_root $driver] ne $root} { return 1 }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    switch [clock_root $inst] {
        clk { lappend core_flops $inst }
        pclk { lappend apb_flops $inst }
        default { error "scan: [$inst getName] has no clock port behind it" }
    }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set length [expr {int(ceil(double($total) / $chains))}]
puts "scan: [llength $core_flops] clk flops, [llength $apb_flops] pclk flops, chains of up to $length"

# Chains are stripes of the core flops along the stripe axis, each cut into bands read as a
# serpentine along the band axis. The pclk flops close the last chain, which is shortened to match.
# The three-lane block's frozen layout orders both by x, so that its stripes run north to south
# and each band is read west to east at random heights, which leaves most scan links running
# the height of the core on the vertical layers. A block's settings can give y and x instead:
# horizontal stripes, south to north, each a serpentine of row bands.
set axis_index {x 1 y 2}
set stripe_index [dict get $axis_index [expr {[info exists scan_stripe_axis] ? $scan_stripe_axis : "x"}]]
set band_index [dict get $axis_index [expr {[info exists scan_band_axis] ? $scan_band_axis : "x"}]]
set ordered [lsort -integer -index $stripe_index [lmap inst $core_flops { list $inst {*}[centre $inst] }]]
set members {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$chain < $chains - 1 ? $length : [llength $ordered] - $start}]
    set stripe [lrange $ordered $start [expr {$start + $count - 1}]]
    set start [expr {$start + $count}]
    set bands [expr {max(1, int(round(sqrt($count / 40.0))))}]
    set per_band [expr {int(ceil(double($count) / $bands))}]
    set path {}
    for {set band 0} {$band < $bands} {incr band} {
        set part [lrange $stripe [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
        set part [lsort -integer -index $band_index $part]
        if {$band % 2} { set part [lreverse $part] }
        lappend path {*}[lmap entry $part { lindex $entry 0 }]
    }
    lappend members $path
}

# keep crossing receivers away from the clk end of every chain
for {set chain 0} {$chain < $chains} {incr chain} {
    set path [lindex $members $chain]
    set last [expr {[llength $path] - 1}]
    set swap $last
    while {$swap > 0 && [receives_crossing [lindex $path $swap] clk]} { incr swap -1 }
    if {$swap != $last} {
        set path [lreplace $path $swap $swap [lindex $path $last]]
        set path [lreplace $path $last $last [lindex [lindex $members $chain] $swap]]
        lset members $chain $path
    }
}
set apb_path [lsort -integer -index 1 [lmap inst $apb_flops { list $inst {*}[centre $inst] }]]
set apb_path [lmap entry $apb_path { lindex $entry 0 }]
set last [expr {[llength $apb_path] - 1}]
set swap $last
while {$swap > 0 && [receives_crossing [lindex $apb_path $swap] pclk]} { incr swap -1 }
if {$swap != $last} {
    set moved [lindex $apb_path $swap]
    set apb_path [lreplace $apb_path $swap $swap [lindex $apb_path $last]]
    set apb_path [lreplace $apb_path $last $last $moved]
}

# stitch
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
for {set chain 0} {$chain < $chains} {incr chain} {
    set path [lindex $members $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    if {$chain == $chains - 1 && [llength $apb_path]} {
        set last_core [lindex $path end]
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
        lassign [centre [lindex $apb_path 0]] x y
        foreach cell [list $lockup $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        [$lockup findITerm GATE_N] connect [[$last_core findITerm CLK] getNet]
        set high [odb::dbNet_create $block scan_lockup_high]
        [$tie findITerm L_HI] connect $high
        [$lockup findITerm RESET_B] connect $high
        [$lockup findITerm D] connect [net_of [$last_core findITerm Q] "scan_chain${chain}_core_end"]
        set lockup_out [odb::dbNet_create $block scan_lockup_q]
        [$lockup findITerm Q] connect $lockup_out
        foreach flop $path {
            [$flop findITerm SCD] connect $previous
            set previous [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
        }
        set previous $lockup_out
        set path $apb_path
    }
    foreach flop $path {
        [$flop findITerm SCD] connect $previous
        set previous [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    }

    # The RTL ties scan_out low through an output buffer. An AND gate with scan_en takes its place,
    # so that scan_out stays 0 in functional operation, as in the RTL, and the chain's last flop
    # drives no port outside shift.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set place [list [$box xMin] [$box yMin]]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set place [centre [$iterm getInst]]
        odb::dbInst_destroy [$iterm getInst]
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    lassign $place x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm X] connect $port_net
    puts "scan: chain $chain holds [llength [lindex $members $chain]] clk flops[expr {$chain == $chains - 1 ? " and [llength $apb_path] pclk flops behind the lockup latch" : ""}]"
}

# ties left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tielo [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
