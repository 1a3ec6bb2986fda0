source flow/top/setup.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# SIZES
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# A partition goes on a grid that is both a whole number of sites and of M5 tracks, so
# its pins stay on the top's M5 tracks and the rows beside it stay whole.
set site_step [$site_master getWidth]
set pin_pitch [[[$db getTech] findLayer $pin_layer_ver] getPitch]
set step $site_step
while {$step % $pin_pitch != 0} {
    incr step $site_step
}
set x_step [expr {double($step) / $dbu}]

# The west shift of the south row is rounded up, so the keep-out still clears the north row.
# The partition pitch and the middle channel are rounded down, so no channel exceeds its width.
set west [expr {ceil($core_margin / $x_step) * $x_step}]
set shift [expr {ceil($keepout_side / $x_step) * $x_step}]
set pitch [expr {floor(($partition_width + $partition_channel) / $x_step) * $x_step}]
set middle_channel [expr {floor($partition_channel / $row_height) * $row_height}]
set south_y $core_margin
set north_y [expr {$south_y + $partition_height + $middle_channel}]
set die_width [expr {$west + $shift + 3 * $pitch + $partition_width + $core_margin}]
set die_height [expr {$north_y + $partition_height + $core_margin}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, channels %.3f um in a row and %.3f um between rows" \
          $partition_width $partition_height $die_width $die_height [expr {$pitch - $partition_width}] $middle_channel]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
# The south row (partitions 0 to 3) is mirrored and the north row (4 to 7) upright, so every
# pin edge faces the middle channel.
set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set inst
}]
if {[llength $partitions] != 8} {
    error "expected eight $partition_master instances, found [llength $partitions]"
}
foreach inst $partitions {
    if {![regexp {([0-9]+)$} [$inst getName] -> index] || $index > 7} {
        error "cannot tell the row of [$inst getName]"
    }
    set column [expr {$index % 4}]
    if {$index < 4} {
        set x [expr {$west + $shift + $column * $pitch}]
        set y $south_y
        set orientation MX
    } else {
        set x [expr {$west + $column * $pitch}]
        set y $north_y
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# REGIONS
# Each area takes the registers of one group after the scan swap, and the logic between them
# follows. The areas are inclusive, so buffers and other logic may still pass through them.
set south_top [expr {$south_y + $partition_height}]
set pocket_east [expr {$west + $shift}]
set centre [expr {[tcl::mathop::+ {*}[lmap inst $partitions {
    expr {double([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 / $dbu}
}]] / [llength $partitions]}]
set north_east [expr {$west + 3 * $pitch + $partition_width}]
set areas [list \
    pocket [list $core_margin $core_margin [expr {$pocket_east - $macro_halo}] $south_top] \
    repeaters [list [expr {$centre - $repeater_span / 2}] [expr {$south_top + $macro_halo}] \
                   [expr {$centre + $repeater_span / 2}] [expr {$north_y - $macro_halo}]] \
    merge [list [expr {$north_east + $macro_halo}] $north_y [expr {$die_width - $core_margin}] \
               [expr {$die_height - $keepout_side}]]]
foreach {name box} $areas {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    puts [format "floorplan: region %s at %s" $name [lmap value $box { format %.2f $value }]]
}

# KEEP-OUT
set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] $die_width $die_height]
create_blockage -region $keepout
foreach layer $keepout_layers {
    create_obstruction -region $keepout -layer $layer
}

# Row cutting takes no notice of placement blockages, so the rows that reach into the
# keep-out are shortened to end at its west edge.
set keepout_x [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_y [expr {round([lindex $keepout 1] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
    lassign [$row getOrigin] x y
    set sites [expr {($keepout_x - $x) / $site_step}]
    set name [$row getName]
    set row_site [$row getSite]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orientation HORIZONTAL $sites $site_step
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# POWER GRID
# The platform gives M8 and M9 no resistance, which stops a drop analysis of this grid.
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 crosses the rows and the partitions, and M8 and M9 carry power alone and bring the
# supply pins of the top. The bumps stand up to 24 um from a point of the mesh, and the
# kit's M8 and M9 have 0.4 ohm a square, so both layers get straps of the largest width
# that the kit allows at half the pitch of the first grid. The M6 straps lie over the partitions only, where they pick up the
# partition supply pins (M5 straps), so that they never stand in the way of the stacked vias
# from the rails to M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# The via arrays that pdngen draws by default on V6 and V8 break the cut spacing of the
# kit, so these two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partition grid takes no halo, so the rails along a partition edge still get their
# vias up to M7.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -halo 0
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# PINS
# The sample and AXI pins are placed by hand along the pocket, so that the input stage and the
# loader spread from their pins to the mouth of the channel rather than gather at that corner.
# The sample bits alternate I and Q around the pocket's middle height, and the AXI channels
# follow one another along the pocket's south edge. Fixed pins stay where they are when the
# remaining pins are placed.
proc track_position {layer direction value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$direction eq "y"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    }
    set position [expr {round($value * $dbu)}]
    return [expr {double($origin + round(double($position - $origin) / $step) * $step) / $dbu}]
}

proc place_pin_row {names layer edge first last} {
    set count [llength $names]
    set spacing [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $spacing}]
        if {$edge eq "left"} {
            set location [list 0 [track_position $layer y $along]]
        } else {
            set location [list [track_position $layer x $along] 0]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set sample_pins {din_valid}
for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend sample_pins "din_i\[$bit\]" "din_q\[$bit\]"
}
set pocket_middle [expr {($south_y + $south_top) / 2}]
place_pin_row $sample_pins $pin_layer_hor left [expr {$pocket_middle - $sample_pin_span / 2}] \
    [expr {$pocket_middle + $sample_pin_span / 2}]
place_pin_row {axi_rst_n axi_clk rst_n clk} $pin_layer_hor left [expr {$south_top - 12.0}] [expr {$south_top - 6.0}]

set axi_order {}
foreach pattern {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* frame_swap frame_pa_state*} {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
        if {$name ni $axi_order} {
            lappend axi_order $name
        }
    }
}
place_pin_row $axi_order $pin_layer_ver bottom \
    [expr {$core_margin + 2.0}] [expr {$pocket_east - $macro_halo - 2.0}]

set_io_pin_constraint -pin_names {dout_valid dout_i[*] dout_q[*]} \
    -region [format "right:%.2f-%.2f" $north_y [expr {$die_height - $keepout_side}]]
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} \
    -region [format "bottom:%.2f-%.2f" $pocket_east [expr {$die_width - $core_margin}]]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2

# RELEASED PINS
if {[info exists released_def]} {
    place_released_pins $released_def
}

save_stage floorplan
