source flow/top/setup.tcl
source flow/lib/stage.tcl

set eco_dir $::env(ECO_DIR)
set reports_dir $eco_dir/reports

read_libraries

# ROUTED ECO
# The DEF carries no routing layers of the block, so they are set again for the database.
read_def $eco_dir/spliced.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $reports_dir/check_drc.rpt
detailed_route -check_only -output_drc $drc_report -verbose 0
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco drc_after_splice $violations"
if {$violations > 0} {
    error "eco: the routed ECO has $violations violations once the start wiring is back, listed in $drc_report"
}

check_placement -verbose

# FINAL DATABASE
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/final.v
write_db $eco_dir/final.odb
write_def $eco_dir/final.def

# PARASITICS
# Timing is read one corner a session from this file and the netlist.
set ::clock_tree_built 1
set sdc_files {constraints/dpd_top.func.sdc constraints/dpd_top.port_skew.sdc}
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
