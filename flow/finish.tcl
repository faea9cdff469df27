set previous_stage eco
source flow/open.tcl
source flow/tree_constraints.tcl

set reports $build_dir/reports
file mkdir $reports

# fill
# Decap cells break Metal1 spacing in IHP's deck, so the rows get plain fill alone.
filler_placement $fill_cells
global_connect
check_placement -verbose

# routing checks
check_antennas -report_file $reports/antenna_final.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
source $::env(ROUTE_CHECK_HOOK)

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires
# setRC.tcl leaves the vias at a tenth of the kit's resistance in the database, and extraction
# reads them there, so the technology LEF's values are put back first.
foreach {name ohms} $lef_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
# Opens and shorts are counted by the checks above, so extraction goes on past them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef

# one copy of the wires for each corner, with its capacitance scaled
foreach {corner scale} $capacitance_scale {
    set input [open $build_dir/final.spef]
    set output [open $build_dir/final_$corner.spef w]
    set scaled 0
    while {!$scaled && [gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            set scaled 1
        }
        puts $output $line
    }
    if {!$scaled} {
        error "finish: no *C_UNIT line in $build_dir/final.spef"
    }
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $build_dir/final_$corner.spef
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 3
source flow/clock_lead.tcl
report_clock_lead $reports/clock_lead_final.rpt
source flow/memory_hold.tcl
report_memory_hold $reports/memory_hold_final.rpt
report_design_area
