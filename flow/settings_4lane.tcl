# design
set design garble_resolver
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# floorplan
# Standard cell area in um2 that sizes the core: the synthesized cell area of the four-lane netlist
# (1,978,177 um2) times 1.186, the growth from synthesis to placement of the three-lane block
# (scan flops and repair buffers), plus 34,000 um2 of spare cells and their ties. The outline is
# frozen with it.
set cell_area 2380000
set utilization 0.62
set aspect 1.6
set core_margin 10.0
set site CoreSite
set site_width 0.48
set row_height 3.78

# regions, west to east, as shares of the core width
set region_names {front_end lanes back_end}
set region_shares {0.515 0.335 0.150}
set event_band 200.0

# macros
set macro_halo 20.0
# The channels between the signature pairs are wider than the three-lane block's: at 180 um the
# global route overflowed at the north end of channels 0 and 1, where all of a pair's wires
# leave, and at 220 um it did not. Their mouths are kept free of cells in global placement.
set pair_channel 220.0
set channel_mouth_depth 40.0
set lane_memory_gap 60.0

# pins
set pin_layer_ns Metal2
set pin_layer_ew Metal3
set event_pitch 1.26
# Every pin stays where release 2.0 has it, so that the chip's wiring to the block holds for a new
# layout. With the pin placer the repaired netlist moved 184 pins along their edges (run lane4_r4).
set pin_positions doc/pin_order_4lane.csv

# scan
# Chains are horizontal stripes, south to north, each a serpentine of row bands read west to east.
set scan_stripe_axis y
set scan_band_axis x

# power grid
set rail_width 0.44
set strap_width_top 2.2
set strap_pitch_top 50.0
set strap_width_memory 2.2
set strap_pitch_memory 20.0

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# placement
set placement_density 0.62
set placement_reset_free 1
set placement_additions {flow/reset_repeaters.tcl flow/spare_cells.tcl}

# reset trees
# Buffers and widest groups of each unit's reset tree by level from the leaves; higher levels
# take the last.
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_spans {100 400 3000}
set reset_tree_spacing *2
set reset_tree_width *2

# spare cells
# Each unit gets the share of its cells in whole groups of the mix below, and one group at least.
# Every input gets a tie cell and net of its own.
set spare_share 0.01
set spare_groups_least 1
set spare_unit_least 100
set spare_group {
    inv sg13g2_inv_2 inv sg13g2_inv_2
    nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2 nor2 sg13g2_nor2_2
    nand3 sg13g2_nand3_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
    and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1 buf sg13g2_buf_4 flop sg13g2_dfrbpq_1
}
set spare_tie sg13g2_tielo

# repair
set slew_margin 20
set memory_tie_group 1
# A_BIST_CLK and A_BIST_MEN lie 0.51 um apart and share one tie, held against repair. With a tie
# each, their wires met on Metal2 at signature memory 0 and the router left a marker (run lane4_r3).
set memory_tie_pairs {{A_BIST_CLK A_BIST_MEN}}
set cap_margin 20
set setup_margin 0.0

# clock tree
# IHP's Liberty limits every pin to a fanout of 8, clock pins too.
set clock_cluster_size 8
# A leaf cluster stays narrower than a memory, so that no leaf net spans one.
set clock_cluster_diameter 60
set clock_max_skew 0.15
set clock_sink_slew 0.15
set memory_clock_buffer sg13g2_buf_8
set memory_lead_aim 1.0
set memory_lead_cell sg13g2_buf_8
set memory_lead_step 0.15
set memory_lead_steps 8
# The memory tree's long branches get strong cells alone, for a sharp edge at the memory pins.
set memory_clock_cells {sg13g2_buf_8 sg13g2_buf_16}
set memory_lead_slow {0.8 1.2}
set memory_lead_fast 0.2
set hold_margin 0.1
# Setup is repaired once more behind the tree stage's last slew mend, whose buffers took up to
# 0.22 ns off lane stages that setup repair had passed (run lane4_r1).
set tree_setup_margin 0.5

# global route
# Capacity cuts by layer, kept low because the floorplan overflows at the heavier cuts that
# shorten detailed routing on IHP.
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set allow_congestion 1
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# detailed route
# The router is stopped after a bound, and the ECO stage's routing mends what it left.
set route_time_limit 2700

# eco
# Rounds of repair on extracted wires, each with incremental routing, within one time bound.
set eco_rounds 8
# The repair's own extraction has no corner scale, while sign-off times the slow corner with 12% more
# wire capacitance. On run closure_r2 the repair's last round read +0.116 ns where the finish stage's
# scaled wires read -0.091 ns, and on closure_r1 sign-off read -0.051 ns against the repair's +0.109.
# At 0.3 ns the routed lane stages of release 2.3 spread 0.664 ns, stage 2 at +0.193 ns and stage 9
# at +0.857 ns (run lane4_r12), so the repair aims at 0.5 ns, as the compact level's does.
set eco_setup_margin 0.5
set eco_route_time_limit 2400

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Sign-off times one extraction with its capacitance scaled by corner, max RC at slow and min at fast.
set capacitance_scale {slow 1.12 fast 0.88}

# pictures
set picture_width 700

# supply drop
set supply_voltage 1.2
set data_activity 0.1
set chip_strap_pitch 200.0
set chip_strap_offset 50.0
set feed_size 2.0
