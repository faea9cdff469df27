set previous_stage $::env(REPORT_DB)
source flow/open.tcl
source flow/reset_trees.tcl

# timing as the stage left it: estimated wires before routing, the corners' extraction after
if {$previous_stage ne "detail_place"} {
    source flow/tree_constraints.tcl
}
if {$previous_stage eq "final"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/final_$corner.spef
    }
} else {
    estimate_parasitics -placement
}
report_reset_trees $build_dir/reports/reset_trees_$previous_stage.rpt
