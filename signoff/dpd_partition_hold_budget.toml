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
# input delays are the hold budgets measured on the routed top, one for each interface.
[[timing.port]]
name = "*"
input_ns = [0.065, 0.600]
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
input_ns = [0.010, 0.600]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

[power]
workload = "test=workload"

# GOALS
# Predicted from the second layout of this variant, on its extracted wires: of its 75 hold
# buffers, the 23 of the clock tree stage stay, and of the 52 that the repair on global routes
# added only the 10 whose endpoints keep less than the 8 ps margin at FF or SS without them
# (scripts/hold_buffer_need.tcl) are put back by the repair after routing. That leaves 33, of
# which 2 sit behind input pins (an own check), 11,715 cells and 3.1 um^2 less cell area.
# Power falls by what the removed buffers took.
[[goal]]
figure = "placed_cells"
max = 11720

[[goal]]
figure = "cell_area_um2"
max = 1753

[[goal]]
figure = "power_mw"
max = 17.485
