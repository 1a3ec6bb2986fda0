proc drc_count {path} {
    set handle [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# The released stage stops on the violations that detailed routing leaves, after it has saved
# the routed database. The nets of each violation then lose their wires and are routed again
# from the rest, with a seed of their own, up to two more times.
if {[catch {source flow/partition/route.tcl} message]} {
    if {![regexp {^detailed routing left [0-9]+ violations} $message]} {
        error $message
    }
    puts "route: $message"
    set block [ord::get_db_block]
    for {set call 2} {$call <= 3 && [drc_count $drc_report] > 0} {incr call} {
        set handle [open $drc_report]
        set nets [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
        close $handle
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -or_seed $call -verbose 1
        puts "route call $call: [llength $nets] nets routed again, [drc_count $drc_report] violations"
    }

    save_stage route
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    report_stage_timing route
    set violations [drc_count $drc_report]
    puts "route drc_violations $violations"
    if {$violations > 0} {
        error "detailed routing left $violations violations, listed in $drc_report"
    }
}
