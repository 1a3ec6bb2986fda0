source flow/top/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_scan_flops $scan_map $scan_exclude
global_connect

# REGION GROUPS
# The groups are filled only now because the scan swap makes every flop anew.
set block [ord::get_db_block]
foreach {name patterns} $region_cells {
    set group [odb::dbGroup_create [$block findRegion $name] $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[matches_any [$inst getName] $patterns]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "region $name: no cell matches $patterns"
    }
    puts "region $name: $members cells"
}

# The logic that synthesis left unnamed joins the pocket's group when all it drives is in the
# group, so that the gates in front of the pocket's registers cannot wander into the channels.
set pocket [$block findGroup pocket]
set added 0
for {set pass 0} {$pass < 20} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                incr loads
                if {[[$load getInst] getGroup] ne $pocket} {
                    incr outside
                }
            }
            if {[llength [[$iterm getNet] getBTerms]] > 0} {
                incr outside
            }
        }
        if {$loads > 0 && $outside == 0} {
            $pocket addInst $inst
            incr joined
        }
    }
    incr added $joined
    if {$joined == 0} break
}
puts "region pocket: $added unnamed cells joined"

# POCKET PADDING
# The pocket holds a tenth of its area in cells, and all of its outputs leave at the mouth of
# the channel, so unpadded its cells gather at that corner at full density and crowd the
# routes there. Padding spreads them down the pocket towards their pins. The AXI slave and the
# loader get less, because their registers form the crossing between the two clocks, and the
# skew between the two trees grows as those registers spread.
foreach {pattern sites} $pocket_padding {
    set cells [lmap inst [[$block findGroup pocket] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set inst
    }]
    set_placement_padding -instances $cells -left $sites -right $sites
    puts "pocket padding: [llength $cells] cells of $pattern get $sites sites"
}

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
# Every clock gets chains of its own, so no chain needs a lockup latch. The flops of a clock
# are sorted by x and cut into stripes, and a chain snakes through its stripe in rows.
proc stitch_clock_chains {clock first count} {
    global scan_exclude scan_chain_limit scan_band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[[$inst getMaster] findMTerm SI] eq "NULL" || [matches_any [$inst getName] $scan_exclude]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total > $count * $scan_chain_limit} {
        error "scan: $total flops on $clock do not fit $count chains of $scan_chain_limit"
    }

    set flops [lsort -integer -index 1 $flops]
    set scan_enable [bterm_net $block scan_en]
    set band [expr {int($scan_band * $dbu)}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {$first + $chain}]
        set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set ordered [lmap flop $stripe {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            list $inst $row [expr {$row % 2 ? -$x : $x}]
        }]
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

        set net [bterm_net $block "scan_in\[$port\]"]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            [$inst findITerm SE] connect $scan_enable
            set net [output_net $block [$inst findITerm QN]]
        }

        set bterm [$block findBTerm "scan_out\[$port\]"]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            remove_dead_drivers $old
        }
        if {[llength [$net getBTerms]] > 0} {
            error "scan: chain $port ends on a flop that already drives a port"
        }
        $bterm connect $net
        puts "scan: chain $port on $clock has [llength $ordered] flops"
    }
    return $total
}

set port $scan_first_port
set stitched 0
foreach {clock count} $scan_chains {
    incr stitched [stitch_clock_chains $clock $port $count]
    incr port $count
}
set scan_flops [llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set inst
}]]
if {$stitched != $scan_flops} {
    error "scan: $stitched of $scan_flops scan flops stitched"
}

# PINS AGAIN
# The chain ends are known only now. The database keeps the edges that the floorplan gave
# each pin group, so the pins move only along them. Released pins stay where they are.
if {![info exists released_def]} {
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2
}
buffer_ports

# SCAN ENABLE TREE
# Repair leaves a net under case analysis alone, so the scan enable is freed while its tree
# is built and held low again afterwards, as in the mission-mode constraints.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
global_connect

# SPARE CELLS
if {[info exists spare_groups]} {
    insert_spares
}

detailed_placement
improve_placement -random_seed $place_seed
check_placement -verbose

save_stage place
estimate_parasitics -placement
report_stage_timing place

# ASYNCHRONOUS INPUTS
# The reset ports reach their synchronizers unclocked, so the timer lists those endpoints as
# unconstrained although a max delay bounds them. The summary counts apart the endpoints that
# no max delay bounds.
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $messages -> unconstrained
set bounded 0
foreach {line name} [regexp -all -inline -line {^  (\S+)$} $messages] {
    foreach end [find_timing_paths -to [concat [get_pins -quiet $name] [get_ports -quiet $name]] -path_delay max] {
        if {[$end is_path_delay]} {
            incr bounded
            break
        }
    }
}
set unbounded [expr {$unconstrained - $bounded}]
set handle [open $reports_dir/place_summary.txt a]
puts $handle "unbounded $unbounded"
close $handle
puts "place unbounded $unbounded"
