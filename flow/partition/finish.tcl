source flow/partition/setup.tcl
source flow/lib/stage.tcl

# LIBRARIES AT TWO CORNERS
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set slow_libs [concat $lib_files $macro_libs]
set fast_libs [concat [lmap lib $lib_files {string map {_SS_ _FF_} $lib}] $macro_libs]
foreach slow $slow_libs fast $fast_libs {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $build_dir/route.odb

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Every site of every row must hold a cell, a tap, a filler or a macro.
set block [ord::get_db_block]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getBBox] dy]
set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set covered {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict incr covered [expr {($y - $bottom) / $row_height}] [$box dx]
    }
}
set gaps 0
foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $bottom) / $row_height}]
    if {![dict exists $covered $index] || [dict get $covered $index] < [$box dx]} {
        incr gaps
    }
}
if {$gaps > 0} {
    error "fill: $gaps rows have empty sites"
}

# FINAL DATABASE
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# OpenROAD keeps the brackets of a flat instance name escaped, and its SPEF reader misses
# every instance whose name holds them bare, so they are escaped before the DEF is written.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "\[" $name] >= 0} {
        $inst rename [string map {[ \\[ ] \\]} $name]
    }
}

# Extraction drops the router's patches, so the database and DEF are written first.
save_stage final

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# TIMING IN BOTH MODES
set ::clock_tree_built 1
foreach mode {func shift} {
    set mode_sdc [expr {[info exists mode_sdcs] ? [dict get $mode_sdcs $mode] : "constraints/dpd_partition.$mode.sdc"}]
    foreach sdc [concat $mode_sdc $variant_sdc] {
        read_sdc -mode $mode $sdc
    }
}
source $rc_file
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_spef $build_dir/final.spef

set path $reports_dir/final_timing.rpt
set handle [open $reports_dir/final_summary.txt w]
file delete $path
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1]
        set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
            incr failing
        }
        set corner [string map {shift_ {}} $scene]
        puts $handle [format "%s_%s_%s wns %.1f tns %.1f failing %d" $check $mode $corner $wns $tns $failing]
        report_checks -scene $scene -path_delay $delay -group_path_count 5 -digits 1 \
            -fields {slew cap fanout} >> $path
    }
}
close $handle
