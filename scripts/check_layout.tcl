set level [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "partition"}]
source flow/$level/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check_layout PASS $name: $detail"
    } else {
        puts "check_layout FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc layer_number {name} {
    regexp {^M([0-9]+)$} $name -> number
    return $number
}

read_libraries
read_db $database
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$level eq "partition"} {
    # TARGETS
    set target_utilization 0.53
    set target_top_layer M5
    set target_supply_layer M5
    set target_chains {0 clk 1 clk 2 clk}
    set target_chain_limit 1000
    verdict settings [expr {$core_utilization == $target_utilization
                            && [lindex [split $signal_layers -] end] eq $target_top_layer
                            && $supply_pin_layer eq $target_supply_layer
                            && $scan_chains == [llength $target_chains] / 2 && $scan_chain_limit <= $target_chain_limit}] \
        "utilization $core_utilization, layers $signal_layers, supply pins $supply_pin_layer, $scan_chains chains of at most $scan_chain_limit"

    # OUTLINE
    set die [$block getDieArea]
    set core [$block getCoreArea]
    verdict square [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
        "die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"

    # UTILIZATION
    # The starting figure counts the synthesized cells and the SRAMs over the core. Taps and
    # all that the flow adds later come on top.
    set synth_area ""
    set handle [open $reports_dir/synth_count.rpt]
    foreach line [split [read $handle] "\n"] {
        regexp {^area_um2\s+([0-9.]+)} $line -> synth_area
    }
    close $handle
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set starting [expr {($synth_area + $macro_area) / $core_area}]
    set now [expr {($cell_area + $macro_area) / $core_area}]
    verdict utilization [expr {$synth_area ne "" && abs($starting - $target_utilization) <= 0.005}] \
        [format "starting %.1f%% (target %.0f%%), now %.1f%%" [expr {100 * $starting}] \
             [expr {100 * $target_utilization}] [expr {100 * $now}]]

    # PINS
    set off_edge {}
    set signal_pins 0
    set supply_off_layer {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    if {$layer ne $target_supply_layer} {
                        lappend supply_off_layer "[$bterm getName]:$layer"
                    }
                } elseif {[$box yMin] != [$die yMin] || [layer_number $layer] > [layer_number $target_top_layer]} {
                    lappend off_edge [$bterm getName]
                }
            }
        }
        if {!$supply} {
            incr signal_pins
        }
    }
    verdict pin_sides [expr {[llength $off_edge] == 0}] \
        "$signal_pins signal pins, off the south edge or above $target_top_layer: [lrange [lsort -unique $off_edge] 0 9]"
    verdict supply_pins [expr {[llength $supply_off_layer] == 0}] \
        "supply pins on $target_supply_layer only, others: [lrange $supply_off_layer 0 9]"

    # MACROS
    # A pin edge faces the spine when the macro pins, which sit on the west side of the
    # upright master, end up on the side nearer the die centre.
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        incr macros
        set box [$inst getBBox]
        set pin_edge_west [expr {[$inst getOrient] in {R0 MX}}]
        set facing [expr {$pin_edge_west ? [$box xMin] >= $centre : [$box xMax] <= $centre}]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                          && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
        set north [expr {[$core yMax] - [$box yMax] < 0.5 * $dbu}]
        set fixed [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}]
        verdict macro [expr {$facing && $inside && $north && $fixed}] \
            "[$inst getName] [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]], facing spine $facing, in core $inside, north edge $north, fixed $fixed"
    }
    verdict macro_count [expr {$macros == 2}] "$macros macros"

    # ROUTING LAYERS
    set layers [[ord::get_db] getTech]
    set top_routing [[$layers findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set supply_above {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[layer_number [$layer getName]] > [layer_number $target_top_layer]} {
                    lappend supply_above [$net getName]:[$layer getName]
                }
            }
        }
    }
    verdict routing_layers [expr {$top_routing eq $target_top_layer && [llength $supply_above] == 0}] \
        "signal routing up to $top_routing, supply shapes above $target_top_layer: [lrange [lsort -unique $supply_above] 0 5]"
} else {
    # TARGETS
    set target_ratio {1.8 2.5}
    set target_channel 12.0
    set target_keepout 60.0
    set target_keepout_layers {M1 M2 M3 M4 M5 M6 M7}
    set target_top_layer M7
    set target_chains {24 clk 25 clk 26 clk 27 axi_clk}
    set target_chain_limit 1000
    set target_supply_layer M9
    set target_power_layers {M8 M9}
    set target_sides {
        left {clk rst_n axi_clk axi_rst_n din_*}
        right {dout_*}
        bottom {s_axi_* frame_* scan_*}
    }

    # OUTLINE
    set die [$block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict outline [expr {$ratio >= [lindex $target_ratio 0] && $ratio <= [lindex $target_ratio 1]}] \
        [format "die %.3f x %.3f um, %.2f:1 (allowed %s to %s)" [microns [$die dx]] [microns [$die dy]] $ratio {*}$target_ratio]

    # PARTITIONS
    # The rows are told apart by height. A pin edge faces the middle channel when every signal
    # pin of the copy lies on its edge nearer the die centre.
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set rows {south {} north {}}
    set partitions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        incr partitions
        set box [$inst getBBox]
        set row [expr {[$box yMax] <= $middle ? "south" : "north"}]
        set edge [expr {$row eq "south" ? [$box yMax] : [$box yMin]}]
        set off_edge 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin yMin] > $edge || [$pin yMax] < $edge} {
                incr off_edge
            }
        }
        set index -1
        regexp {([0-9]+)$} [$inst getName] -> index
        set expected_row [expr {$index >= 0 && $index < 4 ? "south" : ($index >= 4 && $index < 8 ? "north" : "none")}]
        set expected_orientation [expr {$row eq "south" ? "MX" : "R0"}]
        set fixed [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}]
        verdict partition [expr {$row eq $expected_row && [$inst getOrient] eq $expected_orientation
                                 && $off_edge == 0 && $fixed}] \
            "[$inst getName] $row row, [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]], $off_edge pins off the channel edge, fixed $fixed"
        dict lappend rows $row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    verdict partition_count [expr {$partitions == 8 && [llength [dict get $rows south]] == 4
                                   && [llength [dict get $rows north]] == 4}] \
        "$partitions partitions, [llength [dict get $rows south]] south and [llength [dict get $rows north]] north"

    # CHANNELS
    set widest [expr {round($target_channel * $dbu)}]
    set channels {}
    set bad_channels {}
    foreach row {south north} {
        set boxes [lsort -integer -index 0 [dict get $rows $row]]
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            set gap [expr {[lindex $right 0] - [lindex $left 1]}]
            lappend channels [format %.3f [microns $gap]]
            if {$gap <= 0 || $gap > $widest || [lindex $left 2] != [lindex $right 2]} {
                lappend bad_channels "$row:[microns [lindex $left 1]]"
            }
        }
    }
    set south_top [tcl::mathfunc::max {*}[lmap box [dict get $rows south] { lindex $box 3 }] 0]
    set north_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows north] { lindex $box 2 }] [$die yMax]]
    set middle_channel [expr {$north_bottom - $south_top}]
    if {$middle_channel <= 0 || $middle_channel > $widest} {
        lappend bad_channels middle
    }
    verdict channels [expr {[llength $bad_channels] == 0 && [llength $channels] == 6}] \
        "in the rows {$channels} um, between the rows [format %.3f [microns $middle_channel]] um (limit $target_channel), faults: $bad_channels"

    # KEEP-OUT
    set side [expr {round($target_keepout * $dbu)}]
    set corner [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
    proc covers {box area} {
        expr {[$box xMin] <= [lindex $area 0] && [$box yMin] <= [lindex $area 1]
              && [$box xMax] >= [lindex $area 2] && [$box yMax] >= [lindex $area 3]}
    }
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] $corner]} {
            set placement_blocked 1
        }
    }
    set blocked_layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[covers $box $corner]} {
            lappend blocked_layers [[$box getTechLayer] getName]
        }
    }
    set open_layers [lmap layer $target_keepout_layers {
        if {$layer in $blocked_layers} continue
        set layer
    }]
    set intruders [lmap inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= [lindex $corner 0] || [$box yMax] <= [lindex $corner 1]} continue
        $inst getName
    }]
    verdict keepout [expr {$placement_blocked && [llength $open_layers] == 0 && [llength $intruders] == 0}] \
        "$target_keepout um at the NE corner, placement blockage $placement_blocked, layers without a routing blockage {$open_layers}, [llength $intruders] cells inside: [lrange $intruders 0 5]"

    # PINS
    set misplaced {}
    set signal_pins 0
    set supply_off_layer {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        set boxes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne $target_supply_layer} {
                    lappend supply_off_layer "$name:[[$box getTechLayer] getName]"
                }
            }
            continue
        }
        incr signal_pins
        set expected ""
        dict for {edge patterns} $target_sides {
            if {[matches_any $name $patterns]} {
                set expected $edge
            }
        }
        if {$expected eq "" || [llength $boxes] == 0} {
            lappend misplaced $name
            continue
        }
        foreach box $boxes {
            set on_edge [dict get [dict create \
                left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
                bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]] $expected]
            if {!$on_edge || [layer_number [[$box getTechLayer] getName]] > [layer_number $target_top_layer]} {
                lappend misplaced $name
            }
        }
    }
    verdict pin_sides [expr {[llength $misplaced] == 0}] \
        "$signal_pins signal pins, off their edge or above $target_top_layer: [lrange [lsort -unique $misplaced] 0 9]"
    verdict supply_pins [expr {[llength $supply_off_layer] == 0}] \
        "supply pins on $target_supply_layer only, others: [lrange $supply_off_layer 0 9]"

    # ROUTING LAYERS
    set top_routing [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set power_layers {}
    set signal_above {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$supply && $layer in $target_power_layers} {
                    dict set power_layers [$net getName] $layer 1
                } elseif {!$supply && [layer_number $layer] > [layer_number $target_top_layer]} {
                    lappend signal_above [$net getName]:$layer
                }
            }
        }
    }
    set mesh [lmap supply {VDD VSS} {
        expr {[dict exists $power_layers $supply] ? [llength [dict keys [dict get $power_layers $supply]]] : 0}
    }]
    verdict routing_layers [expr {$top_routing eq $target_top_layer && [llength $signal_above] == 0
                                  && $mesh eq {2 2}}] \
        "signal routing up to $top_routing, signal shapes above it: [lrange $signal_above 0 5], power layers $target_power_layers used by VDD and VSS: $mesh"
}

# SUPPLY
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
verdict supply_connected [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] supply pins off their net: [lrange $unconnected 0 5]"
foreach supply {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $supply} message]}]
    verdict grid_$supply $ok [expr {$ok ? "connected" : $message}]
}

# PLACEMENT
if {$stage ne "floorplan"} {
    set ok [expr {![catch {check_placement -verbose} message]}]
    verdict placement $ok [expr {$ok ? "legal" : $message}]
}

# SCAN CHAINS
# A chain is followed from its input port through buffers and inverters to the SI pin of
# each flop in turn, and from the last flop's output to the matching output port.
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outputs [lmap other [$inst getITerms] {
            if {![$other isOutputSignal]} continue
            set other
        }]
        if {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength $outputs] == 1} {
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[next_loads $next]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set iterm [$gate findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$gate findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

if {$stage ne "floorplan"} {
    set flops 0
    set plain {}
    set seen {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            if {![matches_any [$inst getName] $scan_exclude]} {
                incr flops
            }
        } elseif {[regexp {^DFF} $name] && ![matches_any [$inst getName] $scan_exclude]} {
            lappend plain [$inst getName]
        }
    }
    verdict scan_swap [expr {[llength $plain] == 0}] "[llength $plain] flops left without scan: [lrange $plain 0 5]"
    foreach {chain expected_clock} $target_chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set clocks {}
        set excluded {}
        set endings {}
        set problem ""
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        while {$net ne "NULL"} {
            set endings {}
            set loads [lmap load [next_loads $net] {
                if {[string match *dbBTerm* $load]} {
                    lappend endings [$load getName]
                    continue
                }
                if {[[$load getMTerm] getName] ne "SI"} continue
                set load
            }]
            if {[llength $loads] == 0} {
                break
            }
            if {[llength $loads] > 1} {
                set problem "a fork after $length flops"
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {[dict exists $seen [$inst getName]]} {
                set problem "a loop at [$inst getName]"
                break
            }
            dict set seen [$inst getName] $chain
            incr length
            lappend clocks [clock_root $inst]
            if {[matches_any [$inst getName] $scan_exclude]} {
                lappend excluded [$inst getName]
            }
            set net [[$inst findITerm QN] getNet]
        }
        set clocks [lsort -unique $clocks]
        set ok [expr {$problem eq "" && $length > 0 && $length <= $target_chain_limit
                      && "scan_out\[$chain\]" in $endings && $clocks eq [list $expected_clock]
                      && [llength $excluded] == 0}]
        verdict scan_chain_$chain $ok \
            "$length flops, ends at [join $endings {, }], clocks {$clocks}, excluded flops [llength $excluded] $problem"
    }
    if {$level eq "top"} {
        # Partition k shifts through ports 3k to 3k+2 of the top.
        set miswired {}
        for {set port 0} {$port < 24} {incr port} {
            set partition [$block findInst "u_partition_[expr {$port / 3}]"]
            set pin [expr {$port % 3}]
            set bterm [$block findBTerm "scan_in\[$port\]"]
            set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [next_loads [$bterm getNet]]}]
            if {$partition eq "NULL" || [llength $loads] != 1
                || [lindex $loads 0] ne [$partition findITerm "scan_in\[$pin\]"]} {
                lappend miswired "scan_in\[$port\]"
                continue
            }
            set net [[$partition findITerm "scan_out\[$pin\]"] getNet]
            set loads [expr {$net eq "NULL" ? {} : [next_loads $net]}]
            if {[llength $loads] != 1 || [lindex $loads 0] ne [$block findBTerm "scan_out\[$port\]"]} {
                lappend miswired "scan_out\[$port\]"
            }
        }
        verdict partition_chains [expr {[llength $miswired] == 0}] \
            "ports 0 to 23 wired to the partitions, faults: [lrange $miswired 0 5]"

        set synchronizers {}
        set scanned {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] findMTerm CLK] eq "NULL" || ![string match *reset_sync* [$inst getName]]} {
                continue
            }
            lappend synchronizers [$inst getName]
            if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
                lappend scanned [$inst getName]
            }
        }
        verdict synchronizers [expr {[llength $synchronizers] > 0 && [llength $scanned] == 0}] \
            "[llength $synchronizers] reset synchronizer flops, with scan: [lrange $scanned 0 5]"
    }

    set scan_enable_pins 0
    set widest 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
                incr scan_enable_pins
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    verdict scan_enable_tree [expr {$scan_enable_pins == $flops && $widest <= $max_fanout}] \
        "$scan_enable_pins of $flops scan enables reached, widest net drives $widest (limit $max_fanout)"
    verdict scan_coverage [expr {[dict size $seen] == $flops}] \
        "[dict size $seen] of $flops scan flops in chains"
}

if {$failures > 0} {
    puts "check_layout: $failures checks failed"
    exit 1
}
puts "check_layout: all checks passed"
