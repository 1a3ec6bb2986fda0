source flow/top/clock.tcl

# SCAN ENABLE FANOUT
# Setup repair in the stage above rebuilds the scan enable tree with nets of up to 46 loads on
# the derivative's top, since no fanout limit is set in this stage. The limit of the placement
# stage is set again and the tree repaired with the enable free, as it was built.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

save_stage cts
estimate_parasitics -placement
report_stage_timing cts
