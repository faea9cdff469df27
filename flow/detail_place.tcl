set previous_stage repair
source flow/open.tcl

# cells that the block's settings add ahead of the last legalization
if {[info exists placement_additions]} {
    foreach script $placement_additions {
        source $script
    }
}

# Repair buffers of the read paths go back to the data pins with their registers.
source flow/channel_cells.tcl
place_read_registers
detailed_placement

# Legalizing moves buffers of the repair away from their nets, so repair once more and legalize
# only what that moved.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area

# cell density by region
source flow/regions.tcl

write_db $build_dir/detail_place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
