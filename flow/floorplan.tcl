source flow/open.tcl

# core from the cell and macro areas
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(round(sqrt($core_area * $aspect) / $site_width))}]
set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2, $sites sites by $rows rows"

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/floorplan.odb
