proc read_words {path} {
    set handle [open $path]
    set words [split [string trim [read $handle]] "\n"]
    close $handle
    return $words
}

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs lib_files macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $lib_files $macro_libs] {
        read_liberty $lib
    }
}

# An SDC object that matches nothing is only a warning in the timer, so the
# warnings are caught here and turned into an error.
proc read_constraints {} {
    global sdc_files rc_file dont_use_file
    foreach sdc $sdc_files {
        with_output_to_variable messages { read_sdc $sdc }
        puts -nonewline $messages
        set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages]
        if {$misses > 0} {
            error "$sdc: $misses constraints match nothing"
        }
    }
    source $rc_file
    set_dont_use [read_words $dont_use_file]
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

proc unconstrained_endpoints {} {
    with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
    if {[regexp {There are ([0-9]+) unconstrained endpoints} $messages -> count]} {
        return $count
    }
    return 0
}

proc clock_slacks {name} {
    set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $worst] == 0} {
        return {}
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
        incr failing
    }
    return [list $wns $tns $failing]
}

proc report_stage_timing {stage} {
    global reports_dir
    file mkdir $reports_dir
    set path $reports_dir/${stage}_timing.rpt
    set summary {}

    report_tns -digits 1 > $path
    report_wns -digits 1 >> $path
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set slacks [clock_slacks $name]
        if {[llength $slacks] == 0} {
            continue
        }
        lassign $slacks wns tns failing
        dict set summary worst_slack_$name [format %.1f $wns]
        dict set summary tns_$name [format %.1f $tns]
        dict set summary failing_$name $failing
    }
    dict set summary unconstrained [unconstrained_endpoints]

    set handle [open $reports_dir/${stage}_summary.txt w]
    dict for {key value} $summary {
        puts $handle "$key $value"
        puts "$stage $key $value"
    }
    close $handle

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
    check_setup -verbose >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    return $summary
}
