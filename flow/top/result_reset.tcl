source flow/top/setup.tcl
source flow/lib/stage.tcl

set eco_dir $::env(ECO_DIR)
set reports_dir $eco_dir/reports
file mkdir $reports_dir

# LIBRARIES AT TWO CORNERS
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set slow_libs [concat $lib_files $macro_libs]
set fast_libs [string map {_SS_ _FF_ _SS.lib _FF.lib} $slow_libs]
foreach slow $slow_libs fast $fast_libs {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}

# START DATABASE
# The make rule has checked that build/dpd_top/final.def is the one that the 1.0 sign-off read.
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RESET TREES
# Every net behind a reset synchronizer, through buffers and inverters, with its polarity: 1
# where the net is low in reset (core_reset_n, axi_reset_n), 0 where it is high.
proc reset_tree {sync_name} {
    set nets [dict create]
    set queue [list [list [pin_net [find_inst $sync_name] QN] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net polarity
        dict set nets [$net getName] $polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [$inst isBlock]} {
                continue
            }
            set master [master_name $inst]
            if {[string match BUF* $master]} {
                lappend queue [list [pin_net $inst Y] $polarity]
            } elseif {[string match INV* $master]} {
                lappend queue [list [pin_net $inst Y] [expr {!$polarity}]]
            }
        }
    }
    return $nets
}

# The net of a reset tree, of the given polarity, with a load nearest to a point.
proc nearest_reset_net {tree wanted x y} {
    set block [ord::get_db_block]
    set best_distance inf
    set best {}
    dict for {name polarity} $tree {
        if {$polarity != $wanted} {
            continue
        }
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [centre [$iterm getInst]] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [$block findNet $name]
            }
        }
    }
    return $best
}

# The pin of a scan flop's QN net that leads, through buffers at most, to the next SI.
proc chain_successor {flop} {
    set found {}
    foreach iterm [[pin_net $flop QN] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load $iterm
        while {[string match BUF* [master_name [$load getInst]]]} {
            set next {}
            foreach candidate [[pin_net [$load getInst] Y] getITerms] {
                if {![$candidate isOutputSignal]} {
                    lappend next $candidate
                }
            }
            if {[llength $next] != 1} {
                break
            }
            set load [lindex $next 0]
        }
        if {[[$load getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$flop getName] has [llength $found] scan successors"
    }
    return [lindex $found 0]
}

set core_nets [reset_tree {u_core_reset_sync.u_sync.stage_second$_DFF_P_}]
set axi_nets [reset_tree {u_axi_reset_sync.u_sync.stage_second$_DFF_P_}]
puts "eco: reset trees of [dict size $core_nets] core and [dict size $axi_nets] AXI nets"

# RESULT REPEATERS
# Each valid bit takes its partition's res_valid ANDed with core_reset_n, behind buffers at
# most. The core_reset_n input of each of these gates moves to the new result reset.
set reset_pins {}
foreach cell [get_cells {result_repeat_valid[*]$_DFF_P_}] {
    set flop [sta::sta_to_db_inst $cell]
    set net [pin_net $flop D]
    set gate [[driver $net] getInst]
    while {[string match BUF* [master_name $gate]]} {
        set gate [[driver [pin_net $gate A]] getInst]
    }
    if {![string match AND2* [master_name $gate]]} {
        error "eco: [$flop getName] is fed by [master_name $gate], not an AND gate"
    }
    set found {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [dict exists $core_nets [[$iterm getNet] getName]]} {
            if {[dict get $core_nets [[$iterm getNet] getName]] != 1} {
                error "eco: [$gate getName] takes the core reset inverted"
            }
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$gate getName] has [llength $found] core reset inputs"
    }
    lappend reset_pins [lindex $found 0]
}
if {[llength $reset_pins] != 8} {
    error "eco: [llength $reset_pins] result repeater gates found, not 8"
}

# PARTITION RESET REGISTER
# Its QN is partition_reset_n inverted. An inverter on it feeds the partitions' rst_n pins.
set partition_flop [find_inst {partition_reset_n$_DFF_P_}]
set partition_reset [pin_net $partition_flop QN]
set chain_next [chain_successor $partition_flop]
set partition_tree {}
foreach iterm [$partition_reset getITerms] {
    if {![$iterm isOutputSignal] && [string match INV* [master_name [$iterm getInst]]]} {
        lappend partition_tree [pin_net [$iterm getInst] Y]
    }
}
if {[llength $partition_tree] != 1} {
    error "eco: partition_reset_n drives [llength $partition_tree] inverters"
}
set partition_reset_n [lindex $partition_tree 0]

# LOADER REQUEST DETECTION
# One gate compares the AXI request toggle with its copy request_seen. Its output is the new
# request inverted, which the loader's execute and answer logic take directly or inverted.
set seen_flop [find_inst {u_loader.request_seen$_DFF_P_}]
set seen_chain_next [chain_successor $seen_flop]
set compare {}
foreach iterm [[pin_net $seen_flop QN] getITerms] {
    if {![$iterm isOutputSignal] && [string match X*OR2* [master_name [$iterm getInst]]]} {
        lappend compare [$iterm getInst]
    }
}
if {[llength $compare] != 1} {
    error "eco: request_seen drives [llength $compare] XOR gates"
}
set compare [lindex $compare 0]
set inversions [string match XNOR* [master_name $compare]]
foreach pin {A B} {
    set net [pin_net $compare $pin]
    while 1 {
        set source [[driver $net] getInst]
        set master [master_name $source]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [pin_net $source A]
    }
    if {![string match {u_axi_slave.request_toggle*} [$source getName]] && $source ne $seen_flop} {
        error "eco: [$compare getName]/$pin comes from [$source getName], not a request toggle"
    }
    incr inversions
}
if {$inversions % 2 != 1} {
    error "eco: [$compare getName] gives the new request, not its inverse"
}
set request_idle [pin_net $compare Y]

# NEW CELLS
# Each new register joins the scan chain right behind the register that it follows, on that
# register's clock leaf and scan enable. One NOR3 gives result_reset_n from the three resets,
# all taken inverted, and one OR2 turns the compare gate's output into a request that waits for
# axi_reset_late_n.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster NOR3x2_ASAP7_75t_R]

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

set pin_flop [odb::dbInst_create $block $flop_master {partition_pin_reset_n$_DFF_P_}]
set reset_gate [odb::dbInst_create $block $gate_master eco_result_reset]
set pin_reset [odb::dbNet_create $block eco_partition_pin_reset]
set result_reset_n [odb::dbNet_create $block eco_result_reset_n]

# pin register copy
[$pin_flop findITerm D] connect $partition_reset_n
[$pin_flop findITerm CLK] connect [pin_net $partition_flop CLK]
[$pin_flop findITerm SE] connect [pin_net $partition_flop SE]
[$pin_flop findITerm SI] connect $partition_reset
$chain_next disconnect
$chain_next connect $pin_reset
[$pin_flop findITerm QN] connect $pin_reset

# loader reset copy and request gate
set late_flop [odb::dbInst_create $block $flop_master {u_loader.axi_reset_late_n$_DFF_P_}]
set request_gate [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] eco_request_gate]
set late_reset [odb::dbNet_create $block eco_axi_reset_late]
set request_idle_gated [odb::dbNet_create $block eco_request_idle]
lassign [centre $seen_flop] seen_x seen_y
[$late_flop findITerm D] connect [nearest_reset_net $axi_nets 1 $seen_x $seen_y]
[$late_flop findITerm CLK] connect [pin_net $seen_flop CLK]
[$late_flop findITerm SE] connect [pin_net $seen_flop SE]
[$late_flop findITerm SI] connect [pin_net $seen_flop QN]
$seen_chain_next disconnect
$seen_chain_next connect $late_reset
[$late_flop findITerm QN] connect $late_reset
set idle_loads {}
foreach iterm [$request_idle getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend idle_loads $iterm
    }
}
foreach iterm $idle_loads {
    $iterm disconnect
    $iterm connect $request_idle_gated
}
[$request_gate findITerm A] connect $request_idle
[$request_gate findITerm B] connect $late_reset
[$request_gate findITerm Y] connect $request_idle_gated
puts "eco: [llength $idle_loads] loads of [$request_idle getName] behind the request gate"

# result reset gate
[$reset_gate findITerm A] connect $partition_reset
[$reset_gate findITerm B] connect $pin_reset
[$reset_gate findITerm Y] connect $result_reset_n

# The repeater gates lie along 170 um of the channel. Those near partition_reset_n take the
# gate's output, and a buffer beside the gate drives the far ones, which the gate alone
# reaches only with a slew over the limit.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set far_buffer [odb::dbInst_create $block $buffer_master eco_result_reset_buffer]
set result_reset_far_n [odb::dbNet_create $block eco_result_reset_far_n]
[$far_buffer findITerm A] connect $result_reset_n
[$far_buffer findITerm Y] connect $result_reset_far_n

lassign [centre $partition_flop] flop_x flop_y
set near_x {}
set near_y {}
foreach iterm $reset_pins {
    $iterm disconnect
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $flop_x) < 20 * $dbu} {
        $iterm connect $result_reset_n
        lappend near_x $x
        lappend near_y $y
    } else {
        $iterm connect $result_reset_far_n
    }
}
puts "eco: [llength $near_x] repeater gates on the gate, [expr {8 - [llength $near_x]}] behind the buffer"

# PLACEMENT IN THE FILL
# A new cell takes a run of filler cells near its target, and only those fillers are taken out.
# Every other cell of the start database stays where it is. M2 carries signal wires over most
# fill sites, and a wire that touched a new cell's pins or obstructions would have to move. So
# a cell goes to the nearest fill site under which no such wire runs.
proc cell_shapes {master orient x y} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set height [$master getHeight]
    set result {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
            continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend result [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + $y0}] \
                            [expr {$x + [$box xMax]}] [expr {$y + $y1}]]
    }
    return $result
}

proc place_in_fill {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set window 30000
    set spacing 40

    set fillers {}
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$candidate getBBox]
        if {abs([$box xMin] - $x) < $window && abs([$box yMin] - $y) < $window / 2} {
            dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $candidate]
        }
    }

    # signal wires on M1 and M2 by row
    set wires {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {[$box xMax] < $x - $window || [$box xMin] > $x + $window || [$box yMax] < $y - $window || [$box yMin] > $y + $window} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layers {}
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer ni {M1 M2}} {
                    continue
                }
                dict for {row_y row_fillers} $fillers {
                    if {[$shape yMin] < $row_y + $height + $spacing && [$shape yMax] > $row_y - $spacing} {
                        dict lappend wires $row_y [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                    }
                }
            }
        }
    }

    # candidate sites, nearest first
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {![dict exists $fillers $row_y] || [$box xMax] < $x - $window || [$box xMin] > $x + $window} {
            continue
        }
        set site [[$row getSite] getWidth]
        set centre_y [expr {$row_y + $height / 2}]
        set run {}
        foreach filler [concat [lsort -integer -index 0 [dict get $fillers $row_y]] {{-1 -1 {}}}] {
            lassign $filler start end
            if {[llength $run] > 0 && $start == [lindex $run end 1]} {
                lappend run $filler
                continue
            }
            if {[llength $run] > 0} {
                set run_start [lindex $run 0 0]
                set run_end [lindex $run end 1]
                for {set position $run_start} {$position + $width <= $run_end} {incr position $site} {
                    set distance [expr {abs($position + $width / 2 - $x) + abs($centre_y - $y)}]
                    lappend candidates [list $distance $row $position $run]
                }
            }
            set run [expr {[lindex $filler 2] eq {} ? {} : [list $filler]}]
        }
    }

    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance row position run
        set row_y [[$row getBBox] yMin]
        set row_wires [expr {[dict exists $wires $row_y] ? [dict get $wires $row_y] : {}}]
        set clear 1
        foreach cell_shape [cell_shapes $master [$row getOrient] $position $row_y] {
            lassign $cell_shape layer x0 y0 x1 y1
            foreach rect $row_wires {
                lassign $rect wire_layer wx0 wy0 wx1 wy1
                if {$wire_layer eq $layer && $wx0 < $x1 + $spacing && $wx1 > $x0 - $spacing
                    && $wy0 < $y1 + $spacing && $wy1 > $y0 - $spacing} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                break
            }
        }
        if {$clear} {
            set best [list $row $position $run]
            break
        }
    }
    if {[llength $best] == 0} {
        error "eco: no free site within [expr {$window / 1000}] um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
    }

    lassign $best row position run
    set row_box [$row getBBox]
    foreach filler $run {
        lassign $filler start end filler_inst
        if {$end > $position && $start < $position + $width} {
            odb::dbInst_destroy $filler_inst
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $position [$row_box yMin]
    $inst setPlacementStatus PLACED
    puts [format "eco: %s placed at (%.3f, %.3f) %s, %.1f um from its target" [$inst getName] \
              [expr {$position / 1000.0}] [expr {[$row_box yMin] / 1000.0}] [$row getOrient] \
              [expr {[lindex $candidate 0] / 1000.0}]]
}

# The copy sits between partition_reset_n and the inverter it drives. The gate sits among the
# repeater gates that lie next to that register.
lassign [centre [[driver $partition_reset_n] getInst]] inverter_x inverter_y
place_in_fill $pin_flop [expr {($flop_x + $inverter_x) / 2}] $flop_y

set gate_x [expr {([tcl::mathop::+ {*}$near_x] + $flop_x) / ([llength $near_x] + 1)}]
set gate_y [expr {([tcl::mathop::+ {*}$near_y] + $flop_y) / ([llength $near_y] + 1)}]

# The third input is the inverted core reset from the net with a load nearest to the gate.
set core_reset [nearest_reset_net $core_nets 0 $gate_x $gate_y]
[$reset_gate findITerm C] connect $core_reset
puts "eco: result_reset_n from [$partition_reset getName], [$pin_reset getName] and [$core_reset getName]"
place_in_fill $reset_gate $gate_x $gate_y
place_in_fill $far_buffer [expr {$gate_x - 2 * $dbu}] $gate_y

# The reset copy sits by request_seen, and the request gate by the compare gate.
place_in_fill $late_flop $seen_x $seen_y
lassign [centre $compare] compare_x compare_y
place_in_fill $request_gate $compare_x $compare_y
check_placement -verbose

# REROUTE
# A net that only gained pins keeps its wire, and the router adds the branches to the new pins.
# This keeps the clock leaves as the tree builder's route left them. A net that lost a pin is
# routed anew, so that no wire is left hanging from it.
set after [net_pins $block]
set changed {}
set extended {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $net
        set kept [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set lost [lmap pin $kept { expr {[lsearch -exact [dict get $after $name] $pin] < 0 ? $pin : [continue]} }]
        if {[$net getWire] ne "NULL" && [llength $lost] == 0} {
            lappend extended $name
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [llength $changed] nets to route: [lsort [lmap net $changed { $net getName }]]"
puts "eco: [llength $extended] of them keep their wires: [lsort $extended]"
global_route -end_incremental

# The router moves wires that stand in the way of new ones. Every other wire near the changed
# nets is therefore held as a special wire of the same shapes, which the router takes as fixed,
# while its own wire is detached. Both are put back once the route is done.
set margin [expr {15 * $dbu}]
set region {}
foreach net $changed {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend region [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set held {}
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $changed $net] >= 0} {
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
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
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
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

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
puts $handle [join [lsort [lmap net $changed { $net getName }]] "\n"]
close $handle
write_def $eco_dir/routed.def
puts "eco cells_added [expr {[llength [$block getInsts]] - $start_cells}] (fill included)"
