# Timing model of one level at one corner, written from the layout and the parasitics that its
# sign-off run extracted, in a session of that corner alone.
set level $::env(VIEW_LEVEL)
if {$level eq "dpd_partition"} {
    source flow/partition/setup.tcl
} elseif {$level eq "dpd_top"} {
    source flow/top/setup.tcl
} else {
    error "signoff_views: no level $level"
}
set view $::env(VIEW)
set def_file $::env(VIEW_DEF)
set spef $::env(VIEW_SPEF)
set view_sdc $::env(VIEW_SDC)
set out $::env(VIEW_OUT)
set block_lib [expr {[info exists ::env(VIEW_BLOCK_LIB)] ? $::env(VIEW_BLOCK_LIB) : ""}]
set block_lef [expr {[info exists ::env(VIEW_BLOCK_LEF)] ? $::env(VIEW_BLOCK_LEF) : ""}]

if {$view ni {SS TT FF}} {
    error "signoff_views: unknown corner $view"
}
set corner_libs [lmap lib $lib_files { string map [list _SS_ _${view}_] $lib }]
foreach path [concat $def_file $spef $view_sdc $corner_libs $block_lib $block_lef] {
    if {![file readable $path]} {
        error "signoff_views: $path is missing"
    }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $platform_dir/lef/$sram_master.lef $block_lef] {
    read_lef $lef
}
foreach lib [concat $corner_libs $platform_dir/lib/NLDM/$sram_master.lib $block_lib] {
    read_liberty $lib
}
read_def $def_file

# The constraints leave out set_driving_cell, which the model would count into every arc from
# the clock ports.
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $view_sdc }
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $messages]} {
    error "signoff_views: $view_sdc names objects that do not exist"
}
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
file mkdir [file dirname $out]
write_timing_model -library_name ${design}_$view $out
puts "signoff_views: $out from $def_file and $spef"
