include = "signoff/dpd_partition.limits.toml"
design = "designs/dpd_partition.json"

[files]
synth = "build/dpd_partition_hold_budget/synth.v"
def = "build/dpd_partition_hold_budget/final.def"
gds = "build/dpd_partition_hold_budget/final.gds"

# The top's routing was made for the released partition's outline and pins.
[frozen]
start = "build/dpd_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_partition.func.sdc", "constraints/dpd_partition.hold_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_partition.shift.sdc", "constraints/dpd_partition.hold_budget.sdc"]

# Partition pins are registered on both sides; the top owns 600 ps of each hop. The minimum
# input delays are the hold budgets measured on the routed top, one for each interface. The
# scan inputs and the scan enable keep 0.
[[timing.port]]
name = "*"
input_ns = [0.075, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wgt_*"
input_ns = [0.030, 0.600]

[[timing.port]]
name = "smp_*"
input_ns = [0.045, 0.600]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.600]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

[power]
workload = "test=workload"

# GOALS
# Predicted before the first layout, with the first budgets (25, 40 and 5 ps): the 530 hold
# buffers behind the input pins were taken out of the released partition and hold repaired
# again as the clock tree stage repairs it (scripts/hold_budget_predict.tcl), which put back
# 11, and the routing stage was allowed as many again: at most 22 behind the input pins (an
# own check), 530 cells, 41.8 um^2 and 11 uW less. The goals stay those of that prediction.
[[goal]]
figure = "placed_cells"
max = 11780

[[goal]]
figure = "cell_area_um2"
max = 1760

[[goal]]
figure = "power_mw"
max = 17.49
