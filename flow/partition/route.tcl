source flow/partition/setup.tcl
source flow/lib/stage.tcl

# LIBRARIES AT TWO CORNERS
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Overflow stops the stage, since no -allow_congestion is given.
global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5

# Hold keeps the scan enable free and the margin of the clock tree stage.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
global_connect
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage_timing route

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route drc_violations $violations"
if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $drc_report"
}
