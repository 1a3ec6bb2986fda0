# SPARE CELLS AND HOLD BUDGETS
# The derivative keeps the spare plan and the input hold budgets of release 2.0.
source flow/partition/spares.tcl

# The derivative's logic spreads over a larger core (7,913 um^2 less the SRAMs, against 5,690),
# and 16 groups left a cell 44 um from its nearest group against the limit of 32 um.
set spare_groups 24

# SRAM
set sram_master fakeram7_256x256
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$sram_master.lib]

# CONSTRAINTS
# The derivative's own copies of the mode constraints name its SRAM.
set sdc_files [list constraints/dpd_partition.sets32.func.sdc $variant_sdc]
set mode_sdcs [dict create func constraints/dpd_partition.sets32.func.sdc shift constraints/dpd_partition.sets32.shift.sdc]

# FLOORPLAN TRIAL
# The trial with both SRAMs in the south corners above a pin channel (option C of the plan) is
# placed in a folder of its own.
if {[info exists ::env(SRAM_PIN_CHANNEL)]} {
    set sram_pin_channel $::env(SRAM_PIN_CHANNEL)
    set build_dir build/dpd_partition_sets32_south
    set reports_dir $build_dir/reports
}
