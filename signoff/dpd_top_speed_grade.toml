include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.bumps.toml"]
design = "build/speed_grade/design.json"

# The 1.1 GHz speed grade: the function of release 2.1 with clk at 909 ps and axi_clk at
# 1,818 ps, as the grade's design description gives them. The routed top is that of release
# 2.1, unchanged, and its partitions are the grade's.
[vars]
partition_dir = "build/dpd_partition_speed_grade"
top_dir = "build/speed_grade/top"

[files]
synth = "build/eco/count_saturate/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# The top is the routed 2.1 top file for file, which make checks by the hash of its DEF. The
# command takes no start equal to the final layout, so the table compares with the 2.0 top
# that the 2.1 ECO started from, as the 2.1 configuration does.
[frozen]
start = "build/dpd_top_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "dpd_partition"
lef = "$partition_dir/views/dpd_partition.lef"
gds = "$partition_dir/final.gds"
lib = { slow = "$partition_dir/views/dpd_partition_SS.lib", typical = "$partition_dir/views/dpd_partition_TT.lib", fast = "$partition_dir/views/dpd_partition_FF.lib" }
report = "build/signoff/dpd_partition_speed_grade/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.speed_grade.func.sdc", "constraints/dpd_top.port_skew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.shift.sdc", "constraints/dpd_top.port_skew.sdc"]

# Scan ports and the shift mode have no locked budget; they take the tightest
# sample-port budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset ports are asynchronous; each is synchronized in assertion and release by two plain flops of its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the interface ignores the byte offset in address bits 1:0"

# GRADE TARGETS
# Written before the first sign-off run of the grade's top. The clock, the throughput at it and
# the fixed latency are the grade's own. The top's cells are those of release 2.1.
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "bench_gsps"
min = 1.1

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "placed_cells"
max = 13728

# Power at 1.1 GHz: eight grade partitions of 18.595 mW by their own sign-off, and the top's own
# 3.676 mW of release 2.1 (143.02 mW less eight partitions of 17.418 mW) 10% higher with the
# clock, so 152.80 mW, with 0.2 mW allowed for the top's own estimate.
[[goal]]
figure = "power_mw"
max = 153.0
