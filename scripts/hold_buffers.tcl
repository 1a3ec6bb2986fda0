source flow/partition/setup.tcl

proc fail {message} {
    puts "hold_buffers FAIL $message"
    exit 1
}

# Hold-repair buffers of a routed partition, by where they sit: behind an input pin (by
# interface), before an output pin, or between internal registers. The router names them
# hold*. Port buffers (input*, output*) are passed through when a chain is traced.
set def_file $::env(HOLD_DEF)
set out $::env(HOLD_OUT)
set power_table [expr {[info exists ::env(HOLD_POWER)] ? $::env(HOLD_POWER) : ""}]
set input_limit [expr {[info exists ::env(HOLD_INPUT_LIMIT)] ? $::env(HOLD_INPUT_LIMIT) : ""}]
foreach path [concat $def_file $power_table] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

proc passed_through {inst} {
    string match {[hio][onu][lpt]*} [$inst getName]
}

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc interface {port} {
    switch -glob -- $port {
        wgt_* { return input_weight }
        smp_* { return input_sample }
        default { return input_control }
    }
}

# Driver of an instance's input, traced back through hold and port buffers.
proc origin {inst} {
    while 1 {
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            fail "[$inst getName] has no input net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            fail "[$net getName] has no driver"
        }
        if {!([is_hold $driver] || [string match input* [$driver getName]])} {
            return [list cell [$driver getName]]
        }
        set inst $driver
    }
}

# Whether an instance's output reaches an output pin through hold and port buffers only.
proc reaches_output {inst} {
    set todo [list $inst]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo inst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return 1
                }
            }
            foreach sink [$net getITerms] {
                set next [$sink getInst]
                if {[$sink isInputSignal] && ([is_hold $next] || [string match output* [$next getName]])} {
                    lappend todo $next
                }
            }
        }
    }
    return 0
}

# POWER
set power {}
if {$power_table ne ""} {
    set handle [open $power_table]
    gets $handle header
    if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
        fail "$power_table has no instance power columns"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields 0] [lindex $fields end]
    }
    close $handle
}

# CLASSES
set dbu [$block getDbUnitsPerMicron]
set classes {input_weight input_sample input_control output internal}
foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
    dict set watts $class 0.0
}
set listing [open $out.list w]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    lassign [origin $inst] kind from
    if {$kind eq "port"} {
        set class [interface $from]
    } elseif {[reaches_output $inst]} {
        set class output
    } else {
        set class internal
    }
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
    if {$power_table ne ""} {
        if {![dict exists $power [$inst getName]]} {
            fail "[$inst getName] is not in $power_table"
        }
        dict set watts $class [expr {[dict get $watts $class] + [dict get $power [$inst getName]]}]
    }
    puts $listing "[$inst getName] [$master getName] $class $from"
}
close $listing

set handle [open $out w]
puts $handle "place cells area_um2 power_uw"
set total 0
foreach class $classes {
    puts $handle [format "%s %d %.2f %.1f" $class [dict get $count $class] [dict get $area $class] \
                      [expr {1e6 * [dict get $watts $class]}]]
    puts [format "hold_buffers %s cells %d area %.2f um2 power %.1f uW" $class [dict get $count $class] \
              [dict get $area $class] [expr {1e6 * [dict get $watts $class]}]]
    incr total [dict get $count $class]
}
close $handle
if {$total == 0} {
    puts "hold_buffers none in $def_file"
}

# LIMIT
# Hold buffers behind the input pins, all interfaces together.
if {$input_limit ne ""} {
    set behind_inputs [expr {[dict get $count input_weight] + [dict get $count input_sample] + [dict get $count input_control]}]
    if {$behind_inputs > $input_limit} {
        fail "$behind_inputs hold buffers behind the input pins, over the goal of $input_limit"
    }
    puts "hold_buffers passed: $behind_inputs behind the input pins, goal $input_limit"
}
