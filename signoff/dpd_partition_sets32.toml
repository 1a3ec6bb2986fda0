include = "signoff/dpd_partition_sets32.limits.toml"
design = "build/derivative/sets32/dpd_partition.json"

# The 32-set derivative's partition, laid out anew on its own outline from the patched RTL of
# release 2.1, with the spare plan of release 2.0 and the input hold budgets of release 1.3.
[vars]
partition_dir = "build/dpd_partition_sets32"

[files]
synth = "$partition_dir/synth.v"
def = "$partition_dir/final.def"
gds = "$partition_dir/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_partition.sets32.func.sdc", "constraints/dpd_partition.hold_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_partition.sets32.shift.sdc", "constraints/dpd_partition.hold_budget.sdc"]

# Partition pins are registered on both sides; the top owns 600 ps of each hop. The minimum
# input delays are the hold budgets of release 1.3, one for each interface. The scan inputs
# and the scan enable keep 0.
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
# Written before the first sign-off run of the derivative's partition. The outline is the one
# that the plan derives at 53% starting utilization with the SRAM footprint (120.15 um square,
# 14,436.02 um^2). Cells and cell area come from the flow's final count of the layout (12,163
# cells, 1,785.1 um^2, 24 spare groups). Power is predicted from release 2.0's 17.418 mW: the
# SRAMs' views carry the same power tables as the 64-word macro, so their 13.7 mW stay, and the
# logic's 3.7 mW grows with the cell area (0.6%) and with the longer weight and result wires of
# the larger core (about 10%), so 17.8 mW.
[[goal]]
figure = "die_area_um2"
max = 14437

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "placed_cells"
max = 12180

[[goal]]
figure = "cell_area_um2"
max = 1795

[[goal]]
figure = "power_mw"
max = 17.9
