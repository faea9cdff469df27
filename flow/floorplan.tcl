source flow/open.tcl
source flow/plan.tcl

# die and core from the plan
foreach record [read_plan floorplan] {
    switch [lindex $record 0] {
        die { set die_box [lrange $record 1 end] }
        core { set core_box [lrange $record 1 end] }
    }
}
puts "floorplan: die $die_box, core $core_box"
initialize_floorplan -site $site -die_area $die_box -core_area $core_box

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/floorplan.odb
