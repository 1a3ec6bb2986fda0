source flow/partition/setup.tcl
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

# TARGETS
set target_utilization 0.53
set target_top_layer M5
set target_supply_layer M5
set target_chains 3
set target_chain_limit 1000
verdict settings [expr {$core_utilization == $target_utilization
                        && [lindex [split $signal_layers -] end] eq $target_top_layer
                        && $supply_pin_layer eq $target_supply_layer
                        && $scan_chains == $target_chains && $scan_chain_limit <= $target_chain_limit}] \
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
            incr flops
        } elseif {[regexp {^DFF} $name] && ![matches_any [$inst getName] $scan_exclude]} {
            lappend plain [$inst getName]
        }
    }
    verdict scan_swap [expr {[llength $plain] == 0}] "[llength $plain] flops left without scan: [lrange $plain 0 5]"
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set clocks {}
        set excluded {}
        set ending ""
        set problem ""
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        while {$net ne "NULL"} {
            set loads [lmap load [next_loads $net] {
                if {[string match *dbBTerm* $load]} {
                    set ending [$load getName]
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
                      && $ending eq "scan_out\[$chain\]" && [llength $clocks] == 1 && [lindex $clocks 0] ne ""
                      && [llength $excluded] == 0}]
        verdict scan_chain_$chain $ok \
            "$length flops, ends at '$ending', clocks {$clocks}, excluded flops [llength $excluded] $problem"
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
