source flow/top/setup.tcl
source flow/lib/stage.tcl

proc fail {message} {
    puts "eco_paths FAIL $message"
    exit 1
}

set corner $::env(PATHS_CORNER)
set netlist $::env(PATHS_NETLIST)
set spef $::env(PATHS_SPEF)
set pins_file $::env(PATHS_PINS)
set out $::env(PATHS_OUT)
file mkdir [file dirname $out]

if {$corner ni {SS FF}} {
    fail "no corner $corner"
}
set corner_libs [lmap lib [concat $lib_files $macro_libs] { string map [list _SS_ _${corner}_ _SS.lib _$corner.lib] $lib }]
foreach path [concat $netlist $spef $pins_file $corner_libs] {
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

# Mission mode with the port skew, as sign-off times it.
set ::clock_tree_built 1
foreach sdc {constraints/dpd_top.func.sdc constraints/dpd_top.port_skew.sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages] > 0} {
        fail "$corner: $sdc matches nothing"
    }
}
set_propagated_clock [all_clocks]

# WORST PATHS THROUGH EACH PIN
# Before the change a spare has no path through it and is reported as unused. Any other pin
# with no path through it fails.
set before [expr {[info exists ::env(PATHS_BEFORE)] && $::env(PATHS_BEFORE) eq "1"}]
set handle [open $out w]
puts $handle "corner pin setup_ps hold_ps"
set report [file rootname $out].rpt
file delete $report
foreach pin_name [read_words $pins_file] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        fail "$corner: no pin $pin_name"
    }
    set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    if {[llength $paths] == 0 && $before && [string match spare_* $pin_name]} {
        puts $handle "$corner $pin_name unused unused"
        puts "eco_paths $corner $pin_name unused"
        continue
    }
    set row [list $corner $pin_name]
    foreach delay {max min} {
        set worst [find_timing_paths -path_delay $delay -through $pin -group_path_count 1]
        if {[llength $worst] == 0} {
            fail "$corner: no $delay path through $pin_name"
        }
        lappend row [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]]
        report_checks -path_delay $delay -through $pin -digits 1 -fields {slew cap fanout} >> $report
    }
    puts $handle $row
    puts "eco_paths $row"
}
close $handle
