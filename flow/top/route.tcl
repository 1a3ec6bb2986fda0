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
read_db $build_dir/cts.odb
set ::clock_tree_built 1
if {[info exists stage_sdc_files]} {
    set sdc_files $stage_sdc_files
}
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Settings that the place-and-route tool has beyond OpenROAD's come from the tool layer. Its
# repair must not buffer nets over the partitions against crosstalk, which no limit asks for
# and which overflows the middle channel.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# GLOBAL ROUTE
# Overflow stops the stage, since no -allow_congestion is given. The quarter of each layer held
# back keeps the mouth of the SW pocket within what the detailed router can finish.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute

# REPAIR ON GLOBAL ROUTES
# The detailed router leads some nets round the mouth of the SW pocket, so the limits keep a
# margin for the wire it adds.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Global routes price the clk trunk some 80 ps slower than extraction does, so hold seems to
# fail on every path from axi_clk to clk. The repair may leave those misses, or it takes its
# setup gains back, and hold is repaired on extracted wires after the detailed route.
estimate_parasitics -global_routing
set port_buffers {}
if {[info exists route_keep_port_buffers] && $route_keep_port_buffers} {
    foreach port [get_ports * -filter "direction != inout"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend port_buffers $cell
            }
        }
    }
    set_dont_touch $port_buffers
}
repair_timing -setup -setup_margin 20 -hold_margin -30
if {[llength $port_buffers] > 0} {
    unset_dont_touch $port_buffers
    puts "route: [llength $port_buffers] port buffers kept through setup repair"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this reports nothing to repair.
check_antennas -report_file $reports_dir/route_antenna.rpt

# DETAILED ROUTE
set drc_report $reports_dir/route_drc.rpt
detailed_route -output_drc $drc_report -or_seed 1 -verbose 1

save_stage route
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route drc_violations $violations"
if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $drc_report"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage_timing route
