source flow/settings.tcl
set build_dir $::env(FLOW_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_def $build_dir/metal.def
write_db $build_dir/eco.odb
