source $::env(PICTURE_SETUP)

proc fail {message} {
    puts "unit_picture FAIL $message"
    exit 1
}

# UNITS
# Each unit has a highlight group of the viewer (0 green, 1 yellow, 2 cyan, 3 magenta, 4 red,
# 5 dark green, 6 purple, 7 blue). Registers keep their names through synthesis, while the
# logic between them is mostly anonymous, so a register is placed in a unit by its name.
set groups(dpd_top) {
    input_stage 1 cordic 4 loader 5 axi_slave 7 bank_control 3 repeaters 0 merge 2 partitions 6
}
set groups(dpd_partition) {
    lanes_low 0 lanes_high 5 accumulators 4 act_buffer 1 sequencer 2 weight_register 3
    requantize 6 pin_registers 7
}

proc top_unit {name} {
    switch -regexp -- $name {
        {^u_input_stage\.u_cordic\.} { return cordic }
        {^u_input_stage\.} { return input_stage }
        {^u_loader\.} { return loader }
        {^u_axi_slave\.} { return axi_slave }
        {^u_bank_ctrl\.} { return bank_control }
        {^(vector|weight|result)_repeat|^u_weight_repeat_gate\.|^partition_reset_n} { return repeaters }
        {^u_merge\.} { return merge }
        {^u_partition_[0-7]$} { return partitions }
    }
    return ""
}

# A lane register belongs to the half of its lane. The operand registers are shared by
# lane k and lane k + 12, so they go with the accumulators.
proc partition_unit {name} {
    if {[regexp {^u_mac_array\.lane_weight\[([0-9]+)\]} $name -> bit]} {
        return [expr {$bit / 8 < 12 ? "lanes_low" : "lanes_high"}]
    }
    if {[regexp {^u_mac_array\.lane_product\[([0-9]+)\]} $name -> bit]} {
        return [expr {$bit / 16 < 12 ? "lanes_low" : "lanes_high"}]
    }
    switch -regexp -- $name {
        {^u_mac_array\.} { return accumulators }
        {^u_act_buffer\.} { return act_buffer }
        {^u_sequencer\.} { return sequencer }
        {^u_weight_bank\.u_sram} { return "" }
        {^u_weight_bank\.} { return weight_register }
        {^[a-z_]+_pin(\[[0-9]+\])?\$} { return pin_registers }
    }
    return ""
}

# The requantize stage holds no register of its own. Its logic is the fan-in of the
# registers that take its results, which stay with their own units.
proc partition_cone {name} {
    if {[regexp {^u_act_buffer\.layer[12]_output|^res_[iq]_pin} $name]} {
        return requantize
    }
    return ""
}

proc top_cone {name} {
    return ""
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
if {![info exists groups($design)]} {
    fail "no units for $design"
}
set unit_proc [expr {$design eq "dpd_top" ? "top" : "partition"}]

# SEEDS
set unit [dict create]
set cone [dict create]
set queue {}
set anonymous 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set owner [${unit_proc}_unit $name]
    if {$owner ne ""} {
        dict set unit $inst $owner
        set cone_owner [${unit_proc}_cone $name]
        dict set cone $inst [expr {$cone_owner eq "" ? $owner : $cone_owner}]
        lappend queue $inst
    } elseif {[regexp {^_[0-9]+_$|^(rebuffer|load_slew|hold|input|output|fanout|max_length|remap|split)[0-9]+$} $name]
              && ![$master isBlock]} {
        dict set unit $inst ""
        incr anonymous
    }
}

# An anonymous cell may join a unit, a named cell never does.
proc free {inst} {
    global unit
    expr {[dict exists $unit $inst] && [dict get $unit $inst] eq ""}
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return NULL
    }
    return $net
}

# FAN-IN
# A partition or an SRAM is a unit of its own and does not grow. Every other unit grows backwards from its registers one level at a time, so a cell goes to the
# nearest register that it feeds.
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        if {[[$inst getMaster] isBlock]} continue
        set owner [dict get $cone $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq "NULL"} continue
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && [free $source]} {
                    dict set unit $source $owner
                    dict set cone $source $owner
                    lappend next $source
                }
            }
        }
    }
    set queue $next
}

# FAN-OUT
# Cells that feed only ports or partition pins go to the unit that drives them.
set queue [dict keys [dict filter $unit value ?*]]
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        if {[[$inst getMaster] isBlock]} continue
        set owner [dict get $cone $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [signal_net $iterm]] eq "NULL"} continue
            foreach load [$net getITerms] {
                set sink [$load getInst]
                if {[$load isInputSignal] && [free $sink]} {
                    dict set unit $sink $owner
                    dict set cone $sink $owner
                    lappend next $sink
                }
            }
        }
    }
    set queue $next
}

# COUNTS
# A unit with no cell means that its names changed in synthesis, and the picture would
# quietly lose it.
set counts [dict create]
dict for {inst owner} $unit {
    dict incr counts $owner
}
foreach {name group} $groups($design) {
    if {![dict exists $counts $name]} {
        fail "no cell of unit $name in $::env(PICTURE_DEF)"
    }
    puts [format "unit_picture %-16s group %d cells %6d" $name $group [dict get $counts $name]]
}
set left [expr {[dict exists $counts ""] ? [dict get $counts ""] : 0}]
puts [format "unit_picture %-16s cells %6d of %d anonymous" unassigned $left $anonymous]

# PICTURE
proc label_at {inst text} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y $text center white 12
}

proc draw {} {
    global unit groups design block
    if {[catch {
        set group_of [dict create {*}$groups($design)]
        dict for {inst owner} $unit {
            if {$owner ne ""} {
                gui::highlight_inst [$inst getName] [dict get $group_of $owner]
            }
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[regexp {^u_partition_([0-7])$} $name -> index]} {
                label_at $inst "P$index"
            } elseif {[regexp {u_sram_bank([01])} $name -> bank] && [[$inst getMaster] isBlock]} {
                label_at $inst "bank $bank"
            }
        }

        # Routing and unassigned cells are hidden, so that only the units show.
        gui::fit
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/*" visible false
        save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    } message]} {
        puts "unit_picture FAIL $message"
        exit 1
    }
}

file delete -force $::env(PICTURE_PNG)
gui::show draw false
if {![file exists $::env(PICTURE_PNG)]} {
    fail "no picture written to $::env(PICTURE_PNG)"
}
puts "unit_picture PASS $::env(PICTURE_PNG)"
