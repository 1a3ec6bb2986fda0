proc read_list {path} {
    set handle [open $path]
    set words [split [string trim [read $handle]] "\n"]
    close $handle
    return $words
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
set_dont_use [read_list $::env(DONT_USE_FILE)]

# Scan flops are swapped in after the floorplan, and the flops with a Q output and
# the set-reset flop have no scan twin, so none of them may come from synthesis.
set_dont_use {SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# REGISTERS
# Registers stay one to one with the RTL so that the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# The clock gates that the RTL places (u_icg in every clock-gate wrapper) stay, even where
# an enable looks constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

synthesize -stages $results/synth_stages

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
report_estimate > $reports/synth_estimate.rpt

write_netlist $results/synth.v
