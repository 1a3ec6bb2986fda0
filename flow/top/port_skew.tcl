source flow/top/setup.tcl
source flow/lib/stage.tcl

set eco_dir $::env(ECO_DIR)
set start_dir $::env(START_DIR)
set reports_dir $eco_dir/reports
file mkdir $reports_dir

# HOLD TARGET
# Each failing endpoint gets enough delay buffers to reach this hold slack at FF and at TT, on
# the sign-off's parasitics of the start. The first buffer gains least: its sharp output raises
# the register's hold time by up to 7 ps where the old net arrived slowly, and a trial on this
# top gained 5.7 to 17.3 ps at FF with one buffer and 19.7 to 27.9 ps with two. So the first
# buffer is credited with 5.5 ps and each further one with 12 ps at FF, 8 and 16 ps at TT.
# Endpoints left alone can lose up to 1.1 ps where a net that they share is routed anew, so the
# target stands 3 ps above zero.
set hold_target 3.0
set first_credit {FF 5.5 TT 8.0}
set next_credit {FF 12.0 TT 16.0}
set buffer_master_name BUFx2_ASAP7_75t_R
set most_buffers 4

proc buffers_for {corner need} {
    global first_credit next_credit
    set first [dict get $first_credit $corner]
    if {$need <= $first} {
        return 1
    }
    expr {1 + int(ceil(($need - $first) / [dict get $next_credit $corner]))}
}

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $lib_files $macro_libs] {
    read_liberty $lib
}

# START DATABASE
# The make rule has checked that the start's DEF is the one that the release 1.1 sign-off read.
read_db $start_dir/final.odb
set ::clock_tree_built 1
set sdc_files {constraints/dpd_top.func.sdc constraints/dpd_top.port_skew.sdc}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]
set buffer_master [[ord::get_db] findMaster $buffer_master_name]

# Timing reports print names without the escapes that the database keeps.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# FAILING ENDPOINTS
# One list a corner, written by a timing session of that corner alone: endpoint pin, hold
# slack, setup slack, launch clock, capture clock, startpoint.
set buffers_needed [dict create]
set groups [dict create]
foreach corner {FF TT} {
    set handle [open $::env(ENDPOINTS_$corner)]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line pin hold setup launch capture start
        if {$hold >= $hold_target} {
            continue
        }
        set count [buffers_for $corner [expr {$hold_target - $hold}]]
        if {![dict exists $buffers_needed $pin] || [dict get $buffers_needed $pin] < $count} {
            dict set buffers_needed $pin $count
        }
        set from [expr {[string match */* $start] ? [lindex [split [string map {\\ {}} $start] .] 0] : "port"}]
        set to [lindex [split $pin .] 0]
        dict set groups $pin "$launch $capture $from $to"
    }
    close $handle
}
if {[dict size $buffers_needed] == 0} {
    error "eco: no endpoint below $hold_target ps of hold slack"
}

set group_counts [dict create]
dict for {pin count} $buffers_needed {
    if {$count > $most_buffers} {
        error "eco: $pin needs $count buffers, more than $most_buffers"
    }
    dict incr group_counts [dict get $groups $pin]
}
dict for {group count} $group_counts {
    puts "eco: group $group: $count endpoints"
}
set total [tcl::mathop::+ {*}[dict values $buffers_needed]]
puts "eco: [dict size $buffers_needed] endpoints, $total buffers"

# Pins of every net before the edit, to find the nets that it changes.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }]]
    }
    return $pins
}

set before [net_pins $block]
global_route -start_incremental

# FREE SITES
# A buffer takes a run of filler cells near its register, and only the fillers under it are
# taken out, so every cell of the start stays where it is. A wire on M1 that touched a new
# cell's pins or obstructions would have to move, so such sites are skipped. Fillers, runs and
# wires are gathered once, for the window round all the endpoints.
set window [expr {20 * $dbu}]
set spacing 40
set xs {}
set ys {}
dict for {pin count} $buffers_needed {
    set box [[dict get $instances [file dirname $pin]] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set area_x0 [expr {[tcl::mathfunc::min {*}$xs] - $window}]
set area_x1 [expr {[tcl::mathfunc::max {*}$xs] + $window}]
set area_y0 [expr {[tcl::mathfunc::min {*}$ys] - $window}]
set area_y1 [expr {[tcl::mathfunc::max {*}$ys] + $window}]
set row_height [$buffer_master getHeight]

# fillers by row
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMin] < $area_y0 || [$box yMin] > $area_y1} {
        continue
    }
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# runs of abutting fillers by row: {start end {fillers}}. Rows broken by the partitions share
# their height, and each height is gathered once.
set rows [dict create]
set runs [dict create]
foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {![dict exists $fillers $row_y] || [dict exists $rows $row_y]} {
        continue
    }
    dict set rows $row_y $row
    set run {}
    foreach filler [lsort -integer -index 0 [dict get $fillers $row_y]] {
        lassign $filler start end
        if {[llength $run] > 0 && $start == [lindex $run 1]} {
            lset run 1 $end
            lset run 2 [concat [lindex $run 2] [list $filler]]
            continue
        }
        if {[llength $run] > 0} {
            dict lappend runs $row_y $run
        }
        set run [list $start $end [list $filler]]
    }
    dict lappend runs $row_y $run
}

# M1 shapes of signal wires by row, widened by the spacing
set wires [dict create]
set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set on_m1 [expr {[[$via getBottomLayer] getName] eq "M1"}]
        } else {
            set on_m1 [expr {[[$shape getTechLayer] getName] eq "M1"}]
        }
        if {!$on_m1} {
            continue
        }
        set first [expr {int(floor(([$shape yMin] - $spacing - $row_origin) / double($row_height)))}]
        set last [expr {int(floor(([$shape yMax] + $spacing - $row_origin) / double($row_height)))}]
        for {set step $first} {$step <= $last} {incr step} {
            set row_y [expr {$row_origin + $step * $row_height}]
            if {[dict exists $rows $row_y]} {
                dict lappend wires $row_y [list [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
                                               [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]]
            }
        }
    }
}

# M1 pin and obstruction shapes of the buffer, for each row orientation
set buffer_shapes [dict create]
foreach orient {R0 MX} {
    set boxes [$buffer_master getObstructions]
    foreach mterm [$buffer_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set result {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
            continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} {
            lassign [list [expr {$row_height - $y1}] [expr {$row_height - $y0}]] y0 y1
        }
        lappend result [list [$box xMin] $y0 [$box xMax] $y1]
    }
    dict set buffer_shapes $orient $result
}

proc site_clear {row_y orient position} {
    global wires buffer_shapes
    if {![dict exists $wires $row_y]} {
        return 1
    }
    foreach cell_box [dict get $buffer_shapes $orient] {
        lassign $cell_box x0 y0 x1 y1
        set x0 [expr {$position + $x0}]
        set x1 [expr {$position + $x1}]
        set y0 [expr {$row_y + $y0}]
        set y1 [expr {$row_y + $y1}]
        foreach wire [dict get $wires $row_y] {
            lassign $wire wx0 wy0 wx1 wy1
            if {$wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} {
                return 0
            }
        }
    }
    return 1
}

# Nearest clear site to a point, searched in growing squares. The run that it takes is split.
proc place_near {inst x y} {
    global rows runs buffer_master dbu
    set width [$buffer_master getWidth]
    foreach reach {3 6 12 20} {
        set reach [expr {$reach * $dbu}]
        set candidates {}
        dict for {row_y row_runs} $runs {
            set row [dict get $rows $row_y]
            set centre_y [expr {$row_y + [$buffer_master getHeight] / 2}]
            if {abs($centre_y - $y) > $reach} {
                continue
            }
            set site [[$row getSite] getWidth]
            foreach run $row_runs {
                lassign $run start end
                if {$end < $x - $reach || $start > $x + $reach} {
                    continue
                }
                for {set position $start} {$position + $width <= $end} {incr position $site} {
                    set distance [expr {abs($position + $width / 2 - $x) + abs($centre_y - $y)}]
                    if {$distance <= 2 * $reach} {
                        lappend candidates [list $distance $row_y $position]
                    }
                }
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance row_y position
            set orient [[dict get $rows $row_y] getOrient]
            if {[site_clear $row_y $orient $position]} {
                take_site $inst $row_y $orient $position
                return $distance
            }
        }
    }
    error "eco: no free site within 20 um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [$inst getName]"
}

proc take_site {inst row_y orient position} {
    global runs buffer_master
    set width [$buffer_master getWidth]
    set kept {}
    foreach run [dict get $runs $row_y] {
        lassign $run start end run_fillers
        if {$end <= $position || $start >= $position + $width} {
            lappend kept $run
            continue
        }
        set left {}
        set right {}
        foreach filler $run_fillers {
            lassign $filler filler_start filler_end filler_inst
            if {$filler_end <= $position} {
                lappend left $filler
            } elseif {$filler_start >= $position + $width} {
                lappend right $filler
            } else {
                odb::dbInst_destroy $filler_inst
            }
        }
        # Sites freed beside the buffer stay usable; fill goes back into them at the end.
        if {$position > $start} {
            lappend kept [list $start $position $left]
        }
        if {$end > $position + $width} {
            lappend kept [list [expr {$position + $width}] $end $right]
        }
    }
    dict set runs $row_y $kept
    $inst setOrient $orient
    $inst setLocation $position $row_y
    $inst setPlacementStatus PLACED
}

# DELAY BUFFERS
# The chain goes between the register input and its net, and each buffer takes the clear site
# nearest to the register.
set index 0
set distances {}
foreach pin [lsort [dict keys $buffers_needed]] {
    set count [dict get $buffers_needed $pin]
    set inst [dict get $instances [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    set net [$iterm getNet]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: $pin is not connected"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    for {set step 0} {$step < $count} {incr step} {
        set name port_skew_hold_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lappend distances [place_near $buffer $x $y]
        set net $output
        incr index
    }
    $iterm connect $net
}
set distances [lsort -integer $distances]
puts [format "eco: %d buffers placed, median %.2f um and at most %.2f um from their register pin" $index \
          [expr {[lindex $distances [expr {[llength $distances] / 2}]] / double($dbu)}] \
          [expr {[lindex $distances end] / double($dbu)}]]
check_placement -verbose

# REROUTE
# Every net whose pins changed is routed anew: the nets that lost a register input, and the
# buffers' own nets.
set after [net_pins $block]
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [llength $changed] nets to route"
global_route -end_incremental

# The router moves wires that stand in the way of new ones. Every other wire near the changed
# nets is therefore held as a special wire of the same shapes, which the router takes as fixed,
# while its own wire is detached. Both are put back once the route is done.
set margin [expr {15 * $dbu}]
set changed_names [dict create]
set region {}
foreach net $changed {
    dict set changed_names [$net getName] 1
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set held {}
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed_names [$net getName]]} {
        continue
    }
    set box [$wire getBBox]
    set near 0
    foreach area $region {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
}
puts "eco: [llength $held] nets held with $held_shapes shapes"

set drc_report $reports_dir/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco drc_violations $violations"
if {$violations > 0} {
    error "eco: detailed routing left $violations violations, listed in $drc_report"
}

# FILL
# The start database was read from a DEF, which carries no supply connection rules, so they
# are given again for the buffers and the new fill.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "eco: $unconnected supply pins are on no net"
}

set row_length {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_length [$box yMin] [$box dx]
}
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict incr covered [$box yMin] [$box dx]
}
set gaps 0
dict for {y length} $row_length {
    if {![dict exists $covered $y] || [dict get $covered $y] < $length} {
        incr gaps
    }
}
if {$gaps > 0} {
    error "eco: $gaps row heights have empty sites"
}

# ROUTED DATABASE
# A router restart moves even the detached wires, so the next step puts back the start
# database's wiring of every net but these, and checks the result.
set handle [open $eco_dir/rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $changed_names]] "\n"]
close $handle
write_def $eco_dir/routed.def
puts "eco buffers_added $index"
puts "eco nets_rerouted [dict size $changed_names]"
