source flow/top/setup.tcl

proc fail {message} {
    puts "liberty_timing FAIL $::name: $message"
    exit 1
}

# The top timed from hand-off files with each partition copy as its Liberty view, in one mode at
# one corner, against the flat check of the sign-off netlists: setup at SS, hold at FF.
set mode $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set netlist $::env(LIBERTY_NETLIST)
set spef $::env(LIBERTY_SPEF)
set partition_lib $::env(LIBERTY_PARTITION)
set sdc $::env(LIBERTY_SDC)
set flat $::env(LIBERTY_FLAT)
set limit $::env(LIBERTY_GAP_LIMIT)
set name ${mode}_$corner
if {$corner ni {SS FF}} {
    fail "no corner $corner"
}
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set corner_libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
foreach path [concat $netlist $spef $partition_lib $sdc $flat $corner_libs] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

# FLAT FIGURE
set handle [open $flat]
set text [read $handle]
close $handle
if {![regexp -line "^$check all wns (\[-0-9.\]+) " $text -> flat_slack]} {
    fail "$flat holds no worst $check slack"
}

# DESIGN
foreach lib [concat $corner_libs $platform_dir/lib/NLDM/$sram_master.lib $partition_lib] {
    read_liberty $lib
}
read_verilog $netlist
link_design dpd_top
read_spef $spef
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages]} {
    fail "$sdc names objects that do not exist"
}
if {[llength [get_cells -quiet -filter "ref_name == $partition_master" *]] != 8} {
    fail "the netlist does not hold eight partitions as cells of the view"
}

# SLACK
set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
    fail "no $check path"
}
set slack [sta::time_sta_ui [[lindex $worst 0] slack]]
set gap [expr {$slack - $flat_slack}]
set line [format "%s %s with the partition's view %.1f ps, flat check %.1f ps, gap %+.1f ps (limit %s)" \
              $name $check $slack $flat_slack $gap $limit]
if {abs($gap) > $limit} {
    fail $line
}
puts "liberty_timing PASS $line"
