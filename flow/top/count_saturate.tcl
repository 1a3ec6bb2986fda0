source flow/top/setup.tcl
source flow/lib/stage.tcl
source flow/top/eco_lib.tcl

set eco_dir $::env(ECO_DIR)
set reports_dir $eco_dir/reports
file mkdir $reports_dir

# START DATABASE
# The make rule has checked that the start is the routed top of release 2.0.
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# IGNORED COUNT
# One AO21 forms the enable of all eight count registers from the idle term (no bank armed, no
# window), the strobe, the clear and the reset. The idle term at its A1 input is replaced by
# idle AND (count below 255).
set count_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend count_flops [find_inst "u_bank_ctrl.ignored_count\[$bit\]\$_DFFE_PP_"]
}
set top_bit [lindex $count_flops 7]
set top_next [driver [pin_net $top_bit D]]
expect_master $top_next AO32* "the next-state gate of count bit 7"
set enable [pin_net $top_next A1]
set enable_gate [driver $enable]
expect_master $enable_gate AO21* "the count enable gate"

set next_gates {}
foreach flop $count_flops {
    lappend next_gates [driver [pin_net $flop D]]
}
foreach iterm [loads $enable] {
    set inst [$iterm getInst]
    if {[lsearch -exact $next_gates $inst] < 0 && ![string match INV* [master_name $inst]]} {
        error "eco: the count enable [$enable getName] also drives [$inst getName]"
    }
}

set idle [pin_net $enable_gate A1]
set idle_gate [driver $idle]
expect_master $idle_gate AND2* "the idle term"
set idle_sources [lsort [lmap pin {A B} { [driver [unbuffered [pin_net $idle_gate $pin]]] getName }]]
if {$idle_sources ne [lsort {u_bank_ctrl.armed$_DFFE_PP_ u_bank_ctrl.window$_DFFE_PP_}]} {
    error "eco: [$idle getName] comes from $idle_sources, not armed and window"
}

# The low seven bits not all ones: the OR chain of their QN that meets bit 7 in its XOR.
set top_bit_n [pin_net $top_bit QN]
set carry_n {}
foreach iterm [loads $top_bit_n] {
    if {[string match XOR2* [master_name [$iterm getInst]]]} {
        set xor [$iterm getInst]
        set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
        lappend carry_n [pin_net $xor $other]
    }
}
if {[llength $carry_n] != 1} {
    error "eco: count bit 7 feeds [llength $carry_n] XOR gates"
}
set carry_n [lindex $carry_n 0]

proc or_sources {net} {
    set inst [driver $net]
    if {![string match OR* [master_name $inst]]} {
        return [list [$inst getName]]
    }
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sources {*}[or_sources [$iterm getNet]]
        }
    }
    return $sources
}
set low_bits [lsort [lmap flop [lrange $count_flops 0 6] { $flop getName }]]
if {[lsort [or_sources $carry_n]] ne $low_bits} {
    error "eco: [$carry_n getName] is not the OR of count bits 0 to 6 inverted"
}

# READ DATA BITS 0 AND 1
# Each read data register loads its value through an AO32 at A1. Bit 1 takes the index-0 case
# from the decode of the read address, and bit 0 drops it.
set read_flops {}
foreach bit {0 1} {
    set flop [find_inst "u_axi_slave.s_axi_rdata\[$bit\]\$_DFFE_PP_"]
    set load_gate [driver [pin_net $flop D]]
    expect_master $load_gate AO32* "the load gate of read data bit $bit"
    lappend read_flops $flop
    set read_load($bit) $load_gate
}
set value_one [pin_net $read_load(1) A1]

# In bit 0 the index-0 case enters at the B input of one OA21, the term of the ADDR register.
set value_zero_gate [driver [pin_net [driver [pin_net $read_load(0) A1]] A]]
expect_master $value_zero_gate OA211* "the value gate of read data bit 0"
set address_gate [driver [pin_net $value_zero_gate C]]
expect_master $address_gate OA21* "the ADDR term of read data bit 0"
set not_id [pin_net $address_gate B]

proc port_sources {net} {
    set net [unbuffered $net]
    set inst [source_inst $net]
    if {$inst eq ""} {
        return [lmap bterm [$net getBTerms] { $bterm getName }]
    }
    if {![string match OR* [master_name $inst]]} {
        error "eco: the ID decode passes [$inst getName] ([master_name $inst])"
    }
    set sources {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend sources {*}[port_sources [$input getNet]]
        }
    }
    return $sources
}
set address_bits [lmap bit {2 3 4 5 6 7} { string cat "s_axi_araddr\[" $bit "\]" }]
if {[lsort [port_sources $not_id]] ne [lsort $address_bits]} {
    error "eco: [$not_id getName] is not the OR of read address bits 7 to 2"
}
puts "eco: count enable [$enable getName] from [$enable_gate getName], idle [$idle getName], carry [$carry_n getName]"
puts "eco: read value 1 [$value_one getName], ID decode [$not_id getName] at [$address_gate getName]/B"

# SPARE CELLS
# Each gate takes the nearest unused spare of its kind to the pins that it joins.
set used {}
proc take_spare {kind pins} {
    global used
    set x 0
    set y 0
    foreach inst $pins {
        lassign [centre $inst] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set best {}
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match "spare_*_$kind" $name] || [lsearch -exact $used $name] >= 0} {
            continue
        }
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare $kind left"
    }
    lappend used [$best getName]
    return $best
}

proc reach {spare insts} {
    lassign [centre $spare] x y
    set far 0
    foreach inst $insts {
        lassign [centre $inst] other_x other_y
        set far [expr {max($far, abs($other_x - $x) + abs($other_y - $y))}]
    }
    return [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set room_gate [take_spare oai21_* [list [driver $carry_n] $top_bit $idle_gate]]
set room_inverter [take_spare inv_* [list $room_gate $enable_gate]]
set value_inverter [take_spare inv_* [list [driver $value_one] $read_load(1)]]
set value_gate [take_spare nand2_* [list $value_inverter [driver $not_id] $read_load(1)]]
set group [lindex [split [$value_gate getName] _] 1]
set tie_high [find_inst spare_${group}_tiehi]
if {[[$tie_high findITerm H] getNet] ne "NULL"} {
    error "eco: [$tie_high getName] is already in use"
}

# EDIT
# Spares and their tie nets are kept from the tools by dont_touch, which is lifted for the
# edit alone.
set touched_cells [concat [lmap name $used { find_inst $name }] [list $tie_high]]
set tie_low [[find_inst spare_${group}_tielo] findITerm L]
set touched_nets [list [$tie_low getNet]]
foreach object [concat $touched_cells $touched_nets] {
    $object setDoNotTouch 0
}
set before [net_pins $block]
global_route -start_incremental

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# count below 255 and idle
set room_n [odb::dbNet_create $block eco_count_room_n]
set room [odb::dbNet_create $block eco_count_room]
join_pin $room_gate A1 $carry_n
join_pin $room_gate A2 $top_bit_n
join_pin $room_gate B $idle
join_pin $room_gate Y $room_n
join_pin $room_inverter A $room_n
join_pin $room_inverter Y $room
join_pin $enable_gate A1 $room

# read value of bit 1 with the ID case
set value_one_n [odb::dbNet_create $block eco_read_value1_n]
set value_one_id [odb::dbNet_create $block eco_read_value1]
join_pin $value_inverter A $value_one
join_pin $value_inverter Y $value_one_n
join_pin $value_gate A $value_one_n
join_pin $value_gate B $not_id
join_pin $value_gate Y $value_one_id
join_pin $read_load(1) A1 $value_one_id

# bit 0 without the ID case
set id_high [odb::dbNet_create $block eco_id_bit0_high]
join_pin $tie_high H $id_high
join_pin $address_gate B $id_high

foreach object [concat $touched_cells $touched_nets] {
    $object setDoNotTouch 1
}

# MAPPING
set handle [open $eco_dir/spares_used.txt w]
set mapping [list \
    $room_gate [list [driver $carry_n] $top_bit $idle_gate $room_inverter] \
    $room_inverter [list $room_gate $enable_gate] \
    $value_inverter [list [driver $value_one] $value_gate] \
    $value_gate [list $value_inverter [driver $not_id] $read_load(1)] \
    $tie_high [list $address_gate]]
foreach {spare served} $mapping {
    puts $handle [$spare getName]
    puts [format "eco spare %s %s reach %.1f um" [$spare getName] [master_name $spare] [reach $spare $served]]
}
close $handle

# Outputs of the gates that the change rewires or feeds, and of the spares in use, for the
# worst paths through them before and after.
set handle [open $eco_dir/path_pins.txt w]
foreach inst [list $enable_gate $read_load(1) $address_gate $room_gate $room_inverter $value_inverter $value_gate] {
    puts $handle [$inst getName]/Y
}
close $handle

# REROUTE
# Every net whose pins changed is routed anew, so that no wire is left hanging from a pin that
# it lost and the new pins are reached.
set after [net_pins $block]
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco nets_changed [llength $changed]: [lsort [lmap net $changed { $net getName }]]"
global_route -end_incremental

set held [hold_wires $block $changed [expr {15 * $dbu}]]
set drc_report $reports_dir/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
release_wires $held

set violations [drc_count $drc_report]
puts "eco drc_violations $violations"
if {$violations > 0} {
    error "eco: detailed routing left $violations violations, listed in $drc_report"
}
check_placement -verbose

# ROUTED DATABASE
# A router restart moves even the detached wires, so the next step puts back the start
# database's wiring of every net but these, and checks the result.
set handle [open $eco_dir/rerouted_nets.txt w]
puts $handle [join [lsort [lmap net $changed { $net getName }]] "\n"]
close $handle
write_def $eco_dir/routed.def
puts "eco cells_added [expr {[llength [$block getInsts]] - $start_cells}]"
