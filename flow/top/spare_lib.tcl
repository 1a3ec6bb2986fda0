# The nearest unused spare of a kind to the mean of the given cells. Taken spares are kept in
# the global list spares_taken.
set spares_taken {}

proc take_spare {kind insts} {
    global spares_taken
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set best {}
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match "spare_*_$kind" $name] || [lsearch -exact $spares_taken $name] >= 0} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare $kind left"
    }
    lappend spares_taken [$best getName]
    return $best
}

# Farthest distance in um from a spare to the cells that it serves.
proc reach {spare insts} {
    lassign [centre $spare] x y
    set far 0
    foreach inst $insts {
        lassign [centre $inst] other_x other_y
        set far [expr {max($far, abs($other_x - $x) + abs($other_y - $y))}]
    }
    return [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
