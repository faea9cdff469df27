set previous_stage global_route
source flow/open.tcl

# signal layers of each direction
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_name top_name
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]
set layers(vertical) {}
set layers(horizontal) {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} {
        continue
    }
    lappend layers([string tolower [$layer getDirection]]) $layer
}

# The router keeps its gcell grid in the database. Usage there counts the tracks that routes
# take and those that obstructions and the layer adjustments take away, against every track of
# the layer, so a gcell is full at 100% exactly where the router runs out of room.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$build_dir/global_route.odb holds no gcell grid"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [$die xMax]
lappend ys [$die yMax]

set table $build_dir/reports/gcell_usage.tsv
set out [open $table w]
foreach direction {vertical horizontal} {
    puts $out "# $direction [lmap layer $layers($direction) {$layer getName}]"
}
puts $out "x_low\ty_low\tx_high\ty_high\tdirection\tusage\tcapacity"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x_low [expr {[lindex $xs $i] / double($dbu)}]
    set x_high [expr {[lindex $xs $i+1] / double($dbu)}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y_low [expr {[lindex $ys $j] / double($dbu)}]
        set y_high [expr {[lindex $ys $j+1] / double($dbu)}]
        foreach direction {vertical horizontal} {
            set usage 0
            set capacity 0
            foreach layer $layers($direction) {
                set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
                set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
            }
            puts $out [format "%.3f\t%.3f\t%.3f\t%.3f\t%s\t%g\t%g" \
                $x_low $y_low $x_high $y_high $direction $usage $capacity]
        }
    }
}
close $out
puts "gcell usage: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells, $table"
