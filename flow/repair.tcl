set previous_stage global_place
source flow/open.tcl

estimate_parasitics -placement

# ports
if {[info exists port_buffer_cell]} {
    source flow/port_cells.tcl
    place_port_buffers $port_buffer_cell
    estimate_parasitics -placement
} else {
    buffer_ports
}

# memory ties
source flow/channel_cells.tcl
source flow/memory_ties.tcl
tie_memory_pins $memory_tie_group

# slew, load, fanout and long wires
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup before the tree, against ideal clocks
# A level may repair placement to a margin of its own, above the one of later stages.
if {[info exists placement_setup_margin]} {
    repair_timing -setup -setup_margin $placement_setup_margin -skip_last_gasp
} else {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}

report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $build_dir/repair.odb
