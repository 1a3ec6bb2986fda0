include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.bumps.toml"]
design = "build/eco/result_reset/design.json"

# The function is that of release 1.1, so the patched RTL and bench serve. The top is laid out
# anew from its own synthesis of that RTL, with spare cells and the port skew of release 1.2 in
# its constraints, on the spares partition (the 1.3 input hold budgets with spare cells).
[vars]
partition_dir = "build/dpd_partition_spares"
top_dir = "build/dpd_top_spares"

[files]
synth = "$top_dir/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# The chip's routing was made for the released top's outline and pins.
[frozen]
start = "build/dpd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "dpd_partition"
lef = "$partition_dir/views/dpd_partition.lef"
gds = "$partition_dir/final.gds"
lib = { slow = "$partition_dir/views/dpd_partition_SS.lib", typical = "$partition_dir/views/dpd_partition_TT.lib", fast = "$partition_dir/views/dpd_partition_FF.lib" }
report = "build/signoff/dpd_partition_spares/report.json"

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

# GOALS
# Predicted before the first sign-off run. The first prediction, 13,660 cells, took the tree
# stage's 596 hold buffers from an early layout whose trees were built with the port skew. The
# layout that is signed off builds and repairs its trees and routing on the released
# constraints and repairs the skew's hold in its ECO, and its stage reports give 13,718 cells,
# of which 177 spares and 660 hold buffers. The goal allows 40 more for what sign-off counts
# apart from the flow. Power is that of release 1.3 (143.48 mW), with eight partitions of 22 uW
# more each (the 2.0 partition's development sign-off run), some 10 uW of top spare flops and
# 199 more buffers than release 1.2, which switch little: about 143.7 mW, with 0.3 mW allowed.
[[goal]]
figure = "placed_cells"
max = 13760

[[goal]]
figure = "power_mw"
max = 144.0
