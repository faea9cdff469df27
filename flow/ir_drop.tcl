source flow/settings.tcl

# Power and drop are judged at the typical corner.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
define_corners typical
read_liberty -corner typical $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $memory_masters {
    read_liberty -corner typical $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

set build_dir $::env(FLOW_BUILD)
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set reports $build_dir/reports
file mkdir $reports

# power
# Until the workload's activity is read, every data net toggles at an assumed rate.
set_power_activity -global -activity $data_activity
set_power_activity -input -activity $data_activity
report_power > $reports/power.rpt
set total_power [lindex [sta::design_power [lindex [sta::scenes] 0]] 3]
puts [format "power: %.1f mW at a data activity of %.2f" [expr {$total_power * 1e3}] $data_activity]

# Feed points lie where the chip's TopMetal2 straps cross the block's TopMetal1 pins. The chip
# straps run east to west, VDD and VSS alternating at half their pitch.
set block [ord::get_db_block]
set summary [open $reports/ir_drop.rpt w]
puts $summary [format "power %.1f mW, data activity %.2f, TopMetal1 pitch %.1f um, chip TopMetal2 pitch %.1f um" \
    [expr {$total_power * 1e3}] $data_activity $strap_pitch_top $chip_strap_pitch]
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
