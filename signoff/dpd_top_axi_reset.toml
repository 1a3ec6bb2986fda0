include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.bumps.toml"]
design = "build/eco/axi_reset_low_power/design.json"

# Release 2.3: the function of release 2.2 with BVALID and RVALID low from the edge after the
# AXI reset port is first sampled low. The routed top is the 2.1 top rewired in metal, on the
# partitions of release 2.2.
[vars]
partition_dir = "build/dpd_partition_low_power"
top_dir = "build/eco/axi_reset_low_power/top"

[files]
synth = "build/eco/axi_reset_low_power/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# The change is made in metal and vias on the routed 2.1 top.
[frozen]
start = "build/eco/count_saturate/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "dpd_partition"
lef = "$partition_dir/views/dpd_partition.lef"
gds = "$partition_dir/final.gds"
lib = { slow = "$partition_dir/views/dpd_partition_SS.lib", typical = "$partition_dir/views/dpd_partition_TT.lib", fast = "$partition_dir/views/dpd_partition_FF.lib" }
report = "build/signoff/dpd_partition_low_power/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.func.sdc", "constraints/dpd_top.port_skew.sdc"]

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

# Power and drop are signed off at sustained traffic, over the partition's window: from the
# first valid sample in (line 10,346 of the workload case) to the last sample out (line 12,575).
[power]
workload = "test=workload"
from_ns = 10346
to_ns = 12576

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the interface ignores the byte offset in address bits 1:0"

