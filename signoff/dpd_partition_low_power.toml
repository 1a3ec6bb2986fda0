include = "signoff/dpd_partition.limits.toml"
design = "build/eco/low_power/dpd_partition.json"

# Release 2.2: the partition of release 2.0 with a clock gate in front of each weight SRAM, laid
# out again from the patched RTL in the outline, pins and spare plan of release 2.0, with the
# input hold budgets of release 1.3.

[files]
synth = "build/dpd_partition_low_power/synth.v"
def = "build/dpd_partition_low_power/final.def"
gds = "build/dpd_partition_low_power/final.gds"

# The routed top of release 2.1 was made for the 2.0 partition's outline and pins.
[frozen]
start = "build/dpd_partition_spares/final.def"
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

# Power and drop are signed off at sustained traffic: the window runs from the first valid
# sample in (line 10,346 of the workload case) to the last sample out (line 12,575, read at the
# end of its cycle), as scripts/workload_windows.py derives it.
[power]
workload = "test=workload"
from_ns = 10346
to_ns = 12576

# GOALS
# Written before the first sign-off run of the partition. Power over the traffic window is
# predicted from the 2.0 partition's 20.653 mW in that window, less the idle shadow bank's clock
# (2.69 mW in the SRAM's view) and 0.02 mW of its clock net, so 17.94 mW, with 0.16 mW allowed
# for the new layout's repair buffers and placement (2% of its 6.9 mW of logic and tree). The
# outline is that of release 2.0 (97.74 um square, 9,553.1 um^2).
[[goal]]
figure = "power_mw"
max = 18.1

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "die_area_um2"
max = 9554

# Cells and cell area from the flow's final count of the first layout (12,205 cells,
# 1,796.4 um^2), with 15 cells and 10 um^2 allowed, as release 4.0 allowed them.
[[goal]]
figure = "placed_cells"
max = 12220

[[goal]]
figure = "cell_area_um2"
max = 1806
