include = "signoff/dpd_partition.limits.toml"
design = "designs/dpd_partition.json"

[files]
synth = "build/dpd_partition_spares/synth.v"
def = "build/dpd_partition_spares/final.def"
gds = "build/dpd_partition_spares/final.gds"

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
# Predicted before the first sign-off run from the release 1.3 partition (11,741 cells, 1,754.2
# um^2, 17.480 mW) and the planned spares: 239 cells and 24.9 um^2 in 16 groups, and about
# 30 uW of flop clock pins and leakage. A new layout moves the repair buffers, so 40 cells,
# 6 um^2 and 30 uW are allowed on top. The hold buffers behind the input pins keep the release
# 1.3 goal of 22 (an own check).
[[goal]]
figure = "placed_cells"
max = 12020

[[goal]]
figure = "cell_area_um2"
max = 1785

[[goal]]
figure = "power_mw"
max = 17.54
