source flow/top/setup.tcl
source flow/lib/stage.tcl

proc fail {message} {
    puts "partition_arrival FAIL $message"
    exit 1
}

# Earliest data arrival at every input pin of every partition instance, in one mode at one
# corner, counted as the partition's input budget counts: from the mean clock arrival at the
# partition's registers. That is the capture clock at the instance's clock pin, as the hold
# check takes it (late, less the pessimism of the clock path it shares with the launch), plus
# the partition's own mean latency, which a partition session of the same corner gives.
set corner $::env(ARRIVAL_CORNER)
set mode $::env(ARRIVAL_MODE)
set netlist $::env(ARRIVAL_NETLIST)
set spef $::env(ARRIVAL_SPEF)
set mean_file $::env(ARRIVAL_PARTITION_MEAN)
set out $::env(ARRIVAL_OUT)

if {$corner ni {SS TT FF}} {
    fail "no corner $corner"
}
set corner_libs [lmap lib [concat $lib_files $macro_libs] { string map [list _SS_ _${corner}_ _SS.lib _$corner.lib] $lib }]
foreach path [concat $netlist $spef $mean_file $corner_libs] {
    if {![file readable $path]} {
        fail "$corner: $path is missing"
    }
}
set handle [open $mean_file]
set fields [split [string trim [read $handle]]]
close $handle
if {[llength $fields] != 2 || [lindex $fields 0] ne $corner || ![string is double -strict [lindex $fields 1]]} {
    fail "$corner: $mean_file does not hold this corner's mean"
}
set partition_mean [lindex $fields 1]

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

# The mode's released constraints and the port skew between the two clocks.
set ::clock_tree_built 1
set mode_sdc [expr {[info exists ::env(ARRIVAL_SDC)] ? $::env(ARRIVAL_SDC) : "constraints/dpd_top.$mode.sdc"}]
set sdc_files [list $mode_sdc constraints/dpd_top.port_skew.sdc]
read_constraints
set_propagated_clock [all_clocks]

proc interface {port} {
    switch -glob -- $port {
        wgt_* { return weight }
        smp_* { return sample }
        rst_n { return reset }
        default { return scan }
    }
}

# PINS
# Pin, its interface, the earliest arrival and the capture clock at the instance's clock pin
# (both from the clock's source), the arrival counted from the partition's mean register clock
# arrival, the hold slack at the top, and the startpoint with its clock. A pin that no path
# reaches in this mode (held by case analysis) is listed as untimed.
set instances [get_cells -filter "ref_name == $partition_master" *]
if {[llength $instances] != 8} {
    fail "$corner: [llength $instances] partition instances, not 8"
}
set handle [open $out w]
puts $handle "pin interface mode corner arrival_ps clock_ps from_mean_ps hold_slack_ps start_clock startpoint"
set timed 0
set untimed 0
foreach instance $instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} continue
        set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $handle [format "%s %s %s %s untimed" [get_full_name $pin] [interface $port] $mode $corner]
            incr untimed
            continue
        }
        set path [lindex $paths 0]
        set arrival [sta::time_sta_ui [$path arrival]]
        set clock_ps [sta::time_sta_ui [expr {[$path target_clk_arrival] + [$path crpr]}]]
        set slack [sta::time_sta_ui [$path slack]]
        set start_clock [get_property $path startpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
        puts $handle [format "%s %s %s %s %.1f %.1f %.1f %.1f %s %s" [get_full_name $pin] [interface $port] $mode $corner \
                          $arrival $clock_ps [expr {$arrival - $clock_ps - $partition_mean}] $slack \
                          $start_clock [get_full_name [get_property $path startpoint]]]
        incr timed
    }
}
close $handle
if {$timed == 0} {
    fail "$mode $corner: no timed partition input"
}
puts [format "partition_arrival %s %s timed %d untimed %d partition_mean %.1f" $mode $corner $timed $untimed $partition_mean]
