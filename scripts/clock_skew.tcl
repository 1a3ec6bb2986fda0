source flow/top/setup.tcl

proc fail {message} {
    puts "clock_skew FAIL $message"
    exit 1
}

# Latency of the rising edge at a register clock pin, midway between early and late.
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# The clock pin of the flop that a path starts or ends at, or nothing for a port, a latch or
# a clock gate.
proc flop_clock {end side} {
    global flop_clocks
    if {$side eq "end"} {
        set pin [get_property $end endpoint_clock_pin]
        set name [expr {$pin eq "" ? "" : [get_full_name $pin]}]
    } else {
        set name [get_name [get_property [get_property $end startpoint] instance]]
    }
    if {[dict exists $flop_clocks $name]} {
        return [dict get $flop_clocks $name]
    }
    return ""
}

proc clock_pins {ends side} {
    set pins [dict create]
    foreach end $ends {
        set pin [flop_clock $end $side]
        if {$pin ne ""} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}

set corner $::env(SKEW_CORNER)
set database $::env(SKEW_DB)
set spef $::env(SKEW_SPEF)
set reports $::env(SKEW_REPORTS)
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/$design.func.sdc"}]
set skew_limit 30.0
file mkdir $reports

# INPUTS
if {$corner ni {SS FF}} {
    fail "no corner $corner"
}
set corner_libs [lmap lib [concat $lib_files $macro_libs] { string map [list _SS_ _${corner}_ _SS.lib _$corner.lib] $lib }]
foreach path [concat $database $spef $sdc $corner_libs $macro_lefs] {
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
if {[file extension $database] eq ".v"} {
    read_verilog $database
    link_design $design
} else {
    read_db $database
}
read_spef $spef

set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
if {[regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages] > 0} {
    fail "$corner: constraints in $sdc match nothing"
}
set_propagated_clock [all_clocks]

# Flops are found by their clock pin and by their instance.
set flop_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flop_clocks [get_full_name $pin] $pin
    dict set flop_clocks [get_name [get_property $pin instance]] $pin
}

# PORT REGISTERS
# Sign-off's clocks check judges the spread of these registers around their clock's mean, so
# it is only reported here, beside their insertion delay.
set classes [dict create \
    din [clock_pins [find_timing_paths -from [get_ports -quiet {din_*}] -path_delay max \
                         -group_path_count 1000000 -endpoint_path_count 1] end] \
    dout [clock_pins [find_timing_paths -to [get_ports -quiet {dout_*}] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1] start] \
    axi_in [clock_pins [find_timing_paths -from [get_ports -quiet -filter "direction == input" s_axi_*] \
                            -path_delay max -group_path_count 1000000 -endpoint_path_count 1] end] \
    axi_out [clock_pins [find_timing_paths -to [get_ports -quiet -filter "direction == output" s_axi_*] \
                             -path_delay max -group_path_count 1000000 -endpoint_path_count 1] start]]

set summary [open $reports/skew_$corner.txt w]
set failures {}
dict for {class pins} $classes {
    if {[dict size $pins] == 0} {
        lappend failures "no $class registers"
        puts $summary "$class none"
        continue
    }
    set clocks [lsort -unique [lmap pin [dict values $pins] { get_name [lindex [get_property $pin clocks] 0] }]]
    set times [lmap pin [dict values $pins] { latency $pin }]
    set mean [mean_clock_arrival [lindex $clocks 0]]
    set offsets [lmap time $times { expr {abs($time - $mean)} }]
    puts $summary [format "%s registers %d clock %s insertion %.1f to %.1f spread %.1f clock_mean %.1f off_mean %.1f" \
        $class [dict size $pins] [join $clocks /] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $mean [tcl::mathfunc::max {*}$offsets]]
}

# AXI TO CORE
# The paths between axi_clk and clk carry no exception, so their registers must see both
# clocks within the skew limit.
foreach {from to} {axi_clk clk clk axi_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint]
    set pairs [dict create]
    foreach end $ends {
        set launch [flop_clock $end start]
        set capture [flop_clock $end end]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        dict set pairs "[get_full_name $launch] [get_full_name $capture]" \
            [expr {[latency $capture] - [latency $launch]}]
    }
    if {[dict size $pairs] == 0} {
        lappend failures "no registers from $from to $to"
        puts $summary "${from}_to_$to none"
        continue
    }
    set worst [lindex [lsort -real -decreasing -stride 2 -index 1 \
                           [dict map {pair skew} $pairs { expr {abs($skew)} }]] 0]
    set skew [dict get $pairs $worst]
    puts $summary [format "%s_to_%s pairs %d worst_skew %.1f between %s" $from $to [dict size $pairs] $skew $worst]
    if {abs($skew) > $skew_limit} {
        lappend failures [format "%s to %s skew %.1f ps over %.0f ps at %s" $from $to $skew $skew_limit $worst]
    }
}
close $summary

report_clock_latency -digits 1 > $reports/skew_$corner.rpt
report_clock_skew -digits 1 >> $reports/skew_$corner.rpt

set handle [open $reports/skew_$corner.txt]
puts [string map [list "\n" "\n$corner "] "$corner [string trim [read $handle]]"]
close $handle
if {[llength $failures] > 0} {
    fail "$corner: [join $failures {, }]"
}
puts "clock_skew PASS $corner"
