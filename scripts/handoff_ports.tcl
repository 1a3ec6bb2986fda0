set level $::env(PORTS_LEVEL)
source flow/[expr {$level eq "dpd_top" ? "top" : "partition"}]/setup.tcl
if {[info exists ::env(FINAL_DIR)]} {
    set build_dir $::env(FINAL_DIR)
}

proc fail {message} {
    puts "handoff_ports FAIL $message"
    exit 1
}

proc read_table {path} {
    set handle [open $path]
    set rows [lmap line [split [string trim [read $handle]] "\n"] { split $line "\t" }]
    close $handle
    return $rows
}

# Worst slack over every path from an input or to an output, or "none".
proc port_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set corner $::env(PORTS_CORNER)
set sdc $::env(PORTS_SDC)
set out $::env(PORTS_OUT)
set compare [expr {[info exists ::env(PORTS_COMPARE)] ? $::env(PORTS_COMPARE) : ""}]
set spef [expr {[info exists ::env(PORTS_SPEF)] ? $::env(PORTS_SPEF) : "$build_dir/final.spef"}]
set tolerance 0.01

# INPUTS
if {$level ni {dpd_top dpd_partition} || $corner ni {SS FF}} {
    fail "no level $level or corner $corner"
}
set corner_libs [lmap lib [concat $lib_files $macro_libs] { string map [list _SS_ _${corner}_ _SS.lib _$corner.lib] $lib }]
foreach path [concat $build_dir/final.odb $spef $sdc $corner_libs $compare] {
    if {![file readable $path]} {
        fail "$level $corner: $path is missing"
    }
}

# DESIGN
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
if {[regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages]} {
    fail "$level $corner: $sdc names objects that do not exist"
}
set_propagated_clock [all_clocks]

set table [open $out.new w]
puts $table "level\t$level"
puts $table "corner\t$corner"

# PORTS
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set ports {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set name [get_full_name $port]
    set kind [expr {$direction eq "output" || $name in $data_inputs ? "data" : "clock"}]
    puts $table "port\t$name\t$direction\t$kind"
    lappend ports $port $direction
}

# REFERENCE REGISTERS
# The committed constraints count port budgets from the register whose clock arrives nearest
# the mean. Its early and late arrivals turn the budgets into delays from the clock edge.
if {[info commands at_mean_arrival] ne ""} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            fail "$level $corner: $name has no reference register, so the clock tree is not built"
        }
        set pin [lindex $words $at+1]
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        set early [expr {[get_property $pin arrival_min_rise] - $rise}]
        set late [expr {[get_property $pin arrival_max_rise] - $rise}]
        puts $table [format "reference\t%s\t%s\t%.3f\t%.3f" $name [get_full_name $pin] $early $late]
    }
}

# PORT SLACKS
foreach {port direction} $ports {
    foreach delay {max min} {
        puts $table "slack\t[get_full_name $port]\t$delay\t[port_slack $port $direction $delay]"
    }
}
close $table

# COMPARISON
# The hand-off constraints carry the -max delays of SS and the -min delays of FF, so each
# corner is held to the check that it signs off. Input paths must time exactly as before.
# Output paths lose the credit for the clock path that the launching register shares with the
# reference register, so they may read worse, by no more than the reference's early-late spread.
if {$compare ne ""} {
    set check [expr {$corner eq "SS" ? "max" : "min"}]
    set before {}
    set spread 0.0
    foreach row [read_table $compare] {
        switch -- [lindex $row 0] {
            slack {
                if {[lindex $row 2] eq $check} {
                    dict set before [lindex $row 1] [lindex $row 3]
                }
            }
            reference {
                set spread [expr {max($spread, [lindex $row 4] - [lindex $row 3])}]
            }
        }
    }
    set after {}
    set directions {}
    foreach row [read_table $out.new] {
        switch -- [lindex $row 0] {
            port  { dict set directions [lindex $row 1] [lindex $row 2] }
            slack {
                if {[lindex $row 2] eq $check} {
                    dict set after [lindex $row 1] [lindex $row 3]
                }
            }
        }
    }
    set differ {}
    set worst_input 0.0
    set worst_output 0.0
    dict for {name slack} $before {
        set other [expr {[dict exists $after $name] ? [dict get $after $name] : "missing"}]
        if {$slack eq "none" || $other in {none missing}} {
            if {$slack ne $other} {
                lappend differ "$name $slack/$other"
            }
            continue
        }
        set loss [expr {$slack - $other}]
        if {[dict get $directions $name] eq "input"} {
            set worst_input [expr {max($worst_input, abs($loss))}]
            set bad [expr {abs($loss) > $tolerance}]
        } else {
            set worst_output [expr {max($worst_output, $loss)}]
            set bad [expr {$loss < -$tolerance || $loss > $spread + $tolerance}]
        }
        if {$bad} {
            lappend differ [format "%s %.3f/%.3f" $name $slack $other]
        }
    }
    puts [format "handoff_ports %s %s: %d ports, %s slack of inputs within %.3f ps, of outputs up to %.3f ps worse (spread %.3f ps)" \
              $level $corner [dict size $before] $check $worst_input $worst_output $spread]
    if {[llength $differ] > 0} {
        fail "$level $corner: [llength $differ] port $check slacks differ from the committed constraints: [lrange $differ 0 9]"
    }
}
file rename -force $out.new $out
puts "handoff_ports PASS $level $corner"
