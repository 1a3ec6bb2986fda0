source flow/partition/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_scan_flops $scan_map $scan_exclude
global_connect

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_chain_limit $scan_exclude $scan_band
buffer_ports

# SCAN ENABLE TREE
# Repair leaves a net under case analysis alone, so the scan enable is freed while
# its tree is built and held low again afterwards, as in the mission-mode constraints.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
global_connect

# SPARE CELLS
if {[info exists spare_groups]} {
    insert_spares
}

detailed_placement
improve_placement -random_seed $place_seed
check_placement -verbose

save_stage place
estimate_parasitics -placement
report_stage_timing place
