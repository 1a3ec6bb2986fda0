source flow/partition/setup.tcl
source flow/lib/stage.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# NETLIST OF A STAGE
if {$view eq "netlist"} {
    set stage $::env(VIEW_STAGE)
    read_libraries
    read_db $build_dir/$stage.odb
    write_verilog -remove_cells {FILLER* TAPCELL*} $::env(VIEW_OUT)
    exit
}

# ABSTRACT
# Every layer that the partition uses is closed over the whole die, so the top routes
# nothing through it below M6.
if {$view eq "lef"} {
    read_libraries
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# TIMING MODEL OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every
# model would take the slow clock-to-output and hide hold misses at the top.
if {$view ni {SS TT FF}} {
    error "unknown view $view"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${view}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb

# The constraints leave out set_driving_cell, which the model would count into every arc
# from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $rc_file
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
