# Applies a patch written by the ECO scripts to the open database: nets, cells at their first
# places, and pin connections. Returns the nets of the routed design whose pins changed.
proc apply_patch {path} {
    set block [ord::get_db_block]
    set touched {}
    set created {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set kind [lindex $line 0]
        switch $kind {
            net {
                set name [lindex $line 1]
                if {[$block findNet $name] ne "NULL"} {
                    error "eco: net $name already exists"
                }
                odb::dbNet_create $block $name
                lappend created $name
            }
            cell {
                lassign [lrange $line 1 end] name master_name x y
                # The database keeps brackets of flattened names escaped, as the netlist reader
                # stores them, so that the writers do not take them for bus bits.
                set name [string map {[ \\[ ] \\]} $name]
                set master [[ord::get_db] findMaster $master_name]
                if {$master eq "NULL"} {
                    error "eco: no master $master_name"
                }
                if {[$block findInst $name] ne "NULL"} {
                    error "eco: instance $name already exists"
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
                $inst setPlacementStatus PLACED
            }
            connect - disconnect {
                lassign [lrange $line 1 end] name pin net_name
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco: no instance $name"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "eco: no pin $pin on $name"
                }
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "eco: no net $net_name"
                }
                if {$kind eq "connect"} {
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                    $iterm connect $net
                } else {
                    if {[$iterm getNet] ne $net} {
                        error "eco: $name/$pin is not on $net_name"
                    }
                    $iterm disconnect
                }
                if {[lsearch -exact $created $net_name] < 0} {
                    lappend touched $net_name
                }
            }
            default {
                error "eco: unread patch line: $line"
            }
        }
    }
    close $stream
    return [lsort -unique $touched]
}
