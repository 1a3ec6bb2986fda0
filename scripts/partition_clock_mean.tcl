source flow/partition/setup.tcl

proc fail {message} {
    puts "partition_clock_mean FAIL $message"
    exit 1
}

# The partition's view of one corner is written from its final database, the flow's parasitics
# and the view constraints. The same session gives the mean register clock arrival that the
# input budgets count from.
set corner $::env(MEAN_CORNER)
set part_dir $::env(MEAN_PARTITION)
set view_sdc $::env(MEAN_SDC)
set out $::env(MEAN_OUT)

if {$corner ni {SS TT FF}} {
    fail "no corner $corner"
}
set corner_libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
foreach path [concat $part_dir/final.odb $part_dir/final.spef $view_sdc $corner_libs] {
    if {![file readable $path]} {
        fail "$corner: $path is missing"
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $part_dir/final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
source $rc_file
read_spef $part_dir/final.spef

# In the SDC unit, ps
set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
    fail "$corner: no clock arrival ($mean)"
}
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [format "%s %.1f" $corner $mean]
close $handle
puts [format "partition_clock_mean %s %.1f" $corner $mean]

# The budgets are set against one register near the mean. Its own arrival, midway between
# early and late, shows how far it stands from the mean.
set reference [lindex [at_mean_arrival clk] end]
with_output_to_variable text { report_arrival -digits 3 $reference }
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "$corner: no clock arrival at the reference register"
}
set offset [expr {($early + $late) / 2.0 - $mean}]
puts [format "partition_clock_mean %s reference %s %.1f, %+.1f from the mean" $corner [get_full_name $reference] \
          [expr {($early + $late) / 2.0}] $offset]
if {abs($offset) > 1.0} {
    fail "$corner: the reference register stands [format %.1f $offset] ps from the mean, over 1 ps"
}
