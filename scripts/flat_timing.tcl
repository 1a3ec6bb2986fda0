source flow/partition/setup.tcl

proc fail {message} {
    puts "flat_timing FAIL $message"
    exit 1
}

proc slacks {delay group} {
    set worst [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
    if {[llength $worst] == 0} {
        return {}
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
        incr failing
    }
    return [list $wns $tns $failing]
}

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_SPEF)
set block_spefs [expr {[info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : {}}]
# The mode's constraints, or a speed grade's own file for the mode
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$top.$mode.sdc"}]
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : {}}]
set reports $::env(FLAT_REPORTS)
set name ${mode}_$corner
file mkdir $reports

# INPUTS
if {$corner ni {SS FF}} {
    fail "$name: no corner $corner"
}
set corner_libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
foreach path [concat $netlists $top_spef [dict values $block_spefs] $sdc $extra_sdc $corner_libs $macro_libs] {
    if {![file readable $path]} {
        fail "$name: $path is missing"
    }
}

# NETLISTS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $top

# PARASITICS
# The top's file covers the nets of the top, and each copy of a block takes the block's file
# under its own instance path.
read_spef $top_spef
set copies {}
# Linking with the hierarchy gives every copy after the first a module name of its own
# (dpd_partition_u_partition_1), so copies are matched by both names.
dict for {master spef} $block_spefs {
    set found 0
    foreach instance [get_cells -quiet -filter "is_hierarchical == 1" *] {
        set path [get_full_name $instance]
        if {[get_property $instance ref_name] in [list $master ${master}_$path]} {
            read_spef -path $path $spef
            lappend copies $path
            incr found
        }
    }
    if {$found == 0} {
        fail "$name: no instance of $master in $top"
    }
}

# A driver whose net has no load (an unused carry output) gets no parasitics and times
# nothing, so it is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
          $annotation -> count drivers partial partial_drivers]} {
    puts $annotation
    fail "$name: no count of unannotated drivers"
}
set unannotated {}
set unloaded 0
foreach driver [split [string trim $drivers] "\n"] {
    set driver [string trim $driver]
    set object [get_pins -quiet $driver]
    if {$object eq ""} {
        set object [get_ports -quiet $driver]
    }
    set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend unannotated $driver
    }
}
if {[llength $unannotated] + $unloaded != $count} {
    fail "$name: $count unannotated drivers counted, [expr {[llength $unannotated] + $unloaded}] listed"
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc_misses 0
foreach file [concat $sdc $extra_sdc] {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    incr sdc_misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages]
}
set_propagated_clock [all_clocks]

# SLACK PER CLOCK
set summary [open $reports/flat_$name.txt w]
set failures {}
puts $summary "copies [llength $copies] $copies"
puts $summary "unannotated [llength $unannotated] partial $partial unloaded $unloaded"
puts $summary "sdc_misses $sdc_misses"
if {[llength $unannotated] > 0 || $partial > 0} {
    lappend failures "[llength $unannotated] drivers without parasitics and $partial in part"
    puts "unannotated: [lrange $unannotated 0 9]"
    puts "partial: [lrange [string trim $partial_drivers] 0 9]"
}
if {$sdc_misses > 0} {
    lappend failures "$sdc_misses constraints match nothing"
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {check delay} {setup max hold min} {
        set result [slacks $delay $clock_name]
        if {[llength $result] == 0} {
            lappend failures "no $check path of $clock_name"
            puts $summary "$check $clock_name none"
            continue
        }
        lassign $result wns tns failing
        puts $summary [format "%s %s wns %.1f tns %.1f failing %d" $check $clock_name $wns $tns $failing]
        if {$wns < 0} {
            lappend failures [format "%s of %s %.1f ps on %d endpoints" $check $clock_name $wns $failing]
        }
    }
}

# Paths that no clock group holds, such as the bounded reset inputs, count in the totals.
foreach {check delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    puts $summary [format "%s all wns %.1f tns %.1f" $check $wns [total_negative_slack -$delay]]
    if {$wns < 0} {
        lappend failures [format "%s over all paths %.1f ps" $check $wns]
    }
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/flat_$name.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/flat_$name.rpt

set handle [open $reports/flat_$name.txt]
puts [string map [list "\n" "\n$name "] "$name [string trim [read $handle]]"]
close $handle
if {[llength $failures] > 0} {
    fail "$name: [join $failures {, }]"
}
puts "flat_timing PASS $name"
