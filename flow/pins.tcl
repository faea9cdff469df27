set previous_stage macros
source flow/open.tcl
source flow/plan.tcl

# offsets of a reference pin order, whose order along each edge the pin placer keeps
set reference_offsets {}
if {[info exists pin_order_reference]} {
    set stream [open $pin_order_reference]
    foreach line [split [read $stream] "\n"] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || [string match "#*" $line] || [lindex $fields 0] eq "port"} continue
        if {[lindex $fields 2] eq "strap"} continue
        dict set reference_offsets [lindex $fields 0] [lindex $fields 3]
    }
    close $stream
    if {[dict size $reference_offsets] == 0} {
        error "no pins in the reference pin order $pin_order_reference"
    }
}

# event bus pins at their planned places, and edge ranges for the pin placer
foreach record [read_plan pins] {
    set fields [lassign $record kind]
    switch $kind {
        pin {
            lassign $fields name layer x y
            place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        }
        range {
            lassign $fields edge low high ports
            set_io_pin_constraint -pin_names [get_ports $ports] -region $edge:$low-$high
            if {[dict size $reference_offsets]} {
                set ordered {}
                foreach port [get_ports $ports] {
                    set name [get_full_name $port]
                    if {![dict exists $reference_offsets $name]} {
                        error "port $name is not in the reference pin order $pin_order_reference"
                    }
                    lappend ordered [list [dict get $reference_offsets $name] $name]
                }
                set names [lmap pair [lsort -real -index 0 $ordered] { lindex $pair 1 }]
                set_io_pin_constraint -group -order -pin_names $names
            }
        }
        default {
            error "unknown record $kind in the pin plan"
        }
    }
}

# pins held at the offsets of a released pin order, so that a new layout keeps the chip's wiring
set held_pins 0
if {[info exists pin_positions]} {
    set die [[ord::get_db_block] getDieArea]
    set right [ord::dbu_to_microns [$die xMax]]
    set top [ord::dbu_to_microns [$die yMax]]
    set stream [open $pin_positions]
    foreach line [split [read $stream] "\n"] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || [string match "#*" $line] || [lindex $fields 0] eq "port"} continue
        lassign $fields name direction edge offset layer width
        switch $edge {
            north { set location [list $offset $top] }
            south { set location [list $offset 0] }
            west { set location [list 0 $offset] }
            east { set location [list $right $offset] }
            strap { continue }
            default { error "unknown edge $edge of $name in $pin_positions" }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr held_pins
    }
    close $stream
    if {$held_pins != [llength [get_ports *]]} {
        error "$pin_positions places $held_pins pins of [llength [get_ports *]] ports"
    }
    puts "pins: $held_pins pins at the offsets of $pin_positions"
} else {
    place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}

write_db $build_dir/pins.odb
