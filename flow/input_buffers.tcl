# input buffers
# A timing view gives the wire behind an input as lumped pin capacitance, which reads hold
# optimistic where the first cell stands far in. Such an input gets a buffer at its pin, sized
# like the driver that the budgets assume.
set input_buffer_cell sg13g2_buf_4
# The data inputs of the release reach their first cell within 45 um of the pin or beyond 450 um.
set input_buffer_reach 100.0
# Clocks have their own trees, the resets showed no error in the views, and the test controls are
# held in both modes.
set input_buffer_skip {clk pclk rst_n presetn scan_en test_mode}

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $input_buffer_cell]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set site_height [$row_site getHeight]

# just inside the core at the pin, on the row and site grid
proc pin_site {box} {
    global die core buffer_master site_width site_height
    set width [$buffer_master getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $site_height / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set x [$core xMin]
    } elseif {[$box xMax] >= [$die xMax]} {
        set x [expr {[$core xMax] - $width}]
    } elseif {[$box yMax] >= [$die yMax]} {
        set y [expr {[$core yMax] - $site_height}]
    } else {
        set y [$core yMin]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $site_height)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $site_height * $site_height}]
    list $x $y
}

set input_buffers {}
set skipped {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $bterm]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    if {$port in $input_buffer_skip} {
        dict incr skipped "not a data input"
        continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # nearest load, antenna diodes aside
    set reach {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set load [$iterm getBBox]
        set distance [expr {(abs(([$load xMin] + [$load xMax]) / 2 - $pin_x) + abs(([$load yMin] + [$load yMax]) / 2 - $pin_y)) / $units}]
        if {$reach eq "" || $distance < $reach} {
            set reach $distance
        }
    }
    if {$reach eq ""} {
        dict incr skipped "no load"
        continue
    } elseif {$reach <= $input_buffer_reach} {
        dict incr skipped "first cell within $input_buffer_reach um"
        continue
    }

    # The port keeps its net and the loads move to the new one, whose name the tool extends with a
    # number, so both names are set afterwards. The routed wire of the port net ran to the loads,
    # so neither net keeps a wire and both are left for the router.
    set name [regsub -all {\W+} [string trimright $port \]] _]
    lassign [pin_site $box] x y
    set buffer [insert_buffer -buffer_cell $input_buffer_cell -net [get_nets [$net getName]] \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name input_buffer_$name -net_name input_buffered_$name]
    set inst [$block findInst [get_full_name $buffer]]
    set output [[$inst findITerm X] getNet]
    $inst rename input_buffer_$name
    $output rename input_buffered_$name
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach changed [list $net $output] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    lappend input_buffers [list $port [$inst getName] [$output getName]]
    puts [format "input buffer %-16s %-32s %-34s at %9.3f %9.3f, first cell was %7.1f um in" \
        $port [$inst getName] [$output getName] [expr {$x / $units}] [expr {$y / $units}] $reach]
}
puts "input buffers: [llength $input_buffers] $input_buffer_cell inserted, ports left as they were: [join [lmap {reason count} $skipped {format "%d %s" $count $reason}] {, }]"
