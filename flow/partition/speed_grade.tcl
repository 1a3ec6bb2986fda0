# SPARE CELLS AND HOLD BUDGETS
# The grade keeps the spare plan and the input hold budgets of release 2.0.
source flow/partition/spares.tcl

# CONSTRAINTS
# The grade's mission mode replaces the released one, and the hold budgets follow each mode.
set sdc_files [list constraints/dpd_partition.speed_grade.func.sdc $variant_sdc]
set mode_sdcs [dict create func constraints/dpd_partition.speed_grade.func.sdc shift constraints/dpd_partition.shift.sdc]

# FLOORPLAN
set core_rows 346                    ;# the 93.42 um core of release 2.0
set released_def build/dpd_partition_spares/final.def
