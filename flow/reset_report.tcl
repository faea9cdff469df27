set previous_stage $::env(REPORT_DB)
source flow/open.tcl
source flow/reset_trees.tcl
report_reset_trees $build_dir/reports/reset_trees_$::env(REPORT_DB).rpt
