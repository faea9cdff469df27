# repeaters of the unit resets: name, register and bypass multiplexer of each
proc reset_repeaters {} {
    set block [ord::get_db_block]
    set repeaters {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(\S*u_\w+_reset)\.u_bypass$} $name -> unit]} continue
        # the register behind the bypass input, through any buffers that repair put between
        set register ""
        set net [[$inst findITerm A0] getNet]
        for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                set register $driver
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$register eq ""} {
            error "reset repeater $unit has no register on its bypass input"
        }
        # the synchronizers have the same bypass, behind their second stage
        if {[string match *.stage2_q* [$register getName]]} continue
        if {![string match *.release_q* [$register getName]]} {
            error "bypass of $unit is driven by [$register getName], neither a repeater nor a synchronizer"
        }
        lappend repeaters [list $unit $register $inst]
    }
    return [lsort -index 0 $repeaters]
}

# the reset pins behind a repeater's multiplexer, the buffers between, the most buffers in series,
# and those of the pins that an odd number of inverters lies ahead of
proc reset_tree {bypass} {
    set sinks {}
    set buffers {}
    set depth 0
    set inverted {}
    set front [list [list [[$bypass findITerm X] getNet] 0 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net level inversions
        set depth [expr {max($depth, $level)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend buffers $inst
                set inverter [string match sg13g2_inv_* $master]
                set output [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend front [list $output [expr {$level + 1}] [expr {$inversions + $inverter}]]
                }
            } else {
                lappend sinks $iterm
                if {$inversions % 2} {
                    lappend inverted $iterm
                }
            }
        }
    }
    return [list $sinks $buffers $depth $inverted]
}

# Manhattan distance from the repeater's multiplexer to its farthest reset pin, in microns
proc reset_reach {bypass sinks} {
    set box [$bypass getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set reach [expr {max($reach, $distance)}]
    }
    return [ord::dbu_to_microns $reach]
}

# One line a repeater: reset pins, buffers in its tree, the longest string of them, the reach,
# the latest release at a pin after the multiplexer's, and the worst recovery and removal slack.
proc report_reset_trees {path} {
    set report [open $path w]
    set worst 0
    puts $report [format "%-40s %6s %8s %6s %9s %13s %12s %11s" repeater pins buffers depth reach_um insertion_ns recovery_ns removal_ns]
    foreach repeater [reset_repeaters] {
        lassign $repeater name register bypass
        lassign [reset_tree $bypass] sinks buffers depth
        set worst [expr {max($worst, $depth)}]
        set start [get_property [get_pins "[$bypass getName]/X"] arrival_max_rise]
        set insertion 0
        set recovery inf
        set removal inf
        foreach iterm $sinks {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set insertion [expr {max($insertion, [get_property $pin arrival_max_rise] - $start)}]
            set recovery [expr {min($recovery, [get_property $pin slack_max])}]
            set removal [expr {min($removal, [get_property $pin slack_min])}]
        }
        puts $report [format "%-40s %6d %8d %6d %9.0f %13.3f %12.3f %11.3f" $name [llength $sinks] [llength $buffers] $depth \
            [reset_reach $bypass $sinks] $insertion $recovery $removal]
    }
    puts $report "most buffers in series $worst"
    close $report
    puts "reset trees: most buffers in series $worst"
}
