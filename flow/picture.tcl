# settings of the block being built, those of the three-lane block unless the make include names others
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

save_image -width $picture_width $::env(PICTURE_PNG)
