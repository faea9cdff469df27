source flow/plan.tcl
set block [ord::get_db_block]

# plan boxes: the three columns, and under each lane memory the lane's own column
set regions {}
foreach record [read_plan regions] {
    lassign $record kind name x_low y_low x_high y_high
    dict set regions $name [list $x_low $y_low $x_high $y_high]
}

# free row area and cell area by region, cells counted at their centre
proc inside {box x y} {
    lassign $box lx ly ux uy
    expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}
}
set free {}
set used {}
set count {}
dict for {name box} $regions {
    dict set free $name 0.0
    dict set used $name 0.0
    dict set count $name 0
    lassign $box lx ly ux uy
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set rx0 [expr {max($lx, [ord::dbu_to_microns [$row_box xMin]])}]
        set rx1 [expr {min($ux, [ord::dbu_to_microns [$row_box xMax]])}]
        set ry [expr {([ord::dbu_to_microns [$row_box yMin]] + [ord::dbu_to_microns [$row_box yMax]]) / 2}]
        if {$rx1 <= $rx0 || $ry < $ly || $ry >= $uy} continue
        dict set free $name [expr {[dict get $free $name] + ($rx1 - $rx0) * [ord::dbu_to_microns [$row_box dy]]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict for {name box} $regions {
        if {[inside $box $x $y]} {
            dict set used $name [expr {[dict get $used $name] + $area}]
            dict incr count $name
        }
    }
}

set report [open $build_dir/reports/regions.rpt w]
set header [format "%-10s %8s %8s %12s %12s %8s" region x_um width_um free_um2 cells_um2 density]
puts $header
puts $report $header
dict for {name box} $regions {
    set density [expr {[dict get $free $name] > 0 ? [dict get $used $name] / [dict get $free $name] : 0}]
    set line [format "%-10s %8.1f %8.1f %12.0f %12.0f %7.1f%%" $name [lindex $box 0] \
        [expr {[lindex $box 2] - [lindex $box 0]}] [dict get $free $name] [dict get $used $name] [expr {100 * $density}]]
    puts $line
    puts $report $line
}
close $report
