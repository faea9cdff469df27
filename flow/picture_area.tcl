source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

save_image -area $::env(PICTURE_AREA) -width $picture_width $::env(PICTURE_PNG)
