set previous_stage pdn
source flow/open.tcl

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# read registers at their memory data pins
source flow/channel_cells.tcl
place_read_registers

# scan chains by location
source flow/scan_stitch.tcl

write_db $build_dir/global_place.odb
