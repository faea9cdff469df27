set previous_stage scan
source flow/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A turned memory has its supply bars across TopMetal1. Most of its VDD! bars cover only the third
# of its width next to the pins, so the TopMetal1 pattern is shifted to put a VDD strap over those of
# the attribute memory. The turned pulse list memories are reached through their VSS! and
# VDDARRAY! bars, which any strap crosses, and the four VDD! bars of full width in their middle.
set block [ord::get_db_block]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set top_offset 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "VDD!"} continue
        set box [$iterm getBBox]
        set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
        set top_offset [expr {fmod($centre - $core_lx - $strap_width_top / 2, $strap_pitch_top)}]
        set top_offset [expr {round($top_offset / 0.01) * 0.01}]
    }
}
puts "pdn: TopMetal1 offset $top_offset"

# core: Metal1 rails under TopMetal1 straps, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_top -pitch $strap_pitch_top \
    -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# upright memories: Metal5 straps across the Metal4 supply bars
define_pdn_grid -name memory -macro -orient {R0 MX MY R180} -cells {RM_IHPSG13_1P_.*} \
    -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $strap_width_memory -pitch $strap_pitch_memory \
    -offset [expr {$strap_pitch_memory / 4}]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# turned memories: supply bars lie under the TopMetal1 straps
define_pdn_grid -name turned_memory -macro -orient {R90 R270 MXR90 MYR90} -cells {RM_IHPSG13_1P_.*} \
    -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid turned_memory -layers {Metal4 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
