include = "signoff/dpd_partition.limits.toml"
design = "designs/dpd_partition.json"

[files]
synth = "build/dpd_partition/synth.v"
def = "build/dpd_partition/final.def"
gds = "build/dpd_partition/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_partition.shift.sdc"]

# Partition pins are registered on both sides; the top owns 600 ps of each hop.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

[power]
workload = "test=workload"
