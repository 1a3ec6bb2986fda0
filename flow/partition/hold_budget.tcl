# CONSTRAINTS
# The input hold budgets are read after each mode's released constraints.
set variant_sdc constraints/dpd_partition.hold_budget.sdc
lappend sdc_files $variant_sdc

# ROUTING
# Global routes read the weight inputs about 10 ps worse in hold than extraction does, so a
# repair on them buffers inputs that the budgets already cover. Hold is repaired once the
# wires are routed and extracted.
set hold_on_extraction 1
