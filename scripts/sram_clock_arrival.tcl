source flow/partition/setup.tcl

proc fail {message} {
    puts "sram_clock_arrival FAIL $message"
    exit 1
}

# The clock arrival at each SRAM's clock pin against the partition's mean register clock
# arrival, in a session of one corner on the final database, as partition_clock_mean.tcl times it.
set corner $::env(SRAM_CORNER)
set part_dir $::env(SRAM_PARTITION)
set view_sdc $::env(SRAM_SDC)
set out $::env(SRAM_OUT)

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

set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
    fail "$corner: no clock arrival ($mean)"
}

# SRAM CLOCK PINS
# Rising arrival, midway between early and late, in ps.
set lines {}
foreach bank {0 1} {
    set pins [get_pins -quiet u_weight_bank.u_sram_bank$bank.u_macro/clk]
    if {[llength $pins] != 1} {
        fail "$corner: [llength $pins] clock pins of the bank $bank SRAM"
    }
    with_output_to_variable text { report_arrival -digits 3 $pins }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "$corner: no clock arrival at the bank $bank SRAM"
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend lines [format "%s bank%s %.1f %.1f %+.1f" $corner $bank $arrival $mean [expr {$arrival - $mean}]]
}

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
foreach line $lines {
    puts "sram_clock_arrival $line"
}
