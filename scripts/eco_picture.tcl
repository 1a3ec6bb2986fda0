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
# The cells that the ECO added are found as those of the final DEF that the start DEF lacks.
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
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added $inst
    }
}
if {[llength $added] == 0} {
    fail "no cell of $::env(PICTURE_DEF) is new"
}

# One picture a window: cells of the ECO in red and their nets in yellow, with all other
# routing and cells hidden.
proc draw {} {
    global added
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
