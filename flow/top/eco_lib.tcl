# A flat name is stored with its brackets escaped once the top's final stage has run.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    set inst [source_inst $net]
    if {$inst eq ""} {
        error "eco: net [$net getName] has no driver"
    }
    return $inst
}

# The driving instance, or nothing for a net driven by a port.
proc source_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [master_name $inst]]} {
        error "eco: $what is [$inst getName] ([master_name $inst]), not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net through buffers, back to the first cell that is not a buffer.
proc unbuffered {net} {
    while {[source_inst $net] ne "" && [string match BUF* [master_name [driver $net]]]} {
        set net [pin_net [driver $net] A]
    }
    return $net
}

# Pins of every net, to find the nets that an edit changes.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# The router moves wires that stand in the way of new ones. Every other wire near the changed
# nets is therefore held as a special wire of the same shapes, which the router takes as fixed,
# while its own wire is detached. release_wires puts them back.
proc hold_wires {block changed margin} {
    set region {}
    foreach net $changed {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend region [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set held {}
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $changed $net] >= 0} {
            continue
        }
        set box [$wire getBBox]
        set near 0
        foreach area $region {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    puts "eco: [llength $held] nets held with $count shapes"
    return $held
}

proc release_wires {held} {
    foreach item $held {
        lassign $item net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

proc drc_count {report} {
    set handle [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $violations
}
