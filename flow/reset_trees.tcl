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

# the reset pins behind a repeater's multiplexer, the buffers between, and the most buffers in series
proc reset_tree {bypass} {
    set sinks {}
    set buffers {}
    set depth 0
    set front [list [list [[$bypass findITerm X] getNet] 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net level
        set depth [expr {max($depth, $level)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend buffers $inst
                set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend front [list $output [expr {$level + 1}]]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers $depth]
}

# one line a repeater: reset pins, buffers in its tree, and the longest string of them
proc report_reset_trees {path} {
    set report [open $path w]
    set worst 0
    puts $report [format "%-24s %6s %8s %6s" repeater pins buffers depth]
    foreach repeater [reset_repeaters] {
        lassign $repeater name register bypass
        lassign [reset_tree $bypass] sinks buffers depth
        set worst [expr {max($worst, $depth)}]
        puts $report [format "%-24s %6d %8d %6d" $name [llength $sinks] [llength $buffers] $depth]
    }
    puts $report "most buffers in series $worst"
    close $report
    puts "reset trees: most buffers in series $worst"
}
