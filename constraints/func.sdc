# clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# memory clock lead
# The memories are clocked 1.0 ns ahead of the register tree. Until the tree is built that lead
# stands in as a negative latency on their clock pins, so placement sees the read and hold budgets.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
    set memory_clocks [get_pins -of_objects $memories -filter "direction == input && name == A_CLK"]
    set_clock_latency -1.0 $memory_clocks
}

# test mode
# The flow leaves scan_en free so that shift paths get hold repair. test_mode stays off there too,
# because its reset bypass would otherwise be timed at the functional period, which no mode does.
if {[info exists ::test_ports_free] && $::test_ports_free} {
    # flow: reset bypass off
    set_case_analysis 0 [get_ports test_mode]
} else {
    # functional mode: scan shift and reset bypass off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# flow: slew limit
# Sign-off times the slow corner with 12% more wire capacitance than the flow extracts, and long nets
# of little activity (scan, resets) came within a few percent of the cells' 2.5 ns limit. The flow
# holds every pin to a lower limit, which no mode times.
if {[info exists ::test_ports_free] && $::test_ports_free} {
    set_max_transition 1.5 [current_design]
}

source /opt/signoff/sdc.tcl

# clk: resets and test
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2.5 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# clk: samples
set_input_delay {*}$core -max 2.5 [get_ports {sample_valid sample_first sample_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sample_valid sample_first sample_data[*]}]

# clk: event bus
set_input_delay {*}$core -max 2.8 [get_ports {event_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {event_in[*]}]
set_output_delay {*}$core -max 2.8 [get_ports {event_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {event_out[*]}]

# clk: replies
set_input_delay {*}$core -max 3.1 [get_ports reply_tready]
set_input_delay {*}$core -min 0.0 [get_ports reply_tready]
set_output_delay {*}$core -max 3.1 [get_ports {reply_tvalid reply_tdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {reply_tvalid reply_tdata[*]}]

# pclk: reset
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 8.0 [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]

# pclk: apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# flow: scan enable
# scan_en only switches between shift cycles, which come at 40 ns. The flow times its tree over
# six core periods for setup and keeps the hold check of the same edge. The pclk flops get the same
# bound in place of the crossing bound below, and no hold check, since no mode times one.
if {[info exists ::test_ports_free] && $::test_ports_free} {
    set_multicycle_path 6 -setup -from [get_ports scan_en] -to [get_clocks clk]
    # hold stays on the launch edge
    set_multicycle_path 5 -hold -from [get_ports scan_en] -to [get_clocks clk]
    set_max_delay 37.5 -from [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]
}

# clk and pclk crossings
# Every crossing goes through a synchronizer or a handshake whose data is stable when sampled.
# The bound of one clk period keeps each crossing's skew below the synchronizer's settling cycle.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous clocks have no hold relation in function. Shift mode runs both clocks in phase, so
# the flow keeps hold on the crossings and repairs it for that mode.
if {!([info exists ::test_ports_free] && $::test_ports_free)} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
