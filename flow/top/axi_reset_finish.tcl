source flow/top/setup.tcl
source flow/lib/stage.tcl

set eco_dir $::env(ECO_DIR)
set reports_dir $eco_dir/reports

# LIBRARIES AT TWO CORNERS
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set slow_libs [concat $lib_files $macro_libs]
set fast_libs [string map {_SS_ _FF_ _SS.lib _FF.lib} $slow_libs]
foreach slow $slow_libs fast $fast_libs {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}

# ROUTED ECO
# The DEF carries no routing layers of the block, so they are set again for the database.
read_def $eco_dir/spliced.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $reports_dir/check_drc.rpt
detailed_route -check_only -output_drc $drc_report -verbose 0
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco drc_after_splice $violations"
if {$violations > 0} {
    error "eco: the routed ECO has $violations violations once the start wiring is back, listed in $drc_report"
}

check_placement -verbose

# FINAL DATABASE
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/final.v
write_db $eco_dir/final.odb
write_def $eco_dir/final.def

# TIMING IN BOTH MODES
# Each mode with the port skew, as its sign-off reads it.
set ::clock_tree_built 1
foreach mode {func shift} {
    set mode_sdc [expr {[info exists mode_sdcs] ? [dict get $mode_sdcs $mode] : "constraints/dpd_top.$mode.sdc"}]
    foreach sdc [concat $mode_sdc $variant_sdc] {
        read_sdc -mode $mode $sdc
    }
}
source $rc_file
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

set path $reports_dir/final_timing.rpt
set handle [open $reports_dir/final_summary.txt w]
file delete $path
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    foreach {check delay} {setup max hold min} {
        set wns [tcl::mathfunc::min {*}[lmap end [find_timing_paths -scene $scene -path_delay $delay \
                                                     -group_path_count 1] { sta::time_sta_ui [$end slack] }]]
        set tns 0.0
        set failing 0
        foreach end [find_timing_paths -scene $scene -path_delay $delay -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max 0] {
            set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
            incr failing
        }
        set corner [string map {shift_ {}} $scene]
        puts $handle [format "%s_%s_%s wns %.1f tns %.1f failing %d" $check $mode $corner $wns $tns $failing]
        report_checks -scene $scene -path_delay $delay -group_path_count 5 -digits 1 \
            -fields {slew cap fanout} >> $path
    }
}
close $handle

# PATHS THROUGH THE SPARES IN USE
set path $reports_dir/eco_paths.rpt
file delete $path
set spares [read_words $eco_dir/spares_used.txt]
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    foreach delay {max min} {
        foreach spare $spares {
            set output [lindex [get_pins -of_objects [get_cells $spare] -filter "direction == output"] 0]
            set worst [find_timing_paths -scene $scene -path_delay $delay -through $output -group_path_count 1]
            if {[llength $worst] == 0} {
                puts [format "eco path %s %s %s %s none" $mode $scene $delay $spare]
                continue
            }
            puts [format "eco path %s %s %s %s %.1f" $mode $scene $delay $spare [sta::time_sta_ui [[lindex $worst 0] slack]]]
            report_checks -scene $scene -path_delay $delay -through $output -digits 1 \
                -fields {slew cap fanout} >> $path
        }
    }
}
