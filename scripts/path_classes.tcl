source flow/partition/setup.tcl

proc fail {message} {
    puts "path_classes FAIL $message"
    exit 1
}

# Every setup (or hold) endpoint below a slack bound, with its worst path split into clock, cell
# and wire delay, in one session of one corner. The layout is read flat from its sign-off netlist and
# parasitics, with each partition copy under its own SPEF.
set top $::env(PATHS_TOP)
set corner $::env(PATHS_CORNER)
set netlists $::env(PATHS_NETLISTS)
set top_spef $::env(PATHS_SPEF)
set block_spefs [expr {[info exists ::env(PATHS_BLOCK_SPEFS)] ? $::env(PATHS_BLOCK_SPEFS) : {}}]
set extra_libs [expr {[info exists ::env(PATHS_LIBS)] ? $::env(PATHS_LIBS) : {}}]
set extra_lefs [expr {[info exists ::env(PATHS_LEFS)] ? $::env(PATHS_LEFS) : {}}]
set sdcs $::env(PATHS_SDC)
set slack_bound $::env(PATHS_SLACK_MAX)
set delay [expr {[info exists ::env(PATHS_DELAY)] ? $::env(PATHS_DELAY) : "max"}]
if {$delay ni {max min}} {
    fail "no path delay $delay"
}
set out $::env(PATHS_OUT)
file mkdir [file dirname $out]

# INPUTS
set corner_libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
foreach path [concat $netlists $top_spef [dict values $block_spefs] $sdcs $corner_libs $macro_libs $extra_libs $extra_lefs] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs $extra_libs] {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $top
read_spef $top_spef
dict for {master spef} $block_spefs {
    set found 0
    foreach instance [get_cells -quiet -filter "is_hierarchical == 1" *] {
        set path [get_full_name $instance]
        if {[get_property $instance ref_name] in [list $master ${master}_$path]} {
            read_spef -path $path $spef
            incr found
        }
    }
    if {$found == 0} {
        fail "no instance of $master in $top"
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $sdcs {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ENDPOINTS
# A point's delay is a cell arc where it shares the instance of the point before it, and a
# wire otherwise. The launch clock is the arrival at the clock pin of the register that starts
# the path (late for setup, early for hold), or the input delay of a port.
proc owner {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc clock_arrival {pin} {
    global delay
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {$delay eq "max" ? $late : $early}]
}

set clock_pins {}
proc launch_clock {point} {
    global clock_pins
    set instance [owner [$point pin]]
    if {$instance eq ""} {
        return [expr {[$point arrival] * 1e12}]
    }
    if {![dict exists $clock_pins $instance]} {
        set found ""
        foreach name {CLK clk} {
            set found [get_pins -quiet $instance/$name]
            if {$found ne ""} {
                break
            }
        }
        if {$found eq ""} {
            fail "no clock pin on $instance"
        }
        dict set clock_pins $instance [clock_arrival $found]
    }
    return [dict get $clock_pins $instance]
}

set ps 1e12
set handle [open $out w]
puts $handle [join {endpoint startpoint start_clock end_clock slack_ps arrival_ps launch_ps capture_ps cell_ps wire_ps depth cells} "\t"]
set count 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_bound] {
    set points [$path_end points]
    set first [lindex $points 0]
    set launch [expr {[launch_clock $first] * 1e-12}]
    set cell [expr {[$first arrival] - $launch}]
    set wire 0.0
    set depth 0
    set cells {}
    set previous $first
    foreach point [lrange $points 1 end] {
        set step [expr {[$point arrival] - [$previous arrival]}]
        set instance [owner [$point pin]]
        if {$instance ne "" && $instance eq [owner [$previous pin]]} {
            set cell [expr {$cell + $step}]
            incr depth
            lappend cells [get_property [get_cells $instance] ref_name]
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $point
    }
    set start_clock [$path_end startpoint_clock]
    set end_clock [$path_end endpoint_clock]
    puts $handle [join [list [get_full_name [$path_end pin]] [get_full_name [$first pin]] \
                            [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
                            [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
                            [format %.1f [expr {[$path_end slack] * $ps}]] \
                            [format %.1f [expr {[$path_end data_arrival_time] * $ps}]] \
                            [format %.1f [expr {$launch * $ps}]] \
                            [format %.1f [expr {[$path_end target_clk_delay] * $ps}]] \
                            [format %.1f [expr {$cell * $ps}]] [format %.1f [expr {$wire * $ps}]] \
                            $depth [join $cells ,]] "\t"]
    incr count
}
close $handle

# CLOCK ARRIVALS AT CHOSEN PINS
# Midway between early and late, as the input budgets count them.
if {[info exists ::env(PATHS_CLOCK_PINS)]} {
    set handle [open [file rootname $out].clocks.tsv w]
    foreach pin [get_pins $::env(PATHS_CLOCK_PINS)] {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        puts $handle [format "%s\t%.1f" [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    close $handle
}
puts "path_classes $corner $delay: $count endpoints below $slack_bound ps in $out"
