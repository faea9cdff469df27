set previous_stage detail_place
source flow/open.tcl

set block [ord::get_db_block]

# Spare cells keep the site of padding on either side that they were placed with.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells]} {
    set_placement_padding -instances $spare_cells -left 1 -right 1
}

# channel cells
# From here on the channels between facing memories take other cells too, so that tree and repair
# buffers of channel nets are legalized in their channel and not across a memory.
foreach region [$block getRegions] {
    $region setRegionType INCLUSIVE
}
source flow/channel_cells.tcl
remove_channel_detours
place_read_registers
detailed_placement

# memory clock pins
# The memories come off the clock net while the register trees are built, and get a short tree of
# their own from the clock port afterwards, so that they are clocked ahead of the registers.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend memory_pins $iterm
    $iterm disconnect
}

# register trees
# Clock pin slew is limited at the typical corner, which the flow does not load. The same figure
# at the slow corner keeps the typical slew under it.
set_max_transition $clock_sink_slew -clock_path [all_clocks]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

# memory tree
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set memory_net [odb::dbNet_create $block clk_memory]
$memory_net setSigType CLOCK
foreach iterm $memory_pins {
    $iterm connect $memory_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clk_memory_root]
$root setLocation [$port_box xMin] [expr {[$port_box yMin] - [ord::microns_to_dbu 20]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect [$port getNet]
[$root findITerm X] connect $memory_net
clock_tree_synthesis -clk_nets clk_memory -sink_clustering_size $clock_cluster_size -buf_list $memory_clock_cells
global_connect
join_channel_leaves
detailed_placement

source flow/tree_constraints.tcl
estimate_parasitics -placement

# The lead is built by construction: a buffer at a time goes ahead of the register tree, or ahead
# of the memory tree, until the lead lies within half a step of its aim.
source flow/clock_lead.tcl
for {set step 0} {$step < $memory_lead_steps} {incr step} {
    set lead [mean_lead [clock_arrivals]]
    puts [format "clock lead: %.3f ns at the slow corner" $lead]
    if {abs($lead - $memory_lead_aim) <= $memory_lead_step / 2} break
    if {$lead < $memory_lead_aim} {
        set loads {}
        foreach iterm [[$port getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![string match clk_memory* [$inst getName]]} {
                lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        set name clk_register_delay
    } else {
        set loads [list clk_memory_root/A]
        set name clk_memory_delay
    }
    insert_buffer -buffer_cell $memory_lead_cell -load_pins [get_pins $loads] -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
}
set_dont_touch [get_cells -quiet {clk_register_delay* clk_memory_delay*}]

# clock roots beside their pins
if {[info exists port_buffer_cell]} {
    source flow/port_cells.tcl
    place_clock_roots
}

# The memory tree is kept as built, since repair would trade its lead for slack.
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match *clk_memory [[$output getNet] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

set reports $build_dir/reports
file mkdir $reports
report_clock_skew -digits 3
report_clock_lead $reports/clock_lead_tree.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair behind the tree
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers at the memory inputs come out weak and far from the pins, so slew is mended once
# more and hold checked again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The buffers of that mend land on register paths that setup repair has already passed. Where the
# settings give a margin for it, setup is repaired once more behind them, and slew mended after.
if {[info exists tree_setup_margin]} {
    repair_timing -setup -setup_margin $tree_setup_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew -digits 3
report_clock_lead $reports/clock_lead.rpt
source flow/memory_hold.tcl
report_memory_hold $reports/memory_hold_cts.rpt
report_design_area

write_db $build_dir/cts.odb
