source [expr {[info exists ::env(PICTURE_SETUP)] ? $::env(PICTURE_SETUP) : "flow/partition/setup.tcl"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The VDD straps are left out, so that the signal wires show at this size.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} $::env(PICTURE_PNG)
