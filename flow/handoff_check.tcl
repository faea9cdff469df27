# settings of the block being built, those of the three-lane block unless the make include names others
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set step $::env(HANDOFF_CHECK)
file mkdir $check_dir

set cell_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set instance u_resolver

# port groups, as the hand-off SDC budgets them
# Shift mode also times the functional ports, because the scan flops keep the checks of their data
# pins with scan_en at 1, and function times scan_in. The test controls are held by case analysis
# in both modes, and scan_out is held at 0 in function through its gate with scan_en.
set port_groups {
    {samples in} input {sample_valid sample_first sample_data[*]}
    event_in input {event_in[*]}
    reply_tready input {reply_tready}
    {APB in} input {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
    resets input {rst_n presetn}
    scan_in input {scan_in[*]}
    {test controls} held {scan_en test_mode}
    event_out output {event_out[*]}
    {reply outputs} output {reply_tvalid reply_tdata[*]}
    {APB outputs} output {apb_prdata[*] apb_pready apb_pslverr}
}
set mode_groups {
    func {scan_out held {scan_out[*]}}
    shift {scan_out output {scan_out[*]}}
}

proc write_report {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# Worst setup and hold slack from or to the group's ports. A group with no port or no timed path
# fails, because a budget that is lost on the way to a view must not read as met. A held group
# fails on any timed path, which would need a budget of its own.
proc group_slacks {groups} {
    set slacks {}
    foreach {group direction patterns} $groups {
        set ports [get_ports -quiet $patterns]
        if {[llength $ports] == 0} {
            error "port group $group: no port matches $patterns"
        }
        set side [expr {$direction eq "output" ? "-to" : "-from"}]
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach path [find_timing_paths -path_delay $delay $side $ports -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$direction eq "held"} {
                if {$worst ne "" && abs($worst) < 1e6} {
                    error "port group $group: held, but a $check path is timed"
                }
                dict set slacks $group $check held
                continue
            }
            if {$worst eq "" || abs($worst) > 1e6} {
                error "port group $group: no timed $check path"
            }
            dict set slacks $group $check $worst
        }
    }
    return $slacks
}

proc slack_text {slack} {
    expr {$slack eq "held" ? $slack : [format %.4f $slack]}
}

# Worst setup and hold slack of each port of the direction that a group times, or untimed where
# the port reaches no register.
proc port_slacks {groups wanted} {
    set slacks {}
    set side [expr {$wanted eq "output" ? "-to" : "-from"}]
    foreach {group direction patterns} $groups {
        if {$direction ne $wanted} continue
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach delay {max min} {
                set worst {}
                foreach path [find_timing_paths -path_delay $delay $side $port -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst eq "" || abs($worst) > 1e6} {
                    set worst untimed
                }
                dict lappend slacks $name $worst
            }
        }
    }
    return $slacks
}

# abstract as read back, and its pins against the pin order
if {$step eq "abstract"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $handoff_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "$handoff_dir/$design.lef holds no macro $design"
    }
    set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]

    set lines [list "abstract $handoff_dir/$design.lef"]
    lappend lines [format "size %.3f x %.3f um, class %s" [expr {$width / $units}] [expr {$height / $units}] [$master getType]]

    set obstructions {}
    foreach box [$master getObstructions] {
        dict incr obstructions [[$box getTechLayer] getName]
    }
    lappend lines "obstructions [join [lmap {layer count} $obstructions {format "%s (%d)" $layer $count}] {, }]"

    # signal pins one shape each, supply pins by strap as the pin order lists them
    set pins {}
    set faults {}
    set directions {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
            lappend supplies [format "%s %s, %s, %d shapes" $name [string tolower [$mterm getSigType]] [join $layers {, }] [llength $shapes]]
            set straps {}
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                dict lappend straps [list $layer $x0 $x1] [expr {$y1 - $y0}]
            }
            dict for {strap heights} $straps {
                lassign $strap layer x0 x1
                if {[tcl::mathfunc::max {*}$heights] <= $x1 - $x0} {
                    lappend faults "$name: shapes at x [expr {$x0 / $units}] um are no vertical strap"
                    continue
                }
                lappend pins [list $name $direction strap [format %.3f [expr {($x0 + $x1) / 2 / $units}]] $layer [format %.3f [expr {($x1 - $x0) / $units}]]]
            }
            continue
        }
        dict incr directions $direction
        if {[llength $shapes] != 1} {
            lappend faults "$name: [llength $shapes] shapes on a signal pin"
            continue
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        set edges {}
        foreach {edge touches} [list west [expr {$x0 == 0}] east [expr {$x1 == $width}] south [expr {$y0 == 0}] north [expr {$y1 == $height}]] {
            if {$touches} {
                lappend edges $edge
            }
        }
        if {[llength $edges] != 1} {
            lappend faults "$name: shape touches [llength $edges] edges of the abstract, not one"
            continue
        }
        if {$edges in {west east}} {
            set offset [expr {($y0 + $y1) / 2 / $units}]
            set across [expr {($y1 - $y0) / $units}]
        } else {
            set offset [expr {($x0 + $x1) / 2 / $units}]
            set across [expr {($x1 - $x0) / $units}]
        }
        lappend pins [list $name $direction $edges [format %.3f $offset] $layer [format %.3f $across]]
    }
    set signal_count [tcl::mathop::+ {*}[dict values $directions]]
    lappend lines "pins [llength [$master getMTerms]], $signal_count signal ([join [lmap {direction count} $directions {format "%d %s" $count $direction}] {, }])"
    foreach supply $supplies {
        lappend lines "supply $supply"
    }
    set edge_counts {}
    foreach pin $pins {
        dict incr edge_counts [lindex $pin 2]
    }
    lappend lines "pin edges [join [lmap {edge count} $edge_counts {format "%d %s" $count $edge}] {, }]"

    # The pin order rounds offsets to a nanometre, which is the database unit of the abstract.
    set rows {}
    set channel [open $handoff_dir/pin_order.csv]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} continue
        lappend rows [split $line ,]
    }
    close $channel
    set abstract_rows [lsort [lmap pin $pins {join $pin ,}]]
    set order_rows [lsort [lmap row $rows {join $row ,}]]
    foreach row $abstract_rows {
        if {$row ni $order_rows} {
            lappend faults "abstract pin $row is not in the pin order"
        }
    }
    foreach row $order_rows {
        if {$row ni $abstract_rows} {
            lappend faults "pin order row $row is not in the abstract"
        }
    }
    lappend lines "pin order: [llength $order_rows] rows, abstract: [llength $abstract_rows] pins and straps"
    foreach fault $faults {
        lappend lines "fault: $fault"
    }
    if {[llength $faults]} {
        lappend lines "abstract FAIL: [llength $faults] faults"
    } else {
        lappend lines "abstract PASS: every pin at its pin order edge and offset"
    }
    write_report $check_dir/abstract.rpt $lines
    exit [expr {[llength $faults] > 0}]
}

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set tag [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set view ${design}_$tag
lappend port_groups {*}[dict get $mode_groups $mode]

# flat timing of the routed block with its own wires
# The reference register of each clock is taken before the wires are read, as the SDC takes it,
# and its arrivals with the wires are what the top adds to its budgets.
if {$step eq "flat"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $memory_masters {
        read_lef $platform/lef/$master.lef
    }
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach master $memory_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $memory_corners $corner].lib
    }
    read_db $::env(FLOW_BUILD)/final.odb
    read_sdc $handoff_dir/$mode.sdc
    set references {}
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        if {[llength $words] != 4} {
            error "no reference register for clock [get_name $clock]"
        }
        dict set references [get_name $clock] [lindex $words 3]
    }
    set_propagated_clock [all_clocks]
    read_spef $handoff_dir/${design}_$corner.spef

    set lines [list "# flat timing of $design, $mode mode, $corner corner, with $handoff_dir/${design}_$corner.spef"]
    dict for {clock pin} $references {
        lappend lines [list reference $clock [get_full_name $pin] \
            [format %.6f [get_property $pin arrival_max_rise]] [format %.6f [get_property $pin arrival_min_rise]]]
    }
    dict for {group slacks} [group_slacks $port_groups] {
        lappend lines [list group $group [slack_text [dict get $slacks setup]] [slack_text [dict get $slacks hold]]]
    }
    foreach direction {input output} {
        dict for {port slacks} [port_slacks $port_groups $direction] {
            lappend lines [list $direction $port {*}$slacks]
        }
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_report $check_dir/flat_$tag.rpt $lines
    exit
}

if {$step ne "top"} {
    error "unknown check step $step"
}

# tiny top with the block as its only instance
read_lef $platform/lef/sg13g2_tech.lef
read_lef $handoff_dir/$design.lef
read_liberty $handoff_dir/$view.lib
# cells of the input drivers that the budgets name
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$handoff_dir/$design.lef holds no macro $design"
}
set buses {}
set directions {}
set lef_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr lef_pins
    set name [$mterm getName]
    set bit {}
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict lappend buses $name {*}$bit
    dict set directions $name [string tolower [$mterm getIoType]]
}
set top_verilog $check_dir/chip_top_$tag.v
set channel [open $top_verilog w]
puts $channel "module chip_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  $design $instance ([join [lmap name [dict keys $buses] {format {.%s(%s)} $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_verilog
link_design chip_top

set liberty_pins [llength [get_lib_pins $view/$design/*]]
if {$liberty_pins != $lef_pins || [llength [get_ports *]] != $lef_pins} {
    error "$lef_pins signal pins in the abstract, $liberty_pins in the $corner Liberty, [llength [get_ports *]] top ports"
}

# block budgets at the top
# A port delay of the block counts from the clock arrival at its reference register. At the top it
# counts from the block's clock pin, so the arrival that flat timing takes is added: late for input
# setup and output hold, early for input hold and output setup.
set flat_report $check_dir/flat_$tag.rpt
set references {}
set flat {}
set flat_ports {input {} output {}}
set channel [open $flat_report]
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        reference {dict set references [lindex $line 1] [lrange $line 3 4]}
        group {dict set flat [lindex $line 1] [lrange $line 2 3]}
        input - output {dict set flat_ports [lindex $line 0] [lindex $line 1] [lrange $line 2 3]}
    }
}
close $channel

set top_sdc $check_dir/top_$tag.sdc
set output [list "# $handoff_dir/$mode.sdc moved to the clock pins of $instance, $corner corner"]
set clock_of {}
set channel [open $handoff_dir/$mode.sdc]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^source .*sdc\.tcl$} $line]} continue
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        if {![dict exists $references $clock]} {
            error "$flat_report gives no reference arrival for $clock"
        }
        dict set clock_of $variable $clock
        continue
    }
    if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> direction variable delay value ports]} {
        set clock [dict get $clock_of $variable]
        lassign [dict get $references $clock] late early
        set late_side [dict get {input,max 1 input,min 0 output,max 0 output,min 1} $direction,$delay]
        set arrival [expr {$late_side ? $late : $early}]
        set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        lappend output [format "set_%s_delay -clock %s -%s %.4f %s" $direction $clock $delay $value $ports]
        continue
    }
    if {[regexp {at_mean_arrival|\{\*\}} $line]} {
        error "$handoff_dir/$mode.sdc: budget line of an unknown form: $line"
    }
    # The view's checks carry the derates but its delay arcs do not, so the cell derates go on the
    # instance.
    if {[regexp {^set_timing_derate .*-cell_delay$} $line]} {
        append line " \[get_cells $instance\]"
    }
    lappend output $line
}
close $channel
set channel [open $top_sdc w]
puts $channel [join $output "\n"]
close $channel

read_sdc $top_sdc
set_propagated_clock [all_clocks]
report_clock_latency -digits 3

# top against flat, per port group
set lines [list [format "%-16s %9s %9s %7s %9s %9s %7s" $tag top_setup flat_setup diff top_hold flat_hold diff]]
dict for {group slacks} [group_slacks $port_groups] {
    if {![dict exists $flat $group]} {
        error "$flat_report has no port group $group"
    }
    set row [format "%-16s" $group]
    foreach check {setup hold} flat_slack [dict get $flat $group] {
        set top_slack [dict get $slacks $check]
        if {$top_slack eq "held" || $flat_slack eq "held"} {
            if {$top_slack ne $flat_slack} {
                error "port group $group: $check is $top_slack at the top and $flat_slack in flat timing"
            }
            append row [format " %9s %9s %7s" held held {}]
            continue
        }
        append row [format " %+9.3f %+9.3f %+7.3f" $top_slack $flat_slack [expr {$top_slack - $flat_slack}]]
    }
    lappend lines $row
}

# every input and output port on its own
# A group's worst slack can hide a port that reads more slack at the top than in flat timing, and
# a view may be pessimistic but never optimistic, so any such port fails the check.
set fault_total 0
foreach direction {input output} {
    set ranges {setup {} hold {}}
    set untimed 0
    set faults {}
    set optimistic {}
    set top_ports [port_slacks $port_groups $direction]
    set flat_slacks [dict get $flat_ports $direction]
    if {[dict size $top_ports] == 0 || [dict size $top_ports] != [dict size $flat_slacks]} {
        error "[dict size $top_ports] $direction ports at the top, [dict size $flat_slacks] in $flat_report"
    }
    dict for {port slacks} $top_ports {
        if {![dict exists $flat_slacks $port]} {
            error "$flat_report has no $direction port $port"
        }
        foreach check {setup hold} top_slack $slacks flat_slack [dict get $flat_slacks $port] {
            if {$top_slack eq "untimed" || $flat_slack eq "untimed"} {
                if {$top_slack ne $flat_slack} {
                    lappend faults "$port: $check is $top_slack at the top and $flat_slack in flat timing"
                }
                incr untimed [expr {$top_slack eq "untimed"}]
                continue
            }
            set difference [expr {$top_slack - $flat_slack}]
            dict lappend ranges $check $difference
            if {$difference > 0} {
                lappend optimistic [list $difference $port $check]
            }
        }
    }
    set spans {}
    foreach check {setup hold} {
        set differences [dict get $ranges $check]
        if {[llength $differences] == 0} {
            error "no $direction port has a timed $check check"
        }
        lappend spans [format "%s %+.4f to %+.4f ns" $check [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
    lappend lines [format "%ss: %d ports, %d untimed checks, top less flat %s" $direction [dict size $top_ports] $untimed [join $spans {, }]]
    foreach fault $faults {
        lappend lines "fault: $fault"
    }
    set optimistic [lsort -decreasing -real -index 0 $optimistic]
    foreach item [lrange $optimistic 0 9] {
        lassign $item difference port check
        lappend lines [format "fault: %s %s %+.4f ns at the top against flat timing" $port $check $difference]
    }
    if {[llength $optimistic] > 10} {
        lappend lines "fault: [expr {[llength $optimistic] - 10}] more checks read more slack at the top"
    }
    set fault_count [expr {[llength $faults] + [llength $optimistic]}]
    if {$fault_count} {
        lappend lines "${direction}s FAIL: $fault_count checks read more slack at the top than in flat timing, or are timed on one side only"
    } else {
        lappend lines "${direction}s PASS: no $direction reads more slack at the top than in flat timing"
    }
    incr fault_total $fault_count
}
write_report $check_dir/compare_$tag.rpt $lines
exit [expr {$fault_total > 0}]
