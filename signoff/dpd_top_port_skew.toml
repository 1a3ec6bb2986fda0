include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.bumps.toml"]
design = "build/eco/result_reset/design.json"

# The function is that of release 1.1, so the patched RTL and bench and their synthesis serve.
# The top's files come from the timing ECO unless top_dir names another routed top.
[vars]
partition_views = "build/dpd_partition/views"
top_dir = "build/eco/port_skew"

[files]
synth = "build/eco/result_reset/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# The ECO starts from the routed top that the release 1.1 sign-off read.
[frozen]
start = "build/eco/result_reset/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "dpd_partition"
lef = "$partition_views/dpd_partition.lef"
gds = "build/dpd_partition/final.gds"
lib = { slow = "$partition_views/dpd_partition_SS.lib", typical = "$partition_views/dpd_partition_TT.lib", fast = "$partition_views/dpd_partition_FF.lib" }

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

# ECO TARGETS
# With 25 ps of port skew, the 1.1 top misses hold at FF on the paths from the AXI slave's
# staging and address registers into the loader's word registers (measure run, 204 endpoints,
# worst -16.5 ps). The 247 endpoints under 3 ps of hold slack at FF on the 1.1 sign-off's
# parasitics take 428 delay buffers, one to three each. Each endpoint's old input net is routed
# anew, and each buffer adds a net. No cell of the start moves, goes or changes size.
[[goal]]
figure = "cells_added"
max = 428

[[goal]]
figure = "nets_rerouted"
max = 675

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
