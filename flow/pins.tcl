set previous_stage macros
source flow/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_lx}]
set lanes_x [expr {$core_lx + [lindex $region_shares 0] * $core_width}]
set back_end_x [expr {$lanes_x + [lindex $region_shares 1] * $core_width}]

# highest memory edge, with its halo, below a given x range
proc memory_top {x_low x_high} {
    global macro_halo
    set top 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[ord::dbu_to_microns [$box xMax]] < $x_low || [ord::dbu_to_microns [$box xMin]] > $x_high} continue
        if {[ord::dbu_to_microns [$box yMin]] > [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]] + 1.0} continue
        set top [expr {max($top, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]
    }
    return $top
}

# memories along the north edge, west to east, and the free stretches of that edge between them
set north_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] > $core_uy - $row_height} {
        lappend north_row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    }
}
set north_row [lsort -real -index 0 $north_row]
set gaps {}
set x $core_lx
set row_floor $core_uy
foreach memory $north_row {
    lassign $memory low high bottom
    if {$low - $x > 2 * $macro_halo / 2} { lappend gaps [list $x $low] }
    set x $high
    set row_floor [expr {min($row_floor, $bottom - $macro_halo)}]
}
lappend gaps [list $x [expr {$die_width - $core_lx}]]

# event bus: bit i at one height on both edges, bit 0 southmost, in a band under the north row
set bits [llength [get_ports {event_in[*]}]]
set track 0.42
set event_low [expr {$row_floor - $event_band + ($event_band - ($bits - 1) * $event_pitch) / 2}]
set event_low [expr {round($event_low / $track) * $track}]
for {set bit 0} {$bit < $bits} {incr bit} {
    set y [expr {$event_low + $bit * $event_pitch}]
    place_pin -pin_name "event_in\[$bit\]" -layer $pin_layer_ew -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "event_out\[$bit\]" -layer $pin_layer_ew -location [list $die_width $y] -force_to_die_boundary
}
set event_floor [expr {$row_floor - $event_band}]

# west: samples above the pulse list
set low [memory_top 0 $lanes_x]
set_io_pin_constraint -pin_names [get_ports {sample_valid sample_first sample_data[*]}] \
    -region left:$low-$event_floor

# east: replies above the attribute memory
set low [memory_top $back_end_x $die_width]
set_io_pin_constraint -pin_names [get_ports {reply_tvalid reply_tready reply_tdata[*]}] \
    -region right:$low-$event_floor

# north: test in the first gap of the row, core clock and reset in the second, apb east of it
lassign [lindex $gaps 0] low high
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] -region top:$low-$high
lassign [lindex $gaps 1] low high
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region top:$low-$high
lassign [lindex $gaps end] low high
set_io_pin_constraint -pin_names [get_ports {pclk presetn apb_*}] -region top:$low-$high

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/pins.odb
