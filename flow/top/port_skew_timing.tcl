source flow/top/setup.tcl
source flow/lib/stage.tcl

# One corner a session: with several corners loaded, the generated axi_clk takes latencies
# from the wrong corner, and crossing hold reads about 4 ps worse than alone.
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set out $::env(TIMING_OUT)
set listed_below [expr {[info exists ::env(TIMING_LIST_BELOW)] ? $::env(TIMING_LIST_BELOW) : 20.0}]
file mkdir [file dirname $out]

if {$corner ni {SS TT FF}} {
    error "port_skew_timing: no corner $corner"
}
set corner_libs [lmap lib [concat $lib_files $macro_libs] { string map [list _SS_ _${corner}_ _SS.lib _$corner.lib] $lib }]
foreach path [concat $netlist $spef $corner_libs] {
    if {![file readable $path]} {
        error "port_skew_timing: $path is missing"
    }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# CONSTRAINTS
# The mode's released constraints, then the port skew between the clocks unless it is left out
# for a comparison.
set ::clock_tree_built 1
set sdc_files [list constraints/dpd_top.$mode.sdc]
if {![info exists ::env(TIMING_SKEW)] || $::env(TIMING_SKEW)} {
    lappend sdc_files constraints/dpd_top.port_skew.sdc
}
read_constraints
set_propagated_clock [all_clocks]

# SUMMARY
proc clock_name {clock} {
    expr {$clock eq "" ? "none" : [get_name $clock]}
}

set handle [open $out.txt w]
foreach {check delay} {setup max hold min} {
    set wns [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -group_path_count 1] {
        sta::time_sta_ui [$path slack]
    }]]
    set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing { sta::time_sta_ui [$path slack] }]]
    puts $handle [format "%s %s %s wns %.1f tns %.1f failing %d" $check $mode $corner $wns $tns [llength $failing]]
    puts [format "port_skew_timing %s %s %s wns %.1f tns %.1f failing %d" $check $mode $corner $wns $tns [llength $failing]]
}
close $handle

# ENDPOINTS NEAR A HOLD MISS
# Endpoint pin, hold slack, setup slack at this corner, launch and capture clock, startpoint.
set handle [open $out.endpoints w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $listed_below] {
    set pin [get_property $path endpoint]
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [format %.1f [sta::time_sta_ui [[lindex $setup 0] slack]]] : "none"}]
    puts $handle [format "%s %.1f %s %s %s %s" [get_full_name $pin] [sta::time_sta_ui [$path slack]] $setup_slack \
                      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
                      [get_full_name [get_property $path startpoint]]]
}
close $handle

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $out.rpt

# WORST CROSSING HOLD PATH
# From axi_clk into clk, or to the register pin that is named.
if {[info exists ::env(TIMING_PATH_TO)]} {
    set target [get_pins -quiet [string map {[ \\[ ] \\]} $::env(TIMING_PATH_TO)]]
    if {[llength $target] != 1} {
        error "port_skew_timing: no pin $::env(TIMING_PATH_TO)"
    }
    set crossing [find_timing_paths -path_delay min -to $target -group_path_count 1]
} else {
    set crossing [find_timing_paths -path_delay min -from [get_clocks axi_clk] -to [get_clocks clk] -group_path_count 1]
}
if {[llength $crossing] == 0} {
    error "port_skew_timing: no crossing hold path"
}
set pin [get_property [lindex $crossing 0] endpoint]
puts "port_skew_timing crossing_hold [get_full_name $pin] [format %.1f [sta::time_sta_ui [[lindex $crossing 0] slack]]]"
report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1 > $out.crossing.rpt
