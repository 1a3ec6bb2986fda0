source flow/top/setup.tcl
source flow/lib/stage.tcl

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
read_db $build_dir/eco.odb

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Every site of every row must hold a cell, a tap or a filler. The rows are cut around the
# partitions and the keep-out, so the cells of each row height are added up against the rows
# at that height.
set block [ord::get_db_block]
set row_length {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_length [$box yMin] [$box dx]
}
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict incr covered [$box yMin] [$box dx]
}
set gaps 0
dict for {y length} $row_length {
    if {![dict exists $covered $y] || [dict get $covered $y] < $length} {
        incr gaps
    }
}
if {$gaps > 0} {
    error "fill: $gaps row heights have empty sites"
}

# FINAL DATABASE
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# OpenROAD keeps the brackets of a flat instance name escaped, and its SPEF reader misses
# every instance whose name holds them bare, so they are escaped before the DEF is written.
# The clock gates kept from synthesis are escaped already and must not be escaped twice.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "\[" $name] >= 0} {
        set bare [string map {\\[ [ \\] ]} $name]
        $inst rename [string map {[ \\[ ] \\]} $bare]
    }
}

# Extraction drops the router's patches, so the database and DEF are written first.
save_stage final

# TIMING IN BOTH MODES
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
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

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
