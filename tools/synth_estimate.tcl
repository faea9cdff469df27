# usage: gatesyn tools/synth_estimate.tcl OUT_DIR SDC TOP RTL_FILE...
# the synthesis of tools/synth.tcl, then the operator estimate behind its FLOW-040 note
source [file join [file dirname [info script]] synth.tcl]

report_estimate > [lindex $argv 0]/estimate.txt
