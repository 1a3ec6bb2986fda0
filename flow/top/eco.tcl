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
# apart. The first buffer of the chain may take another size, and the chain may get up to three
# more buffers of one kind, whichever brings the worst skew between the domains lowest over
# both corners. Each size and kind is tried once in place and undone, to measure its step at
# each corner, because the kinds differ in how their delay scales from FF to SS, and that ratio
# decides how well both corners can be met at once.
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
if {[llength $loads] != 1 || ![string match BUF* [[$chain getMaster] getName]]
    || [llength [[[$chain findITerm Y] getNet] getITerms]] != 2} {
    error "axi_clk: [$root getName] drives no chain of single buffers"
}
set chain_master [[$chain getMaster] getName]
set location [lmap value [$chain getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
set probe [get_pins [$chain getName]/Y]
set base {}
foreach scene {slow fast} {
    dict set base $scene [latency $probe $scene]
}

# Steps of each size of the first buffer and of each kind of added buffer
set sizes {}
foreach master [lsort -unique [concat $chain_master $balance_buffers]] {
    replace_cell $chain $master
    dict set sizes $master [lmap scene {slow fast} { expr {[latency $probe $scene] - [dict get $base $scene]} }]
}
replace_cell $chain $chain_master
set kinds {}
foreach master $balance_buffers {
    insert_buffer -buffer_cell $master -net [[[$chain findITerm Y] getNet] getName] -location $location \
        -buffer_name axi_clk_trial -net_name axi_clk_trial
    set trial [get_cells axi_clk_trial*]
    dict set kinds $master [lmap scene {slow fast} {
        expr {[latency [get_pins [get_full_name $trial]/Y] $scene] - [dict get $base $scene]}
    }]
    remove_buffers $trial
}

set best {}
set best_worst inf
dict for {size size_step} $sizes {
    dict for {kind kind_step} $kinds {
        for {set count 0} {$count <= 3} {incr count} {
            set worst 0.0
            foreach scene {slow fast} index {0 1} {
                set shift [expr {[lindex $size_step $index] + $count * [lindex $kind_step $index]}]
                foreach skew [dict get $skews $scene] {
                    set worst [expr {max($worst, abs($skew - $shift))}]
                }
            }
            if {$worst < $best_worst} {
                set best [list $size $kind $count]
                set best_worst $worst
            }
        }
    }
}
lassign $best size kind count
puts [format "eco: first axi_clk buffer %s, %d more %s, worst crossing skew %.1f ps expected" \
          $size $count $kind $best_worst]
replace_cell $chain $size
for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $kind -net [[[$chain findITerm Y] getNet] getName] -location $location \
        -buffer_name axi_clk_balance -net_name axi_clk_balance
}
set best_count $count

# REPAIR ON EXTRACTED WIRES
# Some nets come out of the detailed route longer than their global routes, so the limits are
# repaired once more. Repair leaves a net under case analysis alone, so the scan enable is
# freed for the slew and capacitance repair too: its tree crosses the die, and the detailed
# route can stretch one of its nets past the slew limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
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
