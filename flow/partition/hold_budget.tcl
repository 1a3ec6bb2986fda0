# CONSTRAINTS
# The input hold budgets are read after each mode's released constraints.
set variant_sdc constraints/dpd_partition.hold_budget.sdc
lappend sdc_files $variant_sdc
