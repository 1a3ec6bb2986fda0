source flow/partition/setup.tcl
source flow/lib/stage.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]

# The side is a whole number of rows, and a row height is five sites, so the core stays square.
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set rows [expr {int(ceil($core_side / $row_height))}]
set core_side [expr {$rows * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f um square in %d rows" \
          $cell_area $macro_area $core_side $rows]

initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $track_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
               [lmap inst [$block getInsts] {
                   if {[[$inst getMaster] getName] ne $sram_master} continue
                   set inst
               }]]
if {[llength $srams] != 2} {
    error "expected two $sram_master instances, found [llength $srams]"
}

# Bank 0 is mirrored into the north-west corner and bank 1 stands upright in the north-east
# corner, so both pin edges face the spine. The bottom edge sits on the M4 pitch to put the
# macro pins on tracks.
set m4_layer [[[ord::get_db] getTech] findLayer M4]
set m4_pitch [expr {double([$m4_layer getPitch]) / $dbu}]
foreach inst $srams side {west east} {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {[info exists sram_pin_channel]} {
        set y [expr {ceil(($core_bottom + $sram_pin_channel) / $m4_pitch) * $m4_pitch}]
    } else {
        set y [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]
    }
    if {$side eq "west"} {
        set x $core_left
        set orientation MY
    } else {
        set x [expr {floor(($core_right - $width) / $site_width) * $site_width}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts "floorplan: [$inst getName] $orientation at $x $y"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M4 straps across the rows leave the M2 rails beside them without vias, so M4 carries
# only the ring.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.24 0.24}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# The SRAM supply pins are M4 bars across the macro, so the M5 straps that pass over it pick them up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# PINS
proc span {from to} {
    global die_side
    format "bottom:%.2f-%.2f" [expr {$from * $die_side}] [expr {$to * $die_side}]
}
set_io_pin_constraint -pin_names {clk smp_vec[*] wgt_addr[*] wgt_data[*]} -region [span 0.22 0.78]
set_io_pin_constraint -pin_names {rst_n smp_load smp_valid smp_bank smp_set[*] res_i[*] scan_in[*]} \
    -region [span 0.04 0.22]
set_io_pin_constraint -pin_names {wgt_we wgt_bank res_valid res_q[*] scan_en scan_out[*]} \
    -region [span 0.78 0.96]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2

save_stage floorplan
