# usage: gatesyn tools/synth.tcl OUT_DIR SDC TOP RTL_FILE...
lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $threads

# slow corner first, it sets the units; memories last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# real wires instead of the library's wire load model
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# plain flops only, the layout swaps them for scan flops
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# registers pair by name with the RTL and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $top {*}$rtl_files
link_design $top

# clock gates stay as instantiated, including ones held open, and so do the reset bypass
# multiplexers, whose select carries the test-mode case analysis
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }
set bypasses [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
if {[llength $bypasses]} { set_dont_touch $bypasses }

set ::test_ports_free 1
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
