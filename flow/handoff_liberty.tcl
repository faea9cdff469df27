# settings of the block being built, those of the three-lane block unless the make include names others
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view ${design}_[expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# One corner is loaded a session, because with several a view takes its clock-to-output and tree
# delays from the slowest of them.
set cell_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}

# The platform's Liberty views are the ones that sign-off times with.
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $memory_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $memory_corners $corner].lib
}
read_db $::env(FLOW_BUILD)/final.odb

# timing as built: the tree propagated and the routed wires of this corner
read_sdc $handoff_dir/${mode}_model.sdc
set_propagated_clock [all_clocks]
read_spef $handoff_dir/${design}_$corner.spef

# early side of the input wires
# A top drives each input pin as one lumped capacitance, and the view times the pin's net from an
# ideal ramp. Both give a slower slew than flat timing, whose driver sees the routed net, so the
# early clock of the input checks came late. Early arrivals therefore see no wire behind an input
# pin, only its loads' pins, which also start the pin's capacitance range. Late arrivals keep the
# routed wire.
set early_wires $handoff_dir/${view}_early_inputs.spef
exec awk -f flow/early_input_nets.awk $handoff_dir/${design}_$corner.spef > $early_wires
read_spef -min $early_wires
file delete $early_wires

# clock arrivals that the view carries
# Late arrivals are taken, and early ones at the fast corner, as in the flow's lead report.
source flow/clock_lead.tcl
set arrivals [clock_arrivals]
set early [expr {$corner eq "fast"}]
set register_arrival [dict get $arrivals [expr {$early ? "fast" : "slow"}]]
puts [format "registers %d, mean clock arrival %.3f ns" [dict get $arrivals count] $register_arrival]
dict for {pin times} [dict get $arrivals memories] {
    set memory_arrival [lindex $times $early]
    puts [format "%-62s arrival %.3f ns, lead %.3f ns" $pin $memory_arrival [expr {$register_arrival - $memory_arrival}]]
}
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# view
write_timing_model -library_name $view -cell_name $design $handoff_dir/$view.lib
