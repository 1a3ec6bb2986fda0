# PARTITION INPUT BUDGETS
# The partition's views carry the hold time of its own paths, not the budgets that its layout
# assumed, so the flow's hold repair cannot see them. Each partition input must be reached no
# earlier than its interface's budget after the partition's mean register clock arrival: the
# capture clock at the instance's clock pin as the hold check takes it, plus the partition's
# mean latency at FF. A pin that the fast corner reads less than its budget and the margin
# early gets a chain of delay buffers in front of it. The first buffer is credited with less,
# since its sharp output speeds the pin's transition.
set budgets {}
set budget_line {^set_input_delay .* -min ([0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]}
if {[info exists budget_bus_pins] && $budget_bus_pins} {
    set budget_line {^set_input_delay .* -min ([0-9.]+) \[get_ports \{?([^\}]+?)\}?\]$}
}
set handle [open $budget_sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp $budget_line $line -> value ports]} {
        foreach port $ports {
            lappend budgets $port $value
        }
    }
}
close $handle
if {[llength $budgets] == 0} {
    error "budgets: $budget_sdc sets no minimum input delay"
}

set handle [open $budget_mean_file]
set fields [split [string trim [read $handle]]]
close $handle
if {[llength $fields] != 2 || [lindex $fields 0] ne "FF" || ![string is double -strict [lindex $fields 1]]} {
    error "budgets: $budget_mean_file does not hold the partition's mean latency at FF"
}
set partition_mean [lindex $fields 1]

# The released reading stops each list of ports at its first bracket, and in a glob the
# brackets of a bus pattern (smp_vec[*]) form a set that matches the one character "*", so no
# bus pin gets a budget. A variant that sets budget_bus_pins reads each list whole, takes the
# brackets as they are written and holds the bus pins to their budgets too.
proc budget_of {port budgets} {
    foreach {pattern value} $budgets {
        if {[info exists ::budget_bus_pins] && $::budget_bus_pins} {
            set pattern [string map {[ \\[ ] \\]} $pattern]
        }
        if {[string match $pattern $port]} {
            return $value
        }
    }
    return ""
}

set short {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] -filter "direction == input"] {
    set budget [budget_of [get_property $pin lib_pin_name] $budgets]
    if {$budget eq ""} continue
    set paths [find_timing_paths -path_delay min -to $pin -scene fast -group_path_count 1]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    set from_mean [sta::time_sta_ui [expr {[$path arrival] - [$path target_clk_arrival] - [$path crpr]}]]
    set from_mean [expr {$from_mean - $partition_mean}]
    set need [expr {$budget + $budget_margin - $from_mean}]
    if {$need > 0} {
        lappend short [get_full_name $pin] $need
    }
}

set budget_buffers 0
foreach {pin need} $short {
    set count [expr {$need <= $budget_first_credit ? 1 : 1 + int(ceil(($need - $budget_first_credit) / $budget_next_credit))}]
    for {set index 0} {$index < $count} {incr index} {
        set name budget_[string map {/ _ [ _ ] _} $pin]_$index
        insert_buffer -buffer_cell $budget_buffer -load_pins [get_pins $pin] -buffer_name $name -net_name $name
        incr budget_buffers
    }
    puts [format "eco: %s %.1f ps short of its budget and margin, %d buffers" $pin $need $count]
}
puts "eco: $budget_buffers budget buffers on [expr {[llength $short] / 2}] partition inputs"
