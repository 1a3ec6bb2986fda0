source flow/top/setup.tcl
source flow/lib/stage.tcl

read_libraries
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_constraints

# HOLD BUFFERS BY THE CLOCKS OF THEIR PATHS
# A buffer counts for the launch and capture clocks of the earliest path through it. A buffer
# with no path through it, or a path without a clock at either end, is listed apart.
set pattern $::env(HOLD_PATTERN)
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    incr total
    set input [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/A]
    set paths [expr {$input eq "" ? {} : [find_timing_paths -through $input -path_delay min -group_path_count 1]}]
    if {[llength $paths] == 0} {
        dict incr counts "none"
        continue
    }
    set path [lindex $paths 0]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch [expr {$launch eq "" ? "port" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "port" : [get_name $capture]}]
    dict incr counts "$launch $capture"
}
if {$total == 0} {
    puts "hold_crossing FAIL no instance matches $pattern"
    exit 1
}

set handle [open $::env(HOLD_OUT) w]
puts $handle "launch capture buffers"
dict for {pair count} $counts {
    puts $handle "$pair $count"
}
close $handle
set crossing 0
dict for {pair count} $counts {
    if {$pair in {"axi_clk clk" "clk axi_clk"}} {
        incr crossing $count
    }
}
puts "hold_crossing [file tail $::env(HOLD_DB)]: $total buffers matching $pattern, $crossing on paths between clk and axi_clk"
