# design
set design garble_resolver
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# floorplan
# Standard cell area in um2 that sizes the core, as make compact_outline derives it from the
# compact netlist with the decoder's history of taken entries (135,293 cells, 1,808,417 um2): its
# synthesized cell area times 1.1466, the growth from synthesis to placement of release 2.0 without
# its spare cells, plus their 45,774 um2. The outline is frozen with it.
set cell_area 2119000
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
# One width for each signature pair channel, west to east. Each gives the wires that leave its
# pair 60% of the vertical tracks left after the capacity cuts, at the larger count of release 2.0
# and a dry run of this outline (608, 646 and 411 wires). Their mouths are kept free of cells in
# global placement.
set pair_channels {290.0 305.0 195.0}
set channel_mouth_depth 40.0
set lane_memory_gap 60.0

# pins
set pin_layer_ns Metal2
set pin_layer_ew Metal3
set event_pitch 1.26
# The pins keep release 2.0's order along each edge.
set pin_order_reference doc/pin_order_4lane.csv

# port cells
# The event bus registers stand beside their pins and every data port has a buffer at its pin, so
# that no timing view hides a wire behind a pin. No cell on a port net may stand farther than
# port_reach from the pin.
set port_registers {event_in event_out}
set port_buffer_cell sg13g2_buf_4
set port_reach 100.0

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
set reset_tree_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
# Tree nets reach no farther than 500 um and leaves are driven by buf_8, so that the repair's
# crosstalk estimate names none once routed; the levels and the tree bound stay. The signature's
# six pins lie in two groups far apart under a tree of two levels: at 600 um, where the four-lane
# trial t4 was clean (the run record Reset tree crosstalk), its second root net read 0.62 of the
# supply (run compact_r4), and at 500 um with buf_4 leaves one leaf net read 0.63 (compact_r5).
set reset_tree_reach 500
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
# each, their wires met on Metal2 at the pins of the east-facing signature memories and the router
# left the markers (runs compact_r1 and compact_r2).
set memory_tie_pairs {{A_BIST_CLK A_BIST_MEN}}
set cap_margin 20
set setup_margin 0.0
# Placement is repaired to 0.3 ns, the margin of the tree stage: at zero, the P and Q stage stood
# 0.681 ns below the logarithm stage placed (run compact_r3).
set placement_setup_margin 0.3

# clock tree
# IHP's Liberty limits every pin to a fanout of 8, clock pins too.
set clock_cluster_size 8
# A leaf cluster stays narrower than a memory, so that no leaf net spans one.
set clock_cluster_diameter 60
set clock_max_skew 0.15
set clock_sink_slew 0.15
set memory_clock_buffer sg13g2_buf_8
# Routing raises the mean lead by 0.13 to 0.15 ns over the tree stage's estimate, and the SRAMs
# spread over 0.21 ns routed (runs compact_r17 and lane4_r10). At an aim of 1.0 ns the lane SRAMs
# routed at up to 1.218 ns (compact_r17); the lower aim centres them in the window below.
set memory_lead_aim 0.91
set memory_lead_cell sg13g2_buf_8
set memory_lead_step 0.15
set memory_lead_steps 8
# The memory tree's long branches get strong cells alone, for a sharp edge at the memory pins.
set memory_clock_cells {sg13g2_buf_8 sg13g2_buf_16}
set memory_lead_slow {0.8 1.2}
set memory_lead_fast 0.2
set hold_margin 0.1
# Setup is repaired once more behind the tree stage's last slew mend, as in release 2.0, but to
# 0.3 ns. At release 2.0's 0.5 ns the repair resized 54,577 cells on placement estimates, lifted
# the short stages 9 and 10 to +0.9 ns for good and left the routed lane stages 0.755 ns apart
# (run compact_ct1); the routed repair below lifts the stages that routing slows instead.
set tree_setup_margin 0.3

# global route
# Capacity cuts by layer, release 2.0's, kept low because its floorplan overflowed at the
# heavier cuts that shorten detailed routing on IHP.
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
# The repair's own extraction has no corner scale, while sign-off times the slow corner with 12%
# more wire capacitance (three-lane runs closure_r1 and r2). At 0.5 ns over zero it brings the
# routed lane stages to within 0.364 ns and setup to +0.302 ns, against 0.755 ns and +0.181 ns at
# release 2.0's 0.3 ns with its tree margin (runs compact_ct2 and compact_ct1).
set eco_setup_margin 0.5
set eco_route_time_limit 2400
# A Metal2 spacing marker between the net of signature SRAM 0's A_DOUT[35] and a tie net beside
# the pin, which the route finish left (run compact_r20), clears when the net is routed again.
set eco_reroute_nets {_000365_}

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Sign-off times one extraction with its capacitance scaled by corner, max RC at slow and min at fast.
set capacitance_scale {slow 1.12 fast 0.88}

# stage balance
# The compact lane has no register closing stage 5.
set lane_stages {1 2 3 4 6 7 8 9 10}

# pictures
set picture_width 700

# supply drop
set supply_voltage 1.2
set data_activity 0.1
set chip_strap_pitch 200.0
set chip_strap_offset 50.0
set feed_size 2.0
