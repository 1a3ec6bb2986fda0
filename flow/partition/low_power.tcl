# SPARE CELLS AND HOLD BUDGETS
# Release 2.2 keeps the spare plan and the input hold budgets of release 2.0.
source flow/partition/spares.tcl

# CONSTRAINTS
# The released mission mode, with the hold budgets in each mode.
set mode_sdcs [dict create func constraints/dpd_partition.func.sdc shift constraints/dpd_partition.shift.sdc]

# FLOORPLAN
set core_rows 346                    ;# the 93.42 um core of release 2.0
set released_def build/dpd_partition_spares/final.def
