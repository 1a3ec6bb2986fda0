# SPARE CELLS, PORT SKEW, TREES AND ECO
# The derivative's top is laid out as the top of release 2.0, with its spare plan, the port
# skew from the first placement on and the ECO settings, but on an outline and pins of its own.
source flow/top/spares.tcl
unset released_def

# The derivative's channels are 18% longer, and 12 groups left a cell 60 um from its nearest
# group against the limit of 55 um, 16 groups 57 um.
set spare_groups 20

# SRAM
set sram_master fakeram7_256x256
set macro_lefs [list $platform_dir/lef/$sram_master.lef $partition_views/$partition_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$sram_master.lib $partition_views/${partition_master}_SS.lib]

# CONSTRAINTS
# The derivative's own copies of the mode constraints name its SRAM.
set sdc_files [list constraints/dpd_top.sets32.func.sdc $variant_sdc]
set mode_sdcs [dict create func constraints/dpd_top.sets32.func.sdc shift constraints/dpd_top.sets32.shift.sdc]
set tree_sdc_files {constraints/dpd_top.sets32.func.sdc}
set stage_sdc_files [concat $sdc_files flow/top/crossing_hold_later.sdc]

# HOLD BUDGETS
set budget_mean_file build/dpd_partition_sets32/views/partition_clock_FF.txt

# ROUTING
# On the first layout the setup repair on global routes took out the buffer behind the port
# frame_pa_state[2], which left the port driving logic directly. The buffers at the ports are
# held through that repair.
set route_keep_port_buffers 1

# The ECO holds the bus pins of the partitions to their budgets too. The released ECO matched
# only the single-bit pins, and the first derivative top delivered one sample bit 38.1 ps after
# the partition's mean clock arrival at FF against a budget of 45 ps.
set budget_bus_pins 1
