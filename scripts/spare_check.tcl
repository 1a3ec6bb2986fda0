proc fail {message} {
    puts "spare_check FAIL $message"
    exit 1
}

# INPUTS
foreach name {SPARE_SETUP SPARE_MIN_FLOPS SPARE_LOGIC_REACH_UM SPARE_FLOP_REACH_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "inputs: $name is not set"
    }
}
set min_flops $::env(SPARE_MIN_FLOPS)
set logic_limit $::env(SPARE_LOGIC_REACH_UM)
set flop_limit $::env(SPARE_FLOP_REACH_UM)
if {![string is integer -strict $min_flops] || ![string is double -strict $logic_limit]
    || ![string is double -strict $flop_limit]} {
    fail "inputs: SPARE_MIN_FLOPS '$min_flops', SPARE_LOGIC_REACH_UM '$logic_limit' or SPARE_FLOP_REACH_UM '$flop_limit' is not a number"
}

set setup $::env(SPARE_SETUP)
if {![file readable $setup]} {
    fail "inputs: $setup is missing"
}
source $setup
source flow/lib/stage.tcl

# A setup without its variant gives none of these, so the check stops here rather than pass.
set missing [lmap name {spare_groups spare_mix spare_flop spare_ties spare_clocks} {
    if {[info exists $name] && [llength [set $name]] > 0} continue
    set name
}]
if {[llength $missing] > 0} {
    fail "settings: $setup gives no [join $missing {, }]"
}
lassign $spare_ties tie_low tie_high

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build_dir/final.odb"}]
set dont_use_file [expr {[info exists ::env(SPARE_DONT_USE)] ? $::env(SPARE_DONT_USE) : "build/celllist/dont_use.txt"}]
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$reports_dir/spare_check.rpt"}]
foreach path [list $database $dont_use_file] {
    if {![file readable $path]} {
        fail "inputs: $path is missing"
    }
}

# Spares that an ECO has taken into use, one a line. They are held to their use, and the
# counts and reach are those of the spares left.
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used {}
if {$used_file ne ""} {
    if {![file readable $used_file]} {
        fail "inputs: $used_file is missing"
    }
    set used [read_words $used_file]
    if {[llength $used] == 0} {
        fail "inputs: $used_file lists no spare"
    }
}
if {[catch {read_libraries; read_db $database} message]} {
    fail "inputs: $database or its libraries cannot be read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "inputs: $database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "design $design"
puts $report "database $database"
puts $report "setup $setup"

set failures 0
proc verdict {name ok detail {faults {}}} {
    global failures report
    set result [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    set shown [expr {[llength $faults] > 5 ? "[join [lrange $faults 0 4] {; }]; ..." : [join $faults {; }]}]
    puts "spare_check $result $name: $detail[expr {[llength $faults] ? ", faults: $shown" : ""}]"
    puts $report "check $result $name: $detail"
    foreach fault $faults {
        puts $report "    $fault"
    }
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Nearest of a list of {name x y}, as {distance name}.
proc nearest {places x y} {
    set best [list inf ""]
    foreach place $places {
        lassign $place name px py
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    return $best
}

# SPARES BY NAME
# The role is what follows the group number: tielo, tiehi, flop_<clock> or <kind>_<index>.
set members {}
set role {}
set kind {}
set group_of {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group name]} continue
    dict lappend members $group $inst
    dict set role [$inst getName] $name
    dict set group_of [$inst getName] $group
    if {![regexp {^flop_} $name]} {
        regsub {_[0-9]+$} $name {} name
    }
    dict set kind [$inst getName] $name
}
set all_spares [concat {*}[dict values $members]]
set spares [lmap inst $all_spares { expr {[$inst getName] in $used ? [continue] : $inst} }]
set spare_count [llength $spares]
set groups [lsort -integer [dict keys $members]]
set flops [lmap inst $spares {
    if {![string match flop_* [dict get $role [$inst getName]]]} continue
    set inst
}]

# COUNTS
set by_type {}
foreach inst $spares {
    dict incr by_type [list [dict get $kind [$inst getName]] [[$inst getMaster] getName]]
}
set left [expr {$used_file ne "" ? "left " : ""}]
puts $report "\nspares ${left}by type"
puts $report [format "%-14s %-24s %5s" kind master cells]
foreach type [lsort [dict keys $by_type]] {
    puts $report [format "%-14s %-24s %5d" {*}$type [dict get $by_type $type]]
}
puts $report [format "%-14s %-24s %5d" total "" $spare_count]

set places {}
puts $report "\nspares ${left}by group"
puts $report [format "%5s %8s %8s %5s %5s %5s  %s" group x_um y_um cells logic ties flops]
foreach group $groups {
    set xs {}
    set ys {}
    set logic 0
    set ties 0
    set clocks {}
    foreach inst [dict get $members $group] {
        if {[$inst getName] in $used} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        set name [dict get $role [$inst getName]]
        if {$name in {tielo tiehi}} {
            incr ties
        } elseif {[regexp {^flop_(.+)$} $name -> clock]} {
            lappend clocks $clock
        } else {
            incr logic
        }
    }
    set cells [llength $xs]
    if {$cells == 0} {
        puts $report [format "%5d %8s %8s %5d %5d %5d  %s" $group - - 0 0 0 none]
        continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / $cells}]
    set y [expr {[tcl::mathop::+ {*}$ys] / $cells}]
    lappend places [list $group $x $y]
    puts $report [format "%5d %8.2f %8.2f %5d %5d %5d  %s" $group $x $y $cells $logic $ties \
                      [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "none"}]]
}

# CLOCK NETS
# Each net reached from a clock port through buffers and inverters is a tree net of that clock,
# and the nets behind a clock gate are its gated nets. A spare flop must sit on a tree net.
set clock_net {}
set missing_ports {}
foreach clock $spare_clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend missing_ports $clock
        continue
    }
    set todo [list [$bterm getNet] tree]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net branch]
        if {[dict exists $clock_net [$net getName]]} continue
        dict set clock_net [$net getName] [list $clock $branch]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set next $branch
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next gated
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet] $next
                }
            }
        }
    }
}

# SPARES IN USE
# A spare in use must exist, have every input off the tie net and drive at least one load.
if {$used_file ne ""} {
    set faults {}
    set by_name {}
    foreach inst $all_spares {
        dict set by_name [$inst getName] $inst
    }
    foreach name $used {
        if {![dict exists $by_name $name]} {
            lappend faults "$name is not a spare"
            continue
        }
        set inst [dict get $by_name $name]
        set low_name spare_[dict get $group_of $name]_low
        set driven 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] eq $low_name)} {
                lappend faults "$name/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : $low_name}]"
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr driven [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$driven == 0} {
            lappend faults "$name drives nothing"
        }
    }
    verdict in_use [expr {[llength $faults] == 0}] "[llength $used] spares in use from $used_file" $faults
    puts $report "\nspares in use"
    foreach name $used {
        puts $report "    $name"
    }
}

# TIE INPUTS
set faults {}
foreach group $groups {
    set net [$block findNet spare_${group}_low]
    if {$net eq "NULL"} {
        lappend faults "no net spare_${group}_low"
        continue
    }
    set drivers [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    if {$drivers ne [list spare_${group}_tielo]} {
        lappend faults "spare_${group}_low driven by {$drivers}, not by spare_${group}_tielo alone"
    }
}
set tied 0
foreach inst $spares {
    set low_name spare_[dict get $group_of [$inst getName]]_low
    set is_flop [string match flop_* [dict get $role [$inst getName]]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($is_flop && [[$iterm getMTerm] getName] eq "CLK")} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $low_name} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } else {
            incr tied
        }
    }
}
verdict tie_inputs [expr {$spare_count > 0 && [llength $faults] == 0}] \
    [expr {$spare_count ? "$tied inputs on the low nets of [llength $groups] groups" : "no spare cells"}] $faults

# FLOP CLOCKS
set faults [lmap clock $missing_ports { format "no clock port %s" $clock }]
foreach inst $flops {
    regexp {^flop_(.+)$} [dict get $role [$inst getName]] -> clock
    set iterm [$inst findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set found [expr {$net ne "NULL" && [dict exists $clock_net [$net getName]] ? [dict get $clock_net [$net getName]] : {none -}}]
    if {$found ne [list $clock tree]} {
        lappend faults "[$inst getName]/CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}] ([join $found { }])"
    }
}
verdict flop_clocks [expr {[llength $flops] > 0 && [llength $faults] == 0}] \
    [expr {[llength $flops] ? "[llength $flops] spare flops, each on a tree net of its clock" : "no spare flops"}] $faults

# OUTPUTS
set faults {}
set outputs 0
foreach inst $spares {
    if {[dict get $role [$inst getName]] eq "tielo"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 0} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName] ([expr {$loads == 1 ? "1 load" : "$loads loads"}])"
        }
    }
}
verdict outputs [expr {$spare_count > 0 && [llength $faults] == 0}] \
    [expr {$spare_count ? "$outputs outputs of logic, flops and TIEHI cells, none loaded" : "no spare cells"}] $faults

# SCAN
# Every net a spare drives is followed through buffers and inverters. Only a spare's own scan
# pin tied low may sit on it.
set faults {}
foreach inst $spares {
    set low_name spare_[dict get $group_of [$inst getName]]_low
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $low_name} {
            lappend faults "[$inst getName]/$pin on [[$iterm getNet] getName]"
        }
    }
}
foreach inst $spares {
    set todo [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    set seen {}
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend faults "[$inst getName] reaches [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $role [$load getName]]} {
                lappend faults "[$inst getName] reaches [$load getName]/SI"
            } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
    }
}
verdict scan [expr {$spare_count > 0 && [llength $faults] == 0}] \
    [expr {$spare_count ? "no scan pin off the low net, no spare reaching a scan input or output" : "no spare cells"}] $faults

# PLANNED COUNT
set faults {}
set planned {}
foreach {mix_kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        dict set planned ${mix_kind}_$index $master
    }
}
dict set planned tielo $tie_low
dict set planned tiehi $tie_high
set group_size [dict size $planned]
foreach group $groups {
    set present {}
    foreach inst [dict get $members $group] {
        dict set present [dict get $role [$inst getName]] [[$inst getMaster] getName]
    }
    dict for {name master} $planned {
        if {![dict exists $present $name]} {
            lappend faults "group $group lacks $name"
        } elseif {[dict get $present $name] ne $master} {
            lappend faults "spare_${group}_$name is [dict get $present $name], planned $master"
        }
    }
    dict for {name master} $present {
        if {[dict exists $planned $name]} continue
        if {[regexp {^flop_(.+)$} $name -> clock] && $clock in $spare_clocks} {
            if {$master ne $spare_flop} {
                lappend faults "spare_${group}_$name is $master, planned $spare_flop"
            }
        } else {
            lappend faults "spare_${group}_$name is not in the plan"
        }
    }
}
if {[llength $groups] != $spare_groups} {
    lappend faults "[llength $groups] groups, planned $spare_groups"
}
if {[llength $flops] < $min_flops} {
    lappend faults "[llength $flops] flops, at least $min_flops wanted"
}
if {$spare_count == 0} {
    lappend faults "no spare cells in $database"
}
verdict count [expr {[llength $faults] == 0}] \
    "[llength $groups] groups (planned $spare_groups) of $group_size cells and a flop for each clock, [llength $all_spares] cells, [llength $flops] flops (at least $min_flops)" $faults

# LOGIC REACH
set logic_reach 0.0
set logic_worst ""
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|TIE)} [$master getName]]
        || [dict exists $role [$inst getName]]} continue
    incr logic_cells
    lassign [nearest $places {*}[centre $inst]] distance group
    if {$distance > $logic_reach || $logic_worst eq ""} {
        set logic_reach $distance
        set logic_worst "[$inst getName] to group $group"
    }
}
set logic_figure [expr {[llength $places] ? [format "%.2f um" $logic_reach] : "none"}]
set logic_detail [expr {[llength $places] ? "$logic_figure (limit $logic_limit), worst $logic_worst" : "no spare groups for $logic_cells cells"}]
puts $report "\nlogic reach over $logic_cells cells: $logic_detail"
verdict logic_reach [expr {[llength $places] > 0 && $logic_reach <= $logic_limit}] $logic_detail

# FLOP REACH
# Registers are the clocked cells other than clock gates, on a tree or gated net of the clock.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"
        || [dict exists $role [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set clock [expr {$net ne "NULL" && [dict exists $clock_net [$net getName]] ? [lindex [dict get $clock_net [$net getName]] 0] : "other"}]
    dict lappend registers $clock $inst
}
if {[dict exists $registers other]} {
    puts $report "\n[llength [dict get $registers other]] registers on none of $spare_clocks, not counted"
}
set flop_reach 0.0
set flop_figures {}
set flop_summary {}
foreach clock $spare_clocks {
    set targets [lmap inst $flops {
        if {[dict get $role [$inst getName]] ne "flop_$clock"} continue
        list [$inst getName] {*}[centre $inst]
    }]
    set reach 0.0
    set worst ""
    set clocked [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}]
    foreach inst $clocked {
        lassign [nearest $targets {*}[centre $inst]] distance flop
        if {$distance > $reach || $worst eq ""} {
            set reach $distance
            set worst "[$inst getName] to $flop"
        }
    }
    if {[llength $clocked] == 0} {
        set figure none
        set detail "$clock no registers"
    } elseif {[llength $targets] == 0} {
        set figure none
        set detail "$clock no spare flops for [llength $clocked] registers"
    } else {
        set figure [format "%.2f um" $reach]
        set detail "$clock $figure, worst $worst"
    }
    puts $report "flop reach over [llength $clocked] registers and [llength $targets] spare flops: $detail"
    lappend flop_figures $detail
    lappend flop_summary "$clock $figure"
    set flop_reach [expr {$figure eq "none" ? inf : max($flop_reach, $reach)}]
}
verdict flop_reach [expr {$flop_reach <= $flop_limit}] "[join $flop_figures {; }] (limit $flop_limit)"

# RESTRICTED CELLS
# The masters of the settings are checked too, so that a plan is caught before it is built.
set dont_use [read_words $dont_use_file]
set masters [lsort -unique [concat [lmap inst $spares { [$inst getMaster] getName }] \
                                [dict values $planned] $spare_flop]]
set faults [lmap master $masters {
    if {$master ni $dont_use} continue
    format "%s is in %s" $master $dont_use_file
}]
verdict dont_use [expr {[llength $dont_use] > 0 && [llength $faults] == 0}] \
    "[llength $masters] spare masters against [llength $dont_use] restricted cells" $faults

# SUMMARY
set summary "spare_check $design: $spare_count spares ${left}in [llength $groups] groups, [llength $flops] flops,\
    logic reach $logic_figure, flop reach [join $flop_summary {, }]"
puts $summary
puts $report "\n$summary"
close $report
if {$failures > 0} {
    puts "spare_check: $failures checks failed, see $report_file"
    exit 1
}
puts "spare_check: all checks passed, see $report_file"
