source flow/top/setup.tcl
source flow/lib/stage.tcl
source flow/lib/spares.tcl
source flow/top/axi_balance.tcl

# LIBRARIES AT TWO CORNERS
# The partitions take their own SS and FF views. The SRAM has a typical view only.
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
read_db $build_dir/place.odb
# A variant may build its trees and repair them on constraints of its own.
set timing_sdc_files [expr {[info exists stage_sdc_files] ? $stage_sdc_files : $sdc_files}]
if {[info exists tree_sdc_files]} {
    set sdc_files $tree_sdc_files
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 and above at 19
# or less.
set_wire_rc -clock -layer M5

# SPARE FLOPS OFF THE CLOCK
if {[info exists spare_groups]} {
    detach_spare_flops
}

# CLOCK TREES
# The partition views carry their internal clock latency (min and max clock tree path), so the
# tree delays the top registers by that much behind the partition pins.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 20
detailed_placement

# SPARE FLOP CLOCKS
if {[info exists spare_groups]} {
    hang_spare_flops
}

# TIMING REPAIR
# Port budgets follow the mean arrival at the registers once the trees stand, so the
# constraints are read again.
set ::clock_tree_built 1
set sdc_files $timing_sdc_files
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# AXI CLOCK BALANCE
# A variant may balance axi_clk against clk here already, so that hold is repaired on the
# crossing as the ECO will leave it.
if {[info exists balance_at_tree]} {
    balance_axi_clock cts
    detailed_placement
    estimate_parasitics -placement
}

repair_timing -setup -setup_margin 10

# Hold is repaired with the scan enable free, so the shift paths from QN to SI are timed along
# with the functional ones.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
global_connect

detailed_placement
check_placement -verbose

# REPORTS
save_stage cts
estimate_parasitics -placement
report_stage_timing cts

set path $reports_dir/cts_clock.rpt
set handle [open $path w]
puts $handle "hold_buffers $hold_buffers"
set partition_pins [get_pins -of_objects [get_cells u_partition_*] -filter "name == clk"]
foreach scene {slow fast} {
    set arrivals [lmap pin $partition_pins { latency $pin $scene }]
    puts $handle [format "partition_pins_%s min %.1f max %.1f" $scene \
                      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    foreach clock {clk axi_clk} {
        set sinks [dict get [::clock_arrival::sinks $clock] $scene]
        set arrivals [dict values $sinks]
        puts $handle [format "registers_%s_%s mean %.1f min %.1f max %.1f" $clock $scene \
                          [::clock_arrival::mean $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set skews [crossing_skews $scene]
    puts $handle [format "crossing_skew_%s paths %d min %.1f max %.1f" $scene [llength $skews] \
                      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}
close $handle

foreach scene {slow fast} {
    report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $path
    report_clock_skew -scenes $scene -include_internal_latency -digits 1 >> $path
}
