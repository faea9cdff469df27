# design
set design garble_resolver
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# floorplan
# Standard cell area in um2 that sizes the core: the placed area of a first layout, scan flops
# and repair buffers included, macros excluded. It is frozen with the outline.
set cell_area 1899514
set utilization 0.62
set aspect 1.6
set core_margin 10.0
set site CoreSite
set site_width 0.48
set row_height 3.78

# regions, west to east, as shares of the core width
set region_names {front_end lanes back_end}
set region_shares {0.370 0.475 0.155}
set event_band 200.0

# macros
set macro_halo 20.0
set pair_channel 90.0

# pins
set pin_layer_ns Metal2
set pin_layer_ew Metal3
set event_pitch 1.26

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

# repair
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
