include = "signoff/dpd_partition.limits.toml"
design = "build/speed_grade/dpd_partition.json"

# The 1.1 GHz speed grade of the partition, laid out again from its released RTL in the outline
# and pins of release 2.0, with the spare plan of release 2.0 and the input hold budgets of
# release 1.3. Its design description gives clk at 909 ps.
[files]
synth = "build/dpd_partition_speed_grade/synth.v"
def = "build/dpd_partition_speed_grade/final.def"
gds = "build/dpd_partition_speed_grade/final.gds"

# The routed top of release 2.1 was made for the 2.0 partition's outline and pins.
[frozen]
start = "build/dpd_partition_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_partition.speed_grade.func.sdc", "constraints/dpd_partition.hold_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_partition.shift.sdc", "constraints/dpd_partition.hold_budget.sdc"]

# Partition pins are registered on both sides. In mission mode at 909 ps the top owns 660 ps of
# each data input hop, 680 ps of the scan input hop and 600 ps of each output hop, as measured
# on the routed top of release 2.1. Shift mode keeps the released 600 ps. The minimum input
# delays are the hold budgets of release 1.3, and the scan inputs and the scan enable keep 0.
[[timing.port]]
name = "*"
input_ns = [0.075, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.075, 0.660]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.030, 0.660]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.045, 0.660]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.680]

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
# Written before the first sign-off run of the grade, from its layout: 12,239 placed cells and
# 1,836.8 um^2 in the flow's final count. Power is predicted from release 2.0's 17.418 mW, of
# which the two SRAMs take 13.7 mW: their views' 5.6 mW and the logic's 3.7 mW rise with the
# clock by 10%, the logic's by another 3.4% of cell area, and the 8 mW that sign-off adds for the
# SRAMs stays, so 18.39 mW, with 0.21 mW allowed for the wider SLVT share (16.1% against 12.4%).
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "placed_cells"
max = 12300

[[goal]]
figure = "cell_area_um2"
max = 1845

[[goal]]
figure = "power_mw"
max = 18.6
