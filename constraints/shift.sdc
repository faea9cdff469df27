# clocks
# The tester drives clk and pclk in phase during shift, so both are timed together here.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: scan enabled, resets bypass their synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: resets, test and data ports, a quarter of the period
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_in[*] sample_valid sample_first sample_data[*] event_in[*] reply_tready}]
set core_outputs [get_ports {scan_out[*] event_out[*] reply_tvalid reply_tdata[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# pclk: reset and apb, a quarter of the period
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
