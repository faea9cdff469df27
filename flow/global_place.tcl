set previous_stage pdn
source flow/open.tcl

# Where the block's settings ask for it, the reset pins of the unit resets are taken off their
# nets for global placement: a net of hundreds of reset pins only pulls its registers towards the
# reset synchronizer, away from their unit.
set detached {}
if {[info exists placement_reset_free] && $placement_reset_free} {
    source flow/reset_trees.tcl
    foreach repeater [reset_repeaters] {
        foreach iterm [lindex [reset_tree [lindex $repeater 2]] 0] {
            lappend detached [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    puts "global placement: [llength $detached] reset pins off their nets"
}

# registers of the buses that pass through beside their pins
if {[info exists port_registers]} {
    source flow/port_cells.tcl
    place_port_registers $port_registers [expr {[info exists port_buffer_cell] ? $port_buffer_cell : ""}]
}

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

foreach entry $detached {
    lassign $entry iterm net
    $iterm connect $net
}

# read registers at their memory data pins
source flow/channel_cells.tcl
place_read_registers

# scan chains by location
source flow/scan_stitch.tcl

write_db $build_dir/global_place.odb
