set previous_stage pins
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin, same name and pins, test pins on scan_en
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $old_master]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $old_master]] $name]
    if {$group ne "NULL"} { $group addInst $inst }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

write_db $build_dir/scan.odb
