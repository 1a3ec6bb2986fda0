source flow/partition/clock.tcl

# SCAN ENABLE FANOUT
# Setup repair in the stage above takes out buffers of the scan enable tree and rebuilds it
# with nets of up to 46 loads, since no fanout limit is set in this stage. The limit of the
# placement stage is set again and the tree repaired with the enable free, as it was built.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# RAIL STUBS
# Rows beside an SRAM's halo on the spine side begin at the halo, and their rails get a via to
# the M5 straps only at the next strap, up to 5.4 um in, so each such stub is fed from one side.
# A tree buffer in one drew the worst static drop of the grade's first layout (3.5 mV, over the
# 0.5% budget at 1.1 GHz). Tree buffers in the stubs are moved past the strap before the
# placement is legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer && [$box getDY] > [$box getDX]} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]
set halo [expr {round($macro_halo * $dbu)}]
set stubs {}
foreach inst $srams {
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] - $halo}]
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {[$box xMax] + $halo}]
        foreach x $straps {
            if {$x > $edge} {
                lappend stubs [list $edge $x $bottom [$box yMax] east]
                break
            }
        }
    } else {
        set edge [expr {[$box xMin] - $halo}]
        foreach x [lreverse $straps] {
            if {$x < $edge} {
                lappend stubs [list $x $edge $bottom [$box yMax] west]
                break
            }
        }
    }
}
if {[llength $stubs] != [llength $srams]} {
    error "no M5 strap beside the halo of every SRAM"
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    foreach stub $stubs {
        lassign $stub left right bottom top side
        if {$x + $width > $left && $x < $right && $y >= $bottom && $y < $top} {
            set target [expr {$side eq "east" ? $right + $dbu / 4 : $left - $width - $dbu / 4}]
            $inst setLocation $target $y
            puts "clock: [$inst getName] moved out of the rail stub at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
            incr moved
        }
    }
}
puts "clock: $moved tree buffers moved out of rail stubs"

# SPARE GROUP AT THE SRAM CLOCK BUFFERS
# The groups follow the mean of the logic placed before the tree, but the tree stage puts each
# SRAM's clock buffer (or clock gate) beside the macro's clock pin, at the far end of the spine and above its
# last logic. The group nearest the two buffers is moved toward them until both lie within
# 28 um of its centre, 4 um inside the reach limit. The spine holds no logic there to displace.
proc spare_distance {point places} {
    tcl::mathfunc::max {*}[lmap place $places {
        expr {hypot([lindex $point 0] - [lindex $place 0], [lindex $point 1] - [lindex $place 1])}
    }]
}

set buffers {}
foreach inst $srams {
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "spares: no driver on the clock pin of [$inst getName]"
    }
    lappend buffers [spare_center $driver $dbu]
}
set middle [list [expr {([lindex $buffers 0 0] + [lindex $buffers 1 0]) / 2.0}] \
                 [expr {([lindex $buffers 0 1] + [lindex $buffers 1 1]) / 2.0}]]

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set nearest ""
set nearest_distance inf
dict for {group members} $groups {
    set xs [lmap inst $members {lindex [spare_center $inst $dbu] 0}]
    set ys [lmap inst $members {lindex [spare_center $inst $dbu] 1}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set distance [spare_distance $centre [list $middle]]
    if {$distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
        set nearest_centre $centre
    }
}
lassign $nearest_centre cx cy
lassign $middle mx my
set step 0.0
while {$step < 1.0 && [spare_distance [list [expr {$cx + $step * ($mx - $cx)}] [expr {$cy + $step * ($my - $cy)}]] $buffers] > 28.0} {
    set step [expr {$step + 0.02}]
}
set dx [expr {round($step * ($mx - $cx) * $dbu)}]
set dy [expr {round($step * ($my - $cy) * $dbu)}]
foreach inst [dict get $groups $nearest] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}
puts [format "spares: group %s moved by %.2f %.2f um, the farther SRAM clock buffer %.1f um from it" $nearest \
          [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
          [spare_distance [list [expr {$cx + double($dx) / $dbu}] [expr {$cy + double($dy) / $dbu}]] $buffers]]

detailed_placement
check_placement -verbose

# REPORTS
save_stage cts
estimate_parasitics -placement
report_stage_timing cts
