# settings of the block being built, those of the three-lane block unless the make include names others
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

# libraries
# The platform's LEF views are the ones that sign-off reads the layout with.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
set lef_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    lappend lef_resistance [$layer getName] [$layer getResistance]
}

# The platform's cell views are the ones that sign-off times with; the kit's own are a later
# revision, slower on logic at the slow corner. The platform's memory views give the output pins'
# load limit in the wrong unit (6.4e-14 pF), so the memories come from the kit, whose views differ
# from the platform's only there.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $memory_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# design
set build_dir $::env(FLOW_BUILD)
if {[info exists previous_stage]} {
    read_db $build_dir/$previous_stage.odb
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

# constraints
# Scan enable and test mode stay free here so that shift paths are timed and get hold repair.
set ::test_ports_free 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# repair policy, set by the hook that the make include names
if {[info exists ::env(REPAIR_POLICY_HOOK)]} {
    source $::env(REPAIR_POLICY_HOOK)
}
