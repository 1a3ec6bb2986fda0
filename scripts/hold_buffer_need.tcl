source flow/partition/setup.tcl
source flow/lib/stage.tcl

proc fail {message} {
    puts "hold_buffer_need FAIL $message"
    exit 1
}

# Hold slack that each hold buffer of a routed partition leaves behind it at one corner, on the
# flow's extracted parasitics, and that slack less the buffer's own delay: what its endpoints
# would keep if it were taken out. The scan enable is left free, as in the flow's repair.
set corner $::env(NEED_CORNER)
set out $::env(NEED_OUT)
if {$corner ni {SS TT FF}} {
    fail "no corner $corner"
}
set corner_libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
foreach path [concat $build_dir/final.odb $build_dir/final.spef $corner_libs] {
    if {![file readable $path]} {
        fail "$corner: $path is missing"
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/final.spef
unset_case_analysis [get_ports scan_en]

proc earliest {pin} {
    tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}

set handle [open $out w]
puts $handle "buffer corner slack_ps delay_ps without_ps"
set count 0
foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack]} {
        fail "$corner: $name has no hold slack"
    }
    set delay [expr {[earliest $output] - [earliest $input]}]
    puts $handle [format "%s %s %.1f %.1f %.1f" $name $corner $slack $delay [expr {$slack - $delay}]]
    incr count
}
close $handle
puts "hold_buffer_need $corner: $count hold buffers timed"
