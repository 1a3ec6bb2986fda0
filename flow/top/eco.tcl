source flow/top/setup.tcl
source flow/lib/stage.tcl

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
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}
read_spef $build_dir/route.spef

# Rising-edge latency midway between early and late, at one corner
proc latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Latency of clk less that of axi_clk at the registers of each path between the two domains.
# The clock gates that an enable from the other domain reaches are left out, since they sit
# ahead of their own registers in the tree.
proc crossing_skews {scene} {
    set skews {}
    foreach {from to} {axi_clk clk clk axi_clk} {
        foreach delay {max min} {
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scene $scene \
                             -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                set capture [get_cells -of_objects [get_property $end endpoint]]
                if {[get_property [get_lib_cells -of_objects $capture] is_clock_gate]} {
                    continue
                }
                set launch [get_cells -of_objects [get_property $end startpoint]]
                set skew [expr {[latency [get_pins -of_objects $capture -filter "name == CLK"] $scene]
                              - [latency [get_pins -of_objects $launch -filter "name == CLK"] $scene]}]
                lappend skews [expr {$from eq "axi_clk" ? $skew : -$skew}]
            }
        }
    }
    return $skews
}

# Net name, pins and their places, for each net that has wires
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }]]
    }
    return $pins
}

proc drc_count {path} {
    set handle [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

set block [ord::get_db_block]
set before [net_pins $block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# AXI CLOCK BALANCE
# The clk trunk reaches the SW pocket over some 400 um of wire and the axi_clk tree by a chain
# of buffers beside its port, so routing moves the two apart and the two corners scale them
# apart. The chain gets as many more of its own buffers as bring the worst skew between the
# domains lowest over both corners.
set skews {}
foreach scene {slow fast} {
    dict set skews $scene [crossing_skews $scene]
}
set root [[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst]
set loads [lmap iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
}]
set chain [lindex $loads 0]
set chain_net [[$chain findITerm Y] getNet]
if {[llength $loads] != 1 || ![string match BUF* [[$chain getMaster] getName]] || [llength [$chain_net getITerms]] != 2} {
    error "axi_clk: [$root getName] drives no chain of single buffers"
}
set step {}
foreach scene {slow fast} {
    dict set step $scene [expr {[latency [get_pins [$chain getName]/Y] $scene] - [latency [get_pins [$chain getName]/A] $scene]}]
}
set best_count 0
set best_worst inf
for {set count 0} {$count <= 4} {incr count} {
    set worst 0.0
    foreach scene {slow fast} {
        foreach skew [dict get $skews $scene] {
            set worst [expr {max($worst, abs($skew - $count * [dict get $step $scene]))}]
        }
    }
    puts [format "eco: %d more axi_clk buffers leave a worst crossing skew of %.1f ps" $count $worst]
    if {$worst < $best_worst} {
        set best_count $count
        set best_worst $worst
    }
}
set master [[$chain getMaster] getName]
set location [lmap value [$chain getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
for {set count 0} {$count < $best_count} {incr count} {
    insert_buffer -buffer_cell $master -net [$chain_net getName] -location $location \
        -buffer_name axi_clk_balance -net_name axi_clk_balance
}
puts "eco: axi_clk chain [$chain getName] ($master) lengthened by $best_count"

# REPAIR ON EXTRACTED WIRES
# Some nets come out of the detailed route longer than their global routes, so the limits are
# repaired once more. The scan enable is free for hold, as in the earlier stages.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - $cells_before - $best_count}] new cells"

# REROUTE
# Nets whose pins changed or moved lose their wires, and the router goes on from the rest.
set after [net_pins $block]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && (![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name])} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# The mouth of the SW pocket is full. A further call goes on from the wires of the last one, with
# a seed of its own so that it tries other ways, and up to three are made.
set drc_report $reports_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
for {set call 2} {$call <= 3 && [drc_count $drc_report] > 0} {incr call} {
    detailed_route -output_drc $drc_report -or_seed $call -verbose 1
}

save_stage eco
set violations [drc_count $drc_report]
puts "eco drc_violations $violations"
if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $drc_report"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_stage_timing eco
foreach scene {slow fast} {
    set values [crossing_skews $scene]
    puts [format "eco crossing_skew_%s %.1f %.1f" $scene [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
