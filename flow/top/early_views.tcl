source flow/partition/setup.tcl
source flow/lib/stage.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set sdc_files [list $views_dir/$design.views.sdc]

# One corner a session, because a view written with several corners loaded takes the
# clock-to-output of the slowest. The FF corner ships two names for one SIMPLE RVT file.
set lib_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend lib_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}

read_libraries
read_db $::env(PARTITION_DB)
read_constraints
estimate_parasitics -placement

# VIEWS
# The placed partition has no clock tree yet, so the clock arrivals in these views are ideal.
# The abstract closes every layer that the partition uses, as the final one will.
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
