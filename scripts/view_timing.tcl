source flow/top/setup.tcl

set failures {}
proc failure {message} {
    lappend ::failures $message
}

proc finish {} {
    foreach message $::failures {
        puts "view_timing FAIL $::name: $message"
    }
    exit [expr {[llength $::failures] > 0}]
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set netlists $::env(VIEW_NETLISTS)
set top_spef $::env(VIEW_SPEF)
set block_spefs $::env(VIEW_BLOCK_SPEFS)
set sdc $::env(VIEW_SDC)
set out $::env(VIEW_OUT)
set name ${mode}_$corner
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set delay [expr {$corner eq "SS" ? "max" : "min"}]

# INPUTS
# The kit's SRAM has a typical view only, which stands in at every corner.
if {$corner ni {SS FF}} {
    failure "no corner $corner"
    finish
}
set corner_libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
lappend corner_libs $platform_dir/lib/NLDM/$sram_master.lib
foreach path [concat $netlists $top_spef [dict values $block_spefs] $sdc $corner_libs] {
    if {![file readable $path]} {
        failure "$path is missing"
    }
}

# The hand-off constraints must stand alone, so a sourced file or a port budget that still
# calls the sign-off installation is refused before anything is read.
if {[file readable $sdc]} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set found {}
    foreach {label pattern} {source {(^|[;[])\s*source\s} /opt/signoff /opt/signoff at_mean_arrival at_mean_arrival
                              mean_clock_arrival mean_clock_arrival clock_arrival clock_arrival
                              -reference_pin reference_pin} {
        if {[regexp -line -- $pattern $text]} {
            lappend found $label
        }
    }
    if {[llength $found]} {
        failure "$sdc is not self-contained: [join $found {, }]"
    }
}
if {[llength $failures]} {
    finish
}

# NETLISTS
# No LEF and no database: the design is linked from Liberty alone.
foreach lib $corner_libs {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier dpd_top

# PARASITICS
# Linking with the hierarchy names every copy after the first after its path as well
# (dpd_partition_u_partition_1), so copies are found by either name.
read_spef $top_spef
set copies {}
dict for {master spef} $block_spefs {
    foreach instance [get_cells -quiet -filter "is_hierarchical == 1" *] {
        set path [get_full_name $instance]
        if {[get_property $instance ref_name] in [list $master ${master}_$path]} {
            read_spef -path $path $spef
            lappend copies $path
        }
    }
}
if {[llength $copies] != 8} {
    failure "[llength $copies] partition copies took parasitics, not 8"
}

# A driver whose net has no load gets no parasitics and times nothing, so it is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
          $annotation -> count drivers partial partial_drivers]} {
    puts $annotation
    failure "no count of unannotated drivers"
    finish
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
    failure "$count unannotated drivers counted, [expr {[llength $unannotated] + $unloaded}] listed"
}
if {[llength $unannotated] > 0 || $partial > 0} {
    puts "unannotated: [lrange $unannotated 0 9]"
    failure "[llength $unannotated] drivers without parasitics and $partial in part"
}

# CONSTRAINTS
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
set sdc_misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing|differs from)} $messages]
if {$sdc_misses > 0} {
    failure "$sdc_misses constraints match nothing or disagree with the libraries"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        failure "[get_name $clock] is not propagated"
    }
}

# Registers that no clock reaches and endpoints without a check are left out of every slack
# below, so both are counted. An endpoint that a set_max_delay bounds alone (the reset inputs
# into their synchronizers) has a path and is counted as bounded instead.
proc setup_list {option pattern} {
    with_output_to_variable output { check_setup -verbose $option }
    set text {}
    foreach line [split $output "\n"] {
        if {[regexp {^\[(WARNING|INFO) } $line]} {
            puts $line
        } else {
            lappend text $line
        }
    }
    set text [join $text "\n"]
    if {[string trim $text] eq ""} {
        return {}
    }
    if {![regexp "There are (\\d+) $pattern" $text -> found]} {
        puts $text
        failure "check_setup $option printed no count"
        return {}
    }
    set names [lmap line [lrange [split [string trim $text] "\n"] 1 end] { string trim $line }]
    if {[llength $names] != $found} {
        failure "check_setup $option counted $found and listed [llength $names]"
    }
    return $names
}
set unclocked [setup_list -no_clock "unclocked register"]
set unconstrained {}
set bounded {}
foreach endpoint [setup_list -unconstrained_endpoints "unconstrained endpoints"] {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
        set object [get_ports -quiet $endpoint]
    }
    if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max -group_path_count 1]]} {
        lappend bounded $endpoint
    } else {
        lappend unconstrained $endpoint
    }
}
if {[llength $unclocked] > 0} {
    puts "unclocked: [lrange $unclocked 0 9]"
    failure "[llength $unclocked] register clock pins have no clock"
}
if {[llength $unconstrained] > 0} {
    puts "unconstrained: [lrange $unconstrained 0 9]"
    failure "[llength $unconstrained] endpoints are unconstrained"
}

# SLACK
set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
    failure "no $check path"
    finish
}
set slack [get_property [lindex $worst 0] slack]
set summary [open $out.new w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "copies\t[llength $copies]"
puts $summary "unannotated\t[llength $unannotated]\tpartial\t$partial\tunloaded\t$unloaded"
puts $summary "unclocked\t[llength $unclocked]\tunconstrained\t[llength $unconstrained]\tbounded\t[llength $bounded]"
puts $summary [format "%s\t%.1f" $check $slack]
foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay $delay -path_group [get_name $clock] -group_path_count 1]
    if {[llength $paths]} {
        puts $summary [format "%s_%s\t%.1f" $check [get_name $clock] [get_property [lindex $paths 0] slack]]
    }
}
close $summary
report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 1 > [file rootname $out].rpt

if {$slack < 0} {
    failure [format "%s slack %.1f ps" $check $slack]
}
if {[llength $failures]} {
    finish
}
file rename -force $out.new $out
puts [format "view_timing PASS %s: %s slack %.1f ps" $name $check $slack]
