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
