set usage "tclsh scripts/handoff_sdc.tcl -sdc COMMITTED.sdc -setup SS.tsv -hold FF.tsv -out HANDOFF.sdc"

set problems {}
proc problem {message} {
    lappend ::problems $message
}

proc finish {} {
    foreach message $::problems {
        puts "handoff_sdc FAIL $message"
    }
    exit [expr {[llength $::problems] > 0}]
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

# ARGUMENTS
if {[llength $argv] != 8} {
    puts $usage
    exit 1
}
foreach {option value} $argv {
    if {$option ni {-sdc -setup -hold -out}} {
        puts $usage
        exit 1
    }
    set options($option) $value
}
foreach option {-sdc -setup -hold} {
    if {![file readable $options($option)]} {
        problem "$options($option) is missing"
    }
}
if {[llength $problems]} {
    finish
}

# MEASURED PORTS AND REFERENCES
# The setup table is measured at SS and the hold table at FF, each on the final layout under
# the committed constraints.
proc read_measure {path expected} {
    set ports {}
    set references {}
    set corner ""
    foreach line [read_lines $path] {
        set row [split $line "\t"]
        switch -- [lindex $row 0] {
            corner    { set corner [lindex $row 1] }
            port      { dict set ports [lindex $row 1] [lrange $row 2 3] }
            reference { dict set references [lindex $row 1] [lrange $row 2 4] }
        }
    }
    if {$corner ne $expected} {
        problem "$path was measured at '$corner', not at $expected"
    }
    if {![dict size $ports]} {
        problem "$path lists no ports"
    }
    return [list $ports $references]
}

lassign [read_measure $options(-setup) SS] ports setup_references
lassign [read_measure $options(-hold) FF] hold_ports hold_references
if {$ports ne $hold_ports} {
    problem "the two corners list different ports"
}
if {[llength $problems]} {
    finish
}

set source_lines [read_lines $options(-sdc)]

# OBJECTS
# A collection is kept as the SDC text that finds it, behind a marker, and written as it is.
set marker \x01
set mean_marker \x02

proc quoted {word} {
    set word [join $word " "]
    if {[regexp {^[A-Za-z0-9_./:-]+$} $word]} {
        return $word
    }
    return "{$word}"
}

proc collection {command args} {
    set text $command
    foreach word $args {
        append text " " [quoted $word]
    }
    return "$::marker\[$text\]"
}

# Port names of a list, with whole buses written as base[*].
proc port_patterns {names} {
    set widths {}
    dict for {name info} $::ports {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict incr widths $base
        }
    }
    set taken {}
    set patterns {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict incr taken $base
        }
    }
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict get $taken $base] == [dict get $widths $base]} {
            if {"$base\[*\]" ni $patterns} {
                lappend patterns "$base\[*\]"
            }
        } else {
            lappend patterns $name
        }
    }
    return $patterns
}

proc all_inputs_handler {args} {
    if {$args eq "-no_clocks"} {
        set names {}
        dict for {name info} $::ports {
            if {$info eq {input data}} {
                lappend names $name
            }
        }
        return [collection get_ports [port_patterns $names]]
    }
    return [collection all_inputs {*}$args]
}

proc at_mean_arrival_handler {line clock} {
    foreach references [list $::setup_references $::hold_references] {
        if {![dict exists $references $clock]} {
            problem "line $line: no reference register of $clock was measured"
        }
    }
    return [list -clock $clock -reference_pin $::mean_marker$clock]
}

proc mean_clock_arrival_handler {line args} {
    problem "line $line: a port budget is taken from mean_clock_arrival, a figure of one corner, and is left unresolved"
    return 0.0
}

# RECORDED COMMANDS
set records {}
set helper_lines {}

proc record {line command words} {
    lappend ::records [list $line $command $words]
    return ""
}

proc source_handler {line path} {
    if {[file normalize $path] eq "/opt/signoff/sdc.tcl"} {
        lappend ::helper_lines $line
        return
    }
    problem "line $line: sources $path, which the hand-off cannot carry"
}

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
    set_timing_derate set_load set_driving_cell set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_units
}
set exceptions {
    set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
    set_logic_zero set_logic_one set_logic_dc set_disable_timing set_clock_groups set_sense set_clock_sense
}
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}

set reader [interp create]
$reader eval { rename source {} }
interp alias $reader record_command {} record
foreach command $sdc_commands {
    $reader eval [list proc $command {args} "record_command \[dict get \[info frame -1\] line\] $command \$args"]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_outputs all_clocks all_registers} {
    interp alias $reader $command {} collection $command
}
interp alias $reader all_inputs {} all_inputs_handler
foreach {command handler} {source source_handler at_mean_arrival at_mean_arrival_handler
                            mean_clock_arrival mean_clock_arrival_handler} {
    interp alias $reader ${command}_at {} $handler
    $reader eval [list proc $command {args} "${command}_at \[dict get \[info frame -1\] line\] {*}\$args"]
}

if {[catch { $reader eval [join $source_lines "\n"] } message]} {
    problem "$options(-sdc): $message"
}

# REASONS
# Every exception and case analysis carries the comment written right above it, or after it on
# its line. A section label in capitals alone is no reason.
proc reason_lines {line} {
    set found {}
    set text [lindex $::source_lines $line-1]
    if {[regexp {;\s*#\s*(.*)$} $text -> trailing]} {
        lappend found "# $trailing"
    }
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set above [string trim [lindex $::source_lines $at]]
        if {![string match "#*" $above]} {
            break
        }
        if {![regexp {^#\s*[A-Z0-9 ./-]+$} $above]} {
            set found [linsert $found 0 $above]
        }
    }
    return $found
}

foreach record $records {
    lassign $record line command words
    if {$command in $exceptions && ![llength [reason_lines $line]]} {
        problem "line $line: $command has no written reason"
    }
}

# PORT DELAYS
proc number {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text {} text
    return $text
}

proc rendered {words} {
    set parts {}
    foreach word $words {
        if {[string index $word 0] eq $::marker} {
            lappend parts [string range $word 1 end]
        } elseif {[string first $::marker $word] >= 0 || [string first $::mean_marker $word] >= 0} {
            problem "a list of collections cannot be written: [string map [list $::marker {} $::mean_marker {}] $word]"
        } else {
            lappend parts [quoted $word]
        }
    }
    return [join $parts " "]
}

# Input delays add the arrival at the reference register to the budget, and output delays take
# it off. A setup check launches on the late arrival and captures on the early one, and a hold
# check the other way round.
proc port_delay {line command words} {
    set clock ""
    set reference ""
    set sides {}
    set rest {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        switch -- $word {
            -clock         { set clock [lindex $words [incr at]] }
            -reference_pin { set reference [lindex $words [incr at]] }
            -max - -min    { lappend sides [string range $word 1 end] }
            default        { lappend rest $word }
        }
    }
    if {$reference eq ""} {
        return [list "$command [rendered $words]"]
    }
    if {[string index $reference 0] ne $::mean_marker} {
        problem "line $line: $command keeps a reference pin"
        return {}
    }
    set reference_clock [string range $reference 1 end]
    if {$clock ne $reference_clock} {
        problem "line $line: $command counts from $reference_clock but names clock $clock"
        return {}
    }
    if {"-clock_fall" in $rest || "-network_latency_included" in $rest} {
        problem "line $line: $command with [lsearch -inline -glob $rest -*] cannot be resolved"
        return {}
    }
    set value [lindex $rest end-1]
    set objects [lindex $rest end]
    set options [lrange $rest 0 end-2]
    if {![string is double -strict $value]} {
        problem "line $line: $command has the budget '$value', which is no number"
        return {}
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set lines {}
    foreach side $sides {
        if {$side eq "max"} {
            lassign [dict get $::setup_references $clock] pin early late
        } else {
            lassign [dict get $::hold_references $clock] pin early late
        }
        set launch [expr {$side eq "max" ? $late : $early}]
        set capture [expr {$side eq "max" ? $early : $late}]
        set delay [expr {$command eq "set_input_delay" ? $value + $launch : $value - $capture}]
        set line_text "$command -clock $clock"
        if {[llength $options]} {
            append line_text " " [rendered $options]
        }
        append line_text " -$side [number $delay] [rendered [list $objects]]"
        lappend lines $line_text
    }
    return $lines
}

proc resolution_note {} {
    set note {
        "# Each port delay is its budget in the committed constraints, which counts from the mean"
        "# clock arrival at the registers, turned into a delay from the clock edge on the final"
        "# layout. The -max delays hold at SS and the -min delays at FF, the corners at which setup"
        "# and hold are signed off. Output paths get no credit here for the clock path that their"
        "# register shares with the reference register, so they time worse than at sign-off by up"
        "# to the early-late spread below. Arrivals at the reference registers, in ps:"
    }
    foreach {corner references} [list SS $::setup_references FF $::hold_references] {
        dict for {clock reference} $references {
            lassign $reference pin early late
            lappend note "#   $clock at $corner, $pin: [number $early] early, [number $late] late"
        }
    }
    return $note
}

# WRITING
set output {}
set done 0
set clocks_propagated [expr {"set_propagated_clock" in [lmap record $records { lindex $record 1 }]}]
set note_due 0
set helper_blocks {}
foreach line $helper_lines {
    for {set at [expr {$line - 2}]} {$at >= 0 && [string match "#*" [string trim [lindex $source_lines $at]]]} {incr at -1} {
        lappend helper_blocks [expr {$at + 1}]
    }
}

proc emit {text} {
    lappend ::output $text
}

proc emit_comments {upto} {
    global done source_lines helper_blocks helper_lines note_due
    set blank 0
    for {set line [expr {$done + 1}]} {$line < $upto} {incr line} {
        set text [string trim [lindex $source_lines $line-1]]
        if {$line in $helper_lines} {
            if {[llength $::output] && [lindex $::output end] ne ""} {
                emit ""
            }
            foreach note [resolution_note] {
                emit $note
            }
            set note_due 1
        }
        if {$text eq ""} {
            set blank 1
        } elseif {[string match "#*" $text] && $line ni $helper_blocks} {
            if {$blank && [llength $::output] && [lindex $::output end] ne ""} {
                emit ""
            }
            set blank 0
            emit $text
        }
    }
    if {$blank && [llength $::output] && [lindex $::output end] ne ""} {
        emit ""
    }
    set done [expr {max($done, $upto)}]
}

emit "set_units -time ps -capacitance fF"
emit ""
foreach record $records {
    lassign $record line command words
    if {!$clocks_propagated && $command ni $clock_commands} {
        if {[lindex $output end] ne ""} {
            emit ""
        }
        emit "# The clocks are timed through the routed trees."
        emit "set_propagated_clock \[all_clocks\]"
        emit ""
        set clocks_propagated 1
    }
    if {$line > $done} {
        emit_comments $line
        set trailing [regexp -inline {;\s*#.*$} [lindex $source_lines $line-1]]
        if {[llength $trailing]} {
            emit "# [string trimleft [lindex $trailing 0] {;# }]"
        }
        set done $line
    }
    if {$command in {set_input_delay set_output_delay}} {
        set note_due 0
        foreach text [port_delay $line $command $words] {
            emit $text
        }
    } else {
        emit "$command [rendered $words]"
    }
}
if {$note_due} {
    problem "the committed constraints source the port budgets' helper but set no port delay"
}

# STAND-ALONE
# Nothing of the sign-off installation may be left for an integrator's tools to find.
set text [join $output "\n"]
foreach pattern {{(^|[;[])\s*source\s} /opt/signoff at_mean_arrival mean_clock_arrival clock_arrival reference_pin} {
    if {[regexp -line -- $pattern $text]} {
        problem "the written constraints still hold '$pattern'"
    }
}
set commands [join [lsearch -all -inline -not -glob $output "#*"] "\n"]
if {[string first $marker $text] >= 0 || [string first $mean_marker $text] >= 0 || [string first "\$" $commands] >= 0} {
    problem "the written constraints hold an unresolved object or variable"
}
if {[llength $problems]} {
    finish
}

set handle [open $options(-out).new w]
puts $handle [string trimright $text "\n"]
close $handle
file rename -force $options(-out).new $options(-out)
puts "handoff_sdc PASS $options(-out): [llength $records] commands"
