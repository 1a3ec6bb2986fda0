# Signal pins as a released DEF has them: layer, centre and size of each
proc place_released_pins {def} {
    set handle [open $def]
    set text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units]
        || ![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "pins: $def has no units or no PINS section"
    }
    set placed 0
    foreach record [regexp -all -inline {\n\s*- [^;]+;} $pins] {
        if {[string match "*+ SPECIAL*" $record]} continue
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
                  [string trim $record] -> name layer x0 y0 x1 y1 x y]} {
            error "pins: cannot read [string trim $record]"
        }
        if {[get_ports -quiet $name] eq ""} {
            error "pins: $name of $def is not a port"
        }
        set centre [list [expr {double($x + ($x0 + $x1) / 2.0) / $units}] [expr {double($y + ($y0 + $y1) / 2.0) / $units}]]
        set size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
        incr placed
    }
    set ports [llength [lmap bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$placed != $ports} {
        error "pins: $def places $placed signal pins, the design has $ports"
    }
    puts "pins: $placed signal pins placed as in $def"
}
