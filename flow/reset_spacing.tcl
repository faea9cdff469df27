# Longest wire that each reset tree buffer drives to a repeater's input within the slow corner's
# slew limit, less the repair's slew margin, on the placer's wire estimate. The buffers are
# placed in a copy of the placed database in memory and never written.
set previous_stage detail_place
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set liberty [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $liberty] -> max_transition]} {
    error "no default_max_transition in the slow library"
}
close $liberty
set limit [expr {$max_transition * (100 - $slew_margin) / 100.0}]

# driver, wire and load in a line, one set a cell and length
set lengths {}
for {set length 100} {$length <= 4000} {incr length 100} {
    lappend lengths $length
}
set x [ord::microns_to_dbu 100]
set y [ord::microns_to_dbu 100]
set tries {}
foreach cell $reset_tree_cells {
    foreach length $lengths {
        set name spacing_[llength $tries]
        set master [$db findMaster $cell]
        set ahead [odb::dbInst_create $block $master ${name}_ahead]
        set driver [odb::dbInst_create $block $master ${name}_driver]
        set load [odb::dbInst_create $block [$db findMaster [lindex $reset_tree_cells end]] ${name}_load]
        $ahead setLocation $x $y
        $driver setLocation [expr {$x + [ord::microns_to_dbu 20]}] $y
        $load setLocation [expr {$x + [ord::microns_to_dbu [expr {20 + $length}]]}] $y
        foreach inst [list $ahead $driver $load] {
            $inst setPlacementStatus PLACED
        }
        set near [odb::dbNet_create $block ${name}_near]
        set far [odb::dbNet_create $block ${name}_far]
        [$ahead findITerm X] connect $near
        [$driver findITerm A] connect $near
        [$driver findITerm X] connect $far
        [$load findITerm A] connect $far
        lappend tries [list $cell $length ${name}_load/A]
    }
}
estimate_parasitics -placement

set report [open $build_dir/reports/reset_spacing.rpt w]
puts $report [format "slew limit less %d%%: %.3f ns" $slew_margin $limit]
puts $report [format "%-16s %8s %10s" cell length_um slew_ns]
foreach try $tries {
    lassign $try cell length pin
    set slew [get_property [get_pins $pin] slew_max]
    puts $report [format "%-16s %8d %10.3f" $cell $length $slew]
    if {$slew <= $limit} {
        dict set spacing $cell $length
    }
}
foreach cell $reset_tree_cells {
    puts $report [format "spacing %-16s %5d um" $cell [dict get $spacing $cell]]
}
close $report
