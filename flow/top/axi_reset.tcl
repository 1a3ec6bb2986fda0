source flow/top/setup.tcl
source flow/lib/stage.tcl
source flow/top/eco_lib.tcl
source flow/top/spare_lib.tcl

set eco_dir $::env(ECO_DIR)
set start_dir $::env(ECO_START)
set reports_dir $eco_dir/reports
file mkdir $reports_dir

# START DATABASE
# The make rule has checked the start by the hash of its DEF.
read_libraries
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# The net through inverters and buffers back to its source, and whether it is inverted there.
proc traced {net} {
    set inverted 0
    while {[source_inst $net] ne ""} {
        set inst [driver $net]
        if {[string match BUF* [master_name $inst]]} {
            set net [pin_net $inst A]
        } elseif {[string match INV* [master_name $inst]]} {
            set net [pin_net $inst A]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    return [list $net $inverted]
}

proc find_flop {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# RESET SAMPLES
# The first stage of the AXI reset synchronizer holds the port as the last edge sampled it, and
# the second holds the first. Their QN are the inverted samples.
set first [find_flop "u_axi_reset_sync.u_sync.stage_first*"]
set second [find_flop "u_axi_reset_sync.u_sync.stage_second*"]
set first_n [pin_net $first QN]
set second_n [pin_net $second QN]
lassign [traced [pin_net $first D]] source inverted
if {[lsearch [lmap bterm [$source getBTerms] { $bterm getName }] axi_rst_n] < 0 || $inverted} {
    error "eco: [$first getName]/D is not axi_rst_n"
}
lassign [traced [pin_net $second D]] source inverted
if {$source ne $first_n || !$inverted} {
    error "eco: [$second getName]/D is not the sample of [$first getName]"
}
puts "eco: reset samples [$first getName] ([$first_n getName]) and [$second getName] ([$second_n getName])"

# RESPONSE REGISTERS
# Each response port is driven from the QN of its register through an inverter and a chain of
# buffers. The first buffer of the chain takes the new value at its input, so the register keeps
# its other loads. Where the inverter fed the chain alone, it is left driving a net of no load.
foreach name {bvalid rvalid} {
    set port_net [[$block findBTerm s_axi_$name] getNet]
    set flop [find_flop "u_axi_slave.s_axi_$name*"]
    set valid_n($name) [pin_net $flop QN]
    lassign [traced $port_net] source inverted
    if {$source ne $valid_n($name) || !$inverted} {
        error "eco: s_axi_$name is not the inverted QN of [$flop getName]"
    }
    set port_buffer($name) [driver $port_net]
    expect_master $port_buffer($name) BUF* "the port buffer of s_axi_$name"
    while {[llength [loads [pin_net $port_buffer($name) A]]] == 1
           && [string match BUF* [master_name [driver [pin_net $port_buffer($name) A]]]]} {
        set port_buffer($name) [driver [pin_net $port_buffer($name) A]]
    }
    set abandoned($name) {}
    if {[llength [loads [pin_net $port_buffer($name) A]]] == 1} {
        set abandoned($name) [driver [pin_net $port_buffer($name) A]]
        expect_master $abandoned($name) INV* "the inverter before s_axi_$name"
    }
    set flop_of($name) $flop
    puts "eco: s_axi_$name from [$flop getName] ([$valid_n($name) getName]) through [$port_buffer($name) getName]"
}

# SPARE CELLS
# responses shown: both samples high
# each response: its register's value and responses shown
set shown_gate [take_spare nor2_* [list $first $second]]
set shown_inverter [take_spare inv_* [list $shown_gate $flop_of(bvalid) $flop_of(rvalid)]]
foreach name {bvalid rvalid} {
    set response_gate($name) [take_spare nor2_* [list $shown_inverter $flop_of($name) $port_buffer($name)]]
}

# EDIT
# Spares and their tie nets are kept from the tools by dont_touch, which is lifted for the
# edit alone.
set touched_cells [lmap name $spares_taken { find_inst $name }]
set touched_nets {}
foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]] && [lsearch -exact $touched_nets $net] < 0} {
            lappend touched_nets $net
        }
    }
}
foreach object [concat $touched_cells $touched_nets] {
    $object setDoNotTouch 0
}
set before [net_pins $block]
global_route -start_incremental

set shown [odb::dbNet_create $block eco_responses_shown]
set shown_n [odb::dbNet_create $block eco_responses_shown_n]
join_pin $shown_gate A $first_n
join_pin $shown_gate B $second_n
join_pin $shown_gate Y $shown
join_pin $shown_inverter A $shown
join_pin $shown_inverter Y $shown_n
foreach name {bvalid rvalid} {
    set response [odb::dbNet_create $block eco_$name]
    join_pin $response_gate($name) A $valid_n($name)
    join_pin $response_gate($name) B $shown_n
    join_pin $response_gate($name) Y $response
    join_pin $port_buffer($name) A $response
    if {$abandoned($name) ne ""} {
        puts "eco: [$abandoned($name) getName] left without load"
    }
}

foreach object [concat $touched_cells $touched_nets] {
    $object setDoNotTouch 1
}

# MAPPING
# The list of spares in use keeps those of the start.
set handle [open $eco_dir/spares_used.txt w]
if {[file exists $start_dir/spares_used.txt]} {
    foreach name [read_words $start_dir/spares_used.txt] {
        puts $handle $name
    }
}
set mapping [list \
    $shown_gate [list $first $second $shown_inverter] \
    $shown_inverter [list $shown_gate $response_gate(bvalid) $response_gate(rvalid)] \
    $response_gate(bvalid) [list $flop_of(bvalid) $shown_inverter $port_buffer(bvalid)] \
    $response_gate(rvalid) [list $flop_of(rvalid) $shown_inverter $port_buffer(rvalid)]]
foreach {spare served} $mapping {
    puts $handle [$spare getName]
    puts [format "eco spare %s %s reach %.1f um" [$spare getName] [master_name $spare] [reach $spare $served]]
}
close $handle

# Outputs of the spares in use and of the first buffers to the ports, for the worst paths
# through them.
set handle [open $eco_dir/path_pins.txt w]
foreach inst [list $shown_gate $shown_inverter $response_gate(bvalid) $response_gate(rvalid) \
                  $port_buffer(bvalid) $port_buffer(rvalid)] {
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
