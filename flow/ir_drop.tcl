# settings of the block being built, those of the three-lane block unless the make include names others
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

# Power and drop are judged at the typical corner.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
set lef_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    lappend lef_resistance [$layer getName] [$layer getResistance]
}
define_corners typical
read_liberty -corner typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $memory_masters {
    read_liberty -corner typical $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

set build_dir $::env(FLOW_BUILD)
read_db $build_dir/final.odb

# The database keeps the layer resistances that setRC.tcl gave the estimates (Metal1 ten times
# the kit's sheet resistance, vias a tenth), so the technology LEF's are put back for the grid.
foreach {name ohms} $lef_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set reports $build_dir/reports
file mkdir $reports

# power
# Every data net toggles at an assumed rate. That rate also runs every gated clock branch and
# every memory each cycle, so an instance listed in INSTANCE_POWER (the per-instance table of a
# sign-off power run on the workload) takes its power from there instead.
set_power_activity -global -activity $data_activity
set_power_activity -input -activity $data_activity
report_power > $reports/power.rpt
set total_power [lindex [sta::design_power [lindex [sta::scenes] 0]] 3]
set power_source [format "data activity %.2f" $data_activity]
if {[info exists ::env(INSTANCE_POWER)]} {
    set workload [dict create]
    set file [open $::env(INSTANCE_POWER)]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        dict set workload $name $total
    }
    close $file
    set scene [lindex [sta::scenes] 0]
    set total_power 0.0
    set listed 0
    set assumed 0
    foreach instance [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $instance]]
        if {[dict exists $workload $name]} {
            set watts [dict get $workload $name]
            set_pdnsim_inst_power -inst [get_full_name $instance] -power $watts -corner typical
            incr listed
        } else {
            set watts [lindex [sta::instance_power $instance $scene] 3]
            incr assumed
        }
        set total_power [expr {$total_power + $watts}]
    }
    set power_source "workload table for $listed instances, data activity $data_activity for $assumed"
}
puts [format "power: %.1f mW, %s" [expr {$total_power * 1e3}] $power_source]

# Feed points lie where the chip's TopMetal2 straps cross the block's TopMetal1 pins. The chip
# straps run east to west, VDD and VSS alternating at half their pitch.
set block [ord::get_db_block]
set summary [open $reports/ir_drop.rpt w]
puts $summary [format "power %.1f mW (%s), TopMetal1 pitch %.1f um, chip TopMetal2 pitch %.1f um" \
    [expr {$total_power * 1e3}] $power_source $strap_pitch_top $chip_strap_pitch]
set sources [open $reports/power_sources.toml w]
puts $sources "\[power\]"
foreach {net offset volts} [list VDD 0.0 $supply_voltage VSS [expr {$chip_strap_pitch / 2}] 0.0] {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
            set low [ord::dbu_to_microns [$box yMin]]
            set high [ord::dbu_to_microns [$box yMax]]
            for {set y [expr {$chip_strap_offset + $offset}]} {$y < $high} {set y [expr {$y + $chip_strap_pitch}]} {
                if {$y > $low} { lappend points [list $x $y] }
            }
        }
    }
    set file [open $build_dir/$net.vsrc w]
    foreach point $points {
        puts $file [format "%.3f,%.3f,%.1f,%.2f" {*}$point $feed_size $volts]
    }
    close $file
    puts $sources "sources.$net = \["
    foreach point $points {
        puts $sources [format "  \[\"TopMetal1\", %.3f, %.3f\]," {*}$point]
    }
    puts $sources "\]"

    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -corner typical -vsrc $build_dir/$net.vsrc \
        -voltage_file $reports/ir_$net.csv -error_file $reports/ir_${net}_errors.rpt

    # worst pin of the net
    set worst 0.0
    set place ""
    set file [open $reports/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set place "$instance at ($x, $y)"
        }
    }
    close $file
    set line [format "%s: %d feed points, worst drop %.2f mV (%.2f%% of %.2f V), %s" $net [llength $points] \
        [expr {$worst * 1e3}] [expr {100 * $worst / $supply_voltage}] $supply_voltage $place]
    puts $line
    puts $summary $line
}
close $sources
close $summary
