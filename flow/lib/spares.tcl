# Spare cell groups for metal-only changes. The settings come from the level's setup:
# spare_groups (number of groups), spare_mix ({kind master count} for the logic),
# spare_flop and spare_ties (low and high masters), spare_seeds (patterns of the units that
# each seed a group) and spare_clocks (clock ports whose registers get a spare flop).

# Centre of an instance in microns
proc spare_center {inst dbu} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_nearest {centers x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# Group centres follow the placed logic. A group starts at the centre of each seed unit, the
# others start at the cells farthest from every centre so far, and Lloyd's iterations then
# move each centre to the middle of the cells nearest to it. The reach is the largest distance
# from a logic cell to its group's centre.
proc spare_centers {cells seeds count} {
    set centers {}
    foreach seed $seeds {
        lassign $seed pattern x y
        lappend centers [list $x $y]
    }
    while {[llength $centers] < $count} {
        set far {}
        set far_distance -1
        foreach cell $cells {
            lassign $cell inst x y
            set distance [lindex [spare_nearest $centers $x $y] 1]
            if {$distance > $far_distance} {
                set far [list $x $y]
                set far_distance $distance
            }
        }
        lappend centers $far
    }

    for {set iteration 0} {$iteration < 50} {incr iteration} {
        set sums [lrepeat [llength $centers] {0.0 0.0 0}]
        foreach cell $cells {
            lassign $cell inst x y
            set index [lindex [spare_nearest $centers $x $y] 0]
            lassign [lindex $sums $index] sx sy n
            lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved 0.0
        set next {}
        foreach sum $sums center $centers {
            lassign $sum sx sy n
            if {$n == 0} {
                lappend next $center
                continue
            }
            set new [list [expr {$sx / $n}] [expr {$sy / $n}]]
            set moved [expr {max($moved, hypot([lindex $new 0] - [lindex $center 0], [lindex $new 1] - [lindex $center 1]))}]
            lappend next $new
        }
        set centers $next
        if {$moved < 0.05} break
    }

    # A mean of cells along two channels can fall inside a partition, so each centre moves to
    # the nearest cell of the level.
    set snapped {}
    foreach center $centers {
        lassign $center cx cy
        set best $center
        set best_distance inf
        foreach cell $cells {
            lassign $cell inst x y
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
        lappend snapped $best
    }
    return $snapped
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

proc insert_spares {} {
    global spare_groups spare_mix spare_flop spare_ties spare_seeds spare_clocks reports_dir
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # LOGIC CELLS
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
        lappend cells [list $inst {*}[spare_center $inst $dbu]]
    }

    # SEEDS
    set seeds {}
    foreach pattern $spare_seeds {
        set xs {}
        set ys {}
        foreach cell $cells {
            lassign $cell inst x y
            if {[string match $pattern [$inst getName]]} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            error "spares: no placed cell matches the seed $pattern"
        }
        lappend seeds [list $pattern [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set centers [spare_centers $cells $seeds $spare_groups]

    # CLOCKS OF EACH GROUP
    # A group gets one spare flop for each clock that has registers among its cells.
    set register_clock [dict create]
    foreach clock $spare_clocks {
        foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
            dict set register_clock [get_full_name $register] $clock
        }
    }
    set group_clocks [lrepeat [llength $centers] {}]
    set reach 0.0
    foreach cell $cells {
        lassign $cell inst x y
        lassign [spare_nearest $centers $x $y] index distance
        set reach [expr {max($reach, $distance)}]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $register_clock $name]} {
            set clock [dict get $register_clock $name]
            if {$clock ni [lindex $group_clocks $index]} {
                lset group_clocks $index [lsort [concat [lindex $group_clocks $index] $clock]]
            }
        }
    }

    # GROUPS
    # Every input is tied low and every output is left open. The logic cells and ties are
    # dont_touch so that no repair resizes, buffers or removes them. A flop is clocked from its
    # clock port until the tree is built.
    lassign $spare_ties tie_low tie_high
    set report [open $reports_dir/spares.rpt w]
    set total 0
    set group 0
    foreach center $centers clocks $group_clocks {
        lassign $center x y
        set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        set instances {}
        set low_net [odb::dbNet_create $block spare_${group}_low]
        set low [odb::dbInst_create $block [$db findMaster $tie_low] spare_${group}_tielo]
        spare_connect $low L $low_net
        set high [odb::dbInst_create $block [$db findMaster $tie_high] spare_${group}_tiehi]
        lappend instances $low $high

        foreach {kind master count} $spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low_net
                    }
                }
                lappend instances $inst
            }
        }
        foreach clock $clocks {
            set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${group}_flop_$clock]
            foreach iterm [$flop getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                    $iterm connect $low_net
                }
            }
            spare_connect $flop CLK [[$block findBTerm $clock] getNet]
            lappend instances $flop
        }

        # A group that stands in a placement region joins that region's cells, or the
        # legalizer would move it out of the fence.
        set region_group NULL
        foreach candidate [$block getGroups] {
            set region [$candidate getRegion]
            if {$region eq "NULL"} continue
            foreach box [$region getBoundaries] {
                if {[$box xMin] <= [lindex $location 0] && [lindex $location 0] <= [$box xMax]
                    && [$box yMin] <= [lindex $location 1] && [lindex $location 1] <= [$box yMax]} {
                    set region_group $candidate
                }
            }
        }

        foreach inst $instances {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            if {$region_group ne "NULL"} {
                $region_group addInst $inst
            }
            if {![string match *_flop_* [$inst getName]]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        set_dont_touch [get_nets spare_${group}_low]
        puts $report [format "group %d at %.2f %.2f cells %d clocks %s region %s" $group $x $y [llength $instances] \
                          [expr {[llength $clocks] ? [join $clocks ,] : "none"}] \
                          [expr {$region_group eq "NULL" ? "none" : [$region_group getName]}]]
        incr total [llength $instances]
        incr group
    }
    puts $report [format "spares %d groups %d reach %.2f" $total [llength $centers] $reach]
    close $report
    puts [format "spares: %d cells in %d groups, reach %.2f um at placement" $total [llength $centers] $reach]
    global_connect
}

# Spare flop clocks. Given to the tree builder as sinks, the 15 flops of a partition changed its
# clustering from some 50 registers a leaf to some 17 and doubled the tree (50 to 116 buffers).
# So the flops are taken off the clock before the tree is built, and each is hung afterwards on
# the ungated leaf net of the register nearest to it, so that its clock arrives with theirs and
# the leaf gains little wire.
proc detach_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop_* [$inst getName]]} {
            [$inst findITerm CLK] disconnect
        }
    }
}

proc hang_spare_flops {} {
    global spare_clocks
    set block [ord::get_db_block]
    foreach clock $spare_clocks {
        # Registers on ungated leaves: nets reached from the port through buffers and inverters
        set registers {}
        set nets [list [[$block findBTerm $clock] getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm D] ne "NULL"
                          && ![string match spare_* [$inst getName]]} {
                    lappend registers [list $net {*}[$inst getLocation]]
                }
            }
        }
        if {[llength $registers] == 0} {
            error "spares: no ungated leaf net of $clock drives a register"
        }

        # Each flop joins the leaf of the register nearest to it, which adds the least wire.
        foreach inst [$block getInsts] {
            if {![string match spare_*_flop_$clock [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set best {}
            set best_distance inf
            foreach register $registers {
                lassign $register net register_x register_y
                set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            [$inst findITerm CLK] connect $best
            puts [format "spares: %s on %s, %.1f um from a register on it" [$inst getName] [$best getName] \
                      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        }
    }
}
