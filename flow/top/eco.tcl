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

source flow/top/axi_balance.tcl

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
set best_count [balance_axi_clock eco]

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
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
if {[info exists budget_sdc]} {
    source flow/top/partition_budgets.tcl
}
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
