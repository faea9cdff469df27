# One look of laypnr's crosstalk estimate at a stage's database, as that stage's repair takes it:
# repair_design on the placer's or the global router's wires before routing, and on the routed
# database repair_routed_timing with nothing left to repair (no design or hold repair, a setup
# margin under 0), which extracts every net and ends with the estimate. Nothing is written.
set previous_stage $::env(CROSSTALK_STAGE)
source flow/open.tcl
if {$previous_stage ne "detail_place"} {
    source flow/tree_constraints.tcl
}

switch $previous_stage {
    detail_place - cts {
        estimate_parasitics -placement
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    global_route {
        estimate_parasitics -global_routing
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    eco - final {
        foreach {name ohms} $lef_resistance {
            [[ord::get_db_tech] findLayer $name] setResistance $ohms
        }
        repair_routed_timing -rounds 1 -skip_hold -skip_design -setup_margin -1 \
            -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact]
    }
    default {
        error "no look of the crosstalk estimate at stage $previous_stage"
    }
}
puts "crosstalk look at $previous_stage: done"
