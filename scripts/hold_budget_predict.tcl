source flow/partition/setup.tcl
source flow/lib/stage.tcl

# Estimate of the hold buffers that a new input budget leaves, on the released partition:
# the buffers behind the input pins are taken out, and hold is repaired again as the flow
# repairs it, first on placement parasitics as the clock tree stage does, then on global
# routes as the routing stage does (two corners, scan enable free, 8 ps margin).
set listing $::env(PREDICT_LIST)
set budget $::env(PREDICT_BUDGET)
set out $::env(PREDICT_OUT)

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
read_db $build_dir/final.odb
set ::clock_tree_built 1
lappend sdc_files $budget
read_constraints
set_wire_rc -clock -layer M5
remove_fillers

set behind_inputs {}
set handle [open $listing]
while {[gets $handle line] >= 0} {
    lassign $line name master place
    if {[string match input_* $place]} {
        lappend behind_inputs $name
    }
}
close $handle
if {[llength $behind_inputs] == 0} {
    error "hold_budget_predict: $listing lists no buffer behind an input pin"
}

set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_buffers {*}$behind_inputs
set removed [expr {$before - [llength [$block getInsts]]}]
estimate_parasitics -placement

# CLOCK TREE STAGE
unset_case_analysis [get_ports scan_en]
set start [llength [$block getInsts]]
repair_timing -hold -hold_margin 8
set added_placed [expr {[llength [$block getInsts]] - $start}]
detailed_placement

# ROUTING STAGE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing
set start [llength [$block getInsts]]
repair_timing -hold -hold_margin 8
set added_routed [expr {[llength [$block getInsts]] - $start}]
set_case_analysis 0 [get_ports scan_en]

set handle [open $out w]
puts $handle "removed $removed"
puts $handle "added_clock_tree_stage $added_placed"
puts $handle "added_routing_stage $added_routed"
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    puts $handle [format "hold_%s %.1f" $corner [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
close $handle
puts "hold_budget_predict removed $removed added $added_placed and $added_routed"
