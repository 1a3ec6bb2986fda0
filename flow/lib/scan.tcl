proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc bterm_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Remove the cells that drove a net which now has no reader, such as the tie and
# buffer that held a scan output low in the RTL.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Each flop becomes its scan twin under the same name. The twins of the kit have the
# same edge and the same QN polarity, so D, CLK and QN move over unchanged.
proc swap_scan_flops {scan_map exclude} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach register [all_registers -edge_triggered] {
        set name [get_full_name $register]
        set inst [$block findInst $name]
        if {[matches_any $name $exclude] || [[$inst getMaster] isBlock]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        set scan_name ""
        dict for {plain scan} $scan_map {
            if {[string match ${plain}_* $master_name]} {
                set scan_name $scan[string range $master_name [string length $plain] end]
            }
        }
        if {$scan_name eq ""} {
            error "flop $name ($master_name) has no scan twin"
        }
        set scan_master [$db findMaster $scan_name]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# Chains are cut from the flops sorted by x, and each chain snakes through its
# stripe in rows of flops, so neighbours on the chain are neighbours on the die.
proc stitch_scan_chains {count limit exclude band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL" || [matches_any [$inst getName] $exclude]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total > $count * $limit} {
        error "scan: $total flops do not fit $count chains of $limit"
    }

    set flops [lsort -integer -index 1 $flops]
    set scan_enable [bterm_net $block scan_en]
    set band [expr {int($band_height * $dbu)}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $flops $first $last]
        set ordered {}
        foreach flop $stripe {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $inst $row $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]

        set net [bterm_net $block "scan_in\[$chain\]"]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            [$inst findITerm SE] connect $scan_enable
            set net [output_net $block [$inst findITerm QN]]
        }

        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            remove_dead_drivers $old
        }
        if {[llength [$net getBTerms]] > 0} {
            error "scan: chain $chain ends on a flop that already drives a port"
        }
        $bterm connect $net
        puts "scan: chain $chain has [llength $ordered] flops"
    }
    return $total
}
