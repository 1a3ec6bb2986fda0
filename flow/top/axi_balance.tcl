# Rising-edge latency midway between early and late, at one corner
proc latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Latency of clk less that of axi_clk at the registers of each path between the two domains.
# The clock gates that an enable from the other domain reaches are left out, since they sit
# ahead of their own registers in the tree.
proc crossing_skews {scene} {
    set skews {}
    foreach {from to} {axi_clk clk clk axi_clk} {
        foreach delay {max min} {
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scene $scene \
                             -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                set capture [get_cells -of_objects [get_property $end endpoint]]
                if {[get_property [get_lib_cells -of_objects $capture] is_clock_gate]} {
                    continue
                }
                set launch [get_cells -of_objects [get_property $end startpoint]]
                set skew [expr {[latency [get_pins -of_objects $capture -filter "name == CLK"] $scene]
                              - [latency [get_pins -of_objects $launch -filter "name == CLK"] $scene]}]
                lappend skews [expr {$from eq "axi_clk" ? $skew : -$skew}]
            }
        }
    }
    return $skews
}

# The clk trunk reaches the SW pocket over some 400 um of wire and the axi_clk tree by a chain
# of buffers beside its port, so routing moves the two apart and the two corners scale them
# apart. The first buffer of the chain may take another size, and the chain may get up to three
# more buffers of one kind, whichever brings the worst skew between the domains lowest over
# both corners. Each size and kind is tried once in place and undone, to measure its step at
# each corner, because the kinds differ in how their delay scales from FF to SS, and that ratio
# decides how well both corners can be met at once.
proc balance_axi_clock {stage} {
    global balance_buffers
    set block [ord::get_db_block]
    set skews {}
    foreach scene {slow fast} {
        dict set skews $scene [crossing_skews $scene]
    }
    set root [[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst]
    set loads [lmap iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    set chain [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[$chain getMaster] getName]]
        || [llength [[[$chain findITerm Y] getNet] getITerms]] != 2} {
        error "axi_clk: [$root getName] drives no chain of single buffers"
    }
    set chain_master [[$chain getMaster] getName]
    set location [lmap value [$chain getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
    set probe [get_pins [$chain getName]/Y]
    set base {}
    foreach scene {slow fast} {
        dict set base $scene [latency $probe $scene]
    }

    # Steps of each size of the first buffer and of each kind of added buffer
    set sizes {}
    foreach master [lsort -unique [concat $chain_master $balance_buffers]] {
        replace_cell $chain $master
        dict set sizes $master [lmap scene {slow fast} { expr {[latency $probe $scene] - [dict get $base $scene]} }]
    }
    replace_cell $chain $chain_master
    set kinds {}
    foreach master $balance_buffers {
        insert_buffer -buffer_cell $master -net [[[$chain findITerm Y] getNet] getName] -location $location \
            -buffer_name axi_clk_trial -net_name axi_clk_trial
        set trial [get_cells axi_clk_trial*]
        dict set kinds $master [lmap scene {slow fast} {
            expr {[latency [get_pins [get_full_name $trial]/Y] $scene] - [dict get $base $scene]}
        }]
        remove_buffers $trial
    }

    # A variant may also take out up to balance_removals buffers that follow the first one, when
    # its tree builder left axi_clk late. Each step is the latency of the buffers taken out.
    set removals [dict create 0 {0.0 0.0}]
    set followers {}
    set next $chain
    for {set removed 1} {[info exists ::balance_removals] && $removed <= $::balance_removals} {incr removed} {
        set loads [lmap iterm [[[$next findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        set next [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match BUF* [[$next getMaster] getName]]
            || [llength [[[$next findITerm Y] getNet] getITerms]] != 2} {
            break
        }
        lappend followers $next
        dict set removals $removed [lmap scene {slow fast} {
            expr {[dict get $base $scene] - [latency [get_pins [$next getName]/Y] $scene]}
        }]
    }

    set best {}
    set best_worst inf
    dict for {size size_step} $sizes {
        dict for {kind kind_step} $kinds {
            for {set count 0} {$count <= 3} {incr count} {
                dict for {removed removal_step} $removals {
                    if {$removed > 0 && $count > 0} continue
                    set worst 0.0
                    set latest -inf
                    foreach scene {slow fast} index {0 1} {
                        set shift [expr {[lindex $size_step $index] + $count * [lindex $kind_step $index]
                                         + [lindex $removal_step $index]}]
                        foreach skew [dict get $skews $scene] {
                            set worst [expr {max($worst, abs($skew - $shift))}]
                            set latest [expr {max($latest, $skew - $shift)}]
                        }
                    }
                    if {[info exists ::balance_skew_bound]} {
                        # Within the bound, the latest axi_clk wins, which eases hold on the paths
                        # from axi_clk to clk. Outside it, the smallest worst skew does.
                        set inside [expr {$worst <= $::balance_skew_bound}]
                        set better [expr {$best eq "" || ($inside && (!$best_inside || $latest < $best_latest))
                                          || (!$inside && !$best_inside && $worst < $best_worst)}]
                    } else {
                        set better [expr {$worst < $best_worst}]
                    }
                    if {$better} {
                        set best [list $size $kind $count $removed]
                        set best_worst $worst
                        set best_latest $latest
                        set best_inside [expr {[info exists ::balance_skew_bound] && $worst <= $::balance_skew_bound}]
                    }
                }
            }
        }
    }
    lassign $best size kind count removed
    if {$removed > 0} {
        puts [format "$stage: first axi_clk buffer %s, %d following buffers taken out, worst crossing skew %.1f ps expected" \
                  $size $removed $best_worst]
        remove_buffers {*}[lmap inst [lrange $followers 0 [expr {$removed - 1}]] { $inst getName }]
    } else {
        puts [format "$stage: first axi_clk buffer %s, %d more %s, worst crossing skew %.1f ps expected" \
                  $size $count $kind $best_worst]
    }
    replace_cell $chain $size
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $kind -net [[[$chain findITerm Y] getNet] getName] -location $location \
            -buffer_name axi_clk_balance -net_name axi_clk_balance
    }
    return $count
}
