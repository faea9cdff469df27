set previous_stage macros
source flow/open.tcl
source flow/plan.tcl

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
        }
        default {
            error "unknown record $kind in the pin plan"
        }
    }
}

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/pins.odb
