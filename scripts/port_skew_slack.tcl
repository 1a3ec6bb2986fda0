source flow/top/setup.tcl

proc fail {message} {
    puts "port_skew_slack FAIL $message"
    exit 1
}

# Worst slack of the paths between two clocks, in ps, or fail where there are none.
proc crossing_slack {from to delay} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        fail "no $delay path from $from to $to"
    }
    tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]
}

set corner $::env(SKEW_CORNER)
set netlist $::env(SKEW_NETLIST)
set spef $::env(SKEW_SPEF)
set out $::env(SKEW_OUT)
set skews $::env(SKEW_VALUES)
file mkdir [file dirname $out]

if {$corner ni {SS TT FF}} {
    fail "no corner $corner"
}
set corner_libs [lmap lib [concat $lib_files $macro_libs] { string map [list _SS_ _${corner}_ _SS.lib _$corner.lib] $lib }]
foreach path [concat $netlist $spef $corner_libs] {
    if {![file readable $path]} {
        fail "$corner: $path is missing"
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

# The mission-mode constraints, without the port skew file: here the skew is one
# fixed value at a time, a source latency of axi_clk, so that the AXI ports move with it.
set ::clock_tree_built 1
set mode_sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/$design.func.sdc"}]
with_output_to_variable messages { read_sdc $mode_sdc }
puts -nonewline $messages
if {[regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages] > 0} {
    fail "$corner: the constraints match nothing"
}
set_propagated_clock [all_clocks]

# SLACK OF THE CROSSING PATHS
# A positive skew is axi_clk late at its port.
set handle [open $out w]
puts $handle "corner skew_ps setup_axi_to_clk hold_axi_to_clk setup_clk_to_axi hold_clk_to_axi"
set results {}
foreach skew $skews {
    set_clock_latency -source $skew [get_clocks axi_clk]
    set row [list $corner $skew]
    foreach {from to} {axi_clk clk clk axi_clk} {
        foreach delay {max min} {
            lappend row [format %.1f [crossing_slack $from $to $delay]]
        }
    }
    puts $handle $row
    puts "port_skew_slack $row"
    dict set results $skew [lrange $row 2 end]
}
close $handle

# The slacks must move with the skew one to one, which the bound below assumes.
lassign [lsort -real [dict keys $results]] low high
foreach index {0 1 2 3} sign {-1 1 1 -1} {
    set moved [expr {[lindex [dict get $results $high] $index] - [lindex [dict get $results $low] $index]}]
    if {abs($moved - $sign * ($high - $low)) > 0.5} {
        fail "$corner: slack $index moved by $moved ps for [expr {$high - $low}] ps of skew"
    }
}

# LARGEST SKEW
# Late axi_clk costs setup into clk and hold into axi_clk, early axi_clk the other two.
lassign [dict get $results $high] setup_in hold_in setup_out hold_out
set late [expr {$high + min($setup_in, $hold_out)}]
lassign [dict get $results $low] setup_in hold_in setup_out hold_out
set early [expr {-$low + min($hold_in, $setup_out)}]
set handle [open $out a]
puts $handle [format "largest_skew %s axi_clk_late %.1f axi_clk_early %.1f" $corner $late $early]
close $handle
puts [format "port_skew_slack largest_skew %s axi_clk_late %.1f axi_clk_early %.1f" $corner $late $early]
