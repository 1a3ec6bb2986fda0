# DESIGN
set design dpd_top
set build_dir build/dpd_top
set reports_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_files {constraints/dpd_top.func.sdc}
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
set partition_master dpd_partition
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/dpd_partition/views"}]
set macro_lefs [list $platform_dir/lef/$sram_master.lef $partition_views/$partition_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$sram_master.lib $partition_views/${partition_master}_SS.lib]
set rc_file $platform_dir/setRC.tcl
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}   ;# resistance of the extraction rules

# FLOORPLAN
set site asap7sc7p5t
set core_margin 2.16                 ;# die edge to core, eight rows
set partition_channel 12.0
set keepout_side 60.0                ;# NE corner, also the west shift of the north row
set macro_halo 1.08
set row_min_width 5.4                ;# drops the slivers beside the keep-out
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set track_file $platform_dir/openRoad/make_tracks.tcl
set signal_layers M2-M7
set clock_layers M4-M7
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set repeater_span 80.0               ;# width of the repeater area at the middle of the channel
set region_cells {
    pocket {u_input_stage.* u_loader.* u_axi_slave.* u_bank_ctrl.* u_core_reset_sync.* u_axi_reset_sync.*}
    repeaters {vector_repeat* weight_repeat* result_repeat* u_weight_repeat_gate.*}
    merge {u_merge.*}
}
set pin_layer_ver M5
set pin_layer_hor M4
set supply_pin_layer M9
set upper_strap_width 2.0            ;# M8 and M9, the MAXWIDTH of the technology LEF
set upper_strap_spacing 4.0
set upper_strap_pitch 12.0
set sample_pin_span 40.0             ;# din pins about the middle of the pocket

# PLACEMENT
set place_density 0.60
set pocket_padding {
    u_input_stage.* 8
    u_loader.* 4
    u_axi_slave.* 4
    u_bank_ctrl.* 4
}                                    ;# sites each side of a pocket cell, by unit
set place_seed 1
set max_fanout 32

# ECO
set eco_hold_margin 5

# Sizes and kinds for balancing the axi_clk chain; the R and L kinds scale more from FF to SS.
set balance_buffers {
    BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
}

# SCAN
set scan_first_port 24
set scan_chains {clk 3 axi_clk 1}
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
set variant [expr {[info exists ::env(TOP_VARIANT)] ? $::env(TOP_VARIANT) : ""}]
set variant_sdc {}
if {$variant ne ""} {
    set build_dir build/dpd_top_$variant
    set reports_dir $build_dir/reports
    source flow/top/$variant.tcl
}
