set previous_stage floorplan
source flow/open.tcl
source flow/plan.tcl

# The plan lists the memory places, the channel regions with their member cells, the halos and the
# Metal1 lining of each memory's pin edge, in the order in which they are made.
set block [ord::get_db_block]
set members 0
foreach record [read_plan macros] {
    set fields [lassign $record kind]
    switch $kind {
        macro {
            lassign $fields name orient x y
            place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
            puts [format "macro %-50s %-4s %9.2f %9.2f" $name $orient $x $y]
        }
        channel {
            lassign $fields name x_low y_low x_high y_high
            set region [odb::dbRegion_create $block $name]
            $region setRegionType EXCLUSIVE
            odb::dbBox_create $region $x_low $y_low $x_high $y_high
            odb::dbGroup_create $region $name
        }
        member {
            lassign $fields group name
            [$block findGroup $group] addInst [plan_inst $name]
            incr members
        }
        halo {
            lassign $fields name halo
            set inst [plan_inst $name]
            odb::dbBox_create $inst $halo $halo $halo $halo
            $inst setPlacementStatus FIRM
        }
        mouth {
            lassign $fields x_low y_low x_high y_high
            set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
            $blockage setSoft
        }
        blockage {
            lassign $fields layer x_low y_low x_high y_high
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x_low $y_low $x_high $y_high
        }
        default {
            error "unknown record $kind in the macro plan"
        }
    }
}
puts "channels: $members cells at the pulse list pins"
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/macros.odb
