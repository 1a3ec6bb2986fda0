source flow/top/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc fail {message} {
    puts "eco_picture FAIL $message"
    exit 1
}

# ECO CELLS
# The cells of the ECO are those listed in PICTURE_CELLS (spares taken into use), or else those
# of the final DEF that the start DEF lacks. PICTURE_NETS adds the nets that it rerouted.
set block [ord::get_db_block]
set added {}
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
    set handle [open $::env(PICTURE_CELLS)]
    foreach name [split [string trim [read $handle]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no cell $name"
        }
        lappend added $inst
    }
    close $handle
} else {
    set start [open $::env(PICTURE_START)]
    set start_names [dict create]
    set in_components 0
    while {[gets $start line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            dict set start_names $name 1
        }
    }
    close $start
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend added $inst
        }
    }
}
if {[llength $added] == 0} {
    fail "no cell of $::env(PICTURE_DEF) is new"
}
set rerouted {}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set handle [open $::env(PICTURE_NETS)]
    set rerouted [split [string trim [read $handle]] "\n"]
    close $handle
}

# One picture a window: cells of the ECO in red and their nets in yellow, with all other
# routing and cells hidden.
proc draw {} {
    global added rerouted
    if {[catch {
        foreach inst $added {
            gui::highlight_inst [$inst getName] 4
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    gui::highlight_net [$net getName] 1
                }
            }
        }
        foreach name $rerouted {
            gui::highlight_net $name 1
        }
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        foreach {name area} $::env(PICTURE_WINDOWS) {
            gui::zoom_to {*}$area
            save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_DIR)/$name.png
            puts "eco_picture $name: [llength $added] new cells, window $area um"
        }
    } message]} {
        puts "eco_picture FAIL $message"
        exit 1
    }
}

gui::show draw false
