# DESIGN
set design dpd_partition
set build_dir build/dpd_partition
set reports_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_files {constraints/dpd_partition.func.sdc}
set dont_use_file build/celllist/dont_use.patterns

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set lib_files {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend lib_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set sram_master fakeram7_64x256
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$sram_master.lib]
set rc_file $platform_dir/setRC.tcl

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.53
set core_margin 2.16                 ;# die edge to core, eight rows
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set track_file $platform_dir/openRoad/make_tracks.tcl
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_ver M5
set pin_layer_hor M4
set supply_pin_layer M5

# PLACEMENT
set place_density 0.65
set place_seed 1
set max_fanout 32

# SCAN
set scan_chains 3
set scan_chain_limit 1000
set scan_exclude {*reset_sync*}
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_band 2.7                    ;# height of the rows a chain snakes through

# VARIANT
# A variant builds in a folder of its own, and its own settings follow these.
set variant [expr {[info exists ::env(PARTITION_VARIANT)] ? $::env(PARTITION_VARIANT) : ""}]
set variant_sdc {}
if {$variant ne ""} {
    set build_dir build/dpd_partition_$variant
    set reports_dir $build_dir/reports
    source flow/partition/$variant.tcl
}
