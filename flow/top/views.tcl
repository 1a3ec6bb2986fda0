source flow/top/setup.tcl
source flow/lib/stage.tcl

set view $::env(VIEW)
set views_dir $::env(HANDOFF_DIR)
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : $build_dir}]
file mkdir $views_dir

# ABSTRACT
if {$view eq "lef"} {
    read_libraries
    read_db $final_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# TIMING MODEL OF ONE CORNER
# One corner a session, with the partitions' view of the same corner, so that no model
# takes the slow clock-to-output.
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
read_liberty $platform_dir/lib/NLDM/$sram_master.lib
read_liberty $partition_views/${partition_master}_$view.lib
read_db $final_dir/final.odb

# The constraints leave out set_driving_cell, which the model would count into every arc
# from the clock ports.
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(VIEW_SDC) }
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages]} {
    error "$::env(VIEW_SDC) names objects that do not exist"
}
source $rc_file
read_spef $final_dir/final.spef
write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
