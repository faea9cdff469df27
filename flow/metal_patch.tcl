set previous_stage start
source flow/open.tcl
source flow/eco_patch.tcl

set block [ord::get_db_block]

# The spare cells and their tie nets are held by dont_touch, which the cells and nets of the
# patch give up.
set stream [open $::env(METAL_PATCH)]
set lost {}
set gained {}
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "disconnect"} {
        lappend lost [lindex $line 3]
    }
    if {[lindex $line 0] eq "connect"} {
        lappend gained [lindex $line 3]
    }
    if {[lindex $line 0] in {connect disconnect}} {
        [$block findInst [lindex $line 1]] setDoNotTouch 0
        set net [$block findNet [lindex $line 3]]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}
close $stream
set lost [lsort -unique $lost]

# Pins that the patch takes off a net, and those that such a net keeps, so that its wires can be
# cut back from the pins it lost.
set pins [open $build_dir/metal_pins.txt w]
foreach name $lost {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set state kept
        set stream [open $::env(METAL_PATCH)]
        while {[gets $stream line] >= 0} {
            if {[lindex $line 0] eq "disconnect" && [lindex $line 3] eq $name && [lindex $line 2] eq $pin
                && [$block findInst [lindex $line 1]] eq $inst} {
                set state removed
            }
        }
        close $stream
        puts $pins "$state $name [$inst getName] $pin"
    }
    foreach bterm [[$block findNet $name] getBTerms] {
        set box [$bterm getBBox]
        puts $pins "port $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $pins

# connections of the spare cells, the changed registers and the moved clock sinks
set touched [apply_patch $::env(METAL_PATCH)]
foreach net [$block getNets] {
    if {[string match metal_* [$net getName]]} {
        lappend touched [$net getName]
    }
}
set touched [lsort -unique $touched]

# Every changed net keeps its wires here; those that lost a pin are cut back in the DEF, and
# those that gained one are routed.
set stream [open $build_dir/metal_nets.txt w]
foreach name $touched {
    puts $stream $name
}
close $stream
set stream [open $build_dir/metal_gained.txt w]
foreach name [lsort -unique $gained] {
    puts $stream $name
}
close $stream
puts "metal_patch: [llength $touched] nets changed, [llength $lost] of them lost a pin"

write_def $build_dir/patched.def
