include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.bumps.toml"]
design = "build/eco/result_reset/design.json"

[vars]
partition_views = "build/dpd_partition/views"

[files]
synth = "build/eco/result_reset/synth.v"
def = "build/eco/result_reset/final.def"
gds = "build/eco/result_reset/final.gds"

# The ECO starts from the routed top that the release 1.0 sign-off read.
[frozen]
start = "build/dpd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["partition_pin_reset_n$_DFF_P_", "u_loader.axi_reset_late_n$_DFF_P_"]
reason = "the two registers of the patch are new sinks of leaf nets of the clk tree; no tree cell is added, moved or resized"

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
sdc = ["constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.shift.sdc"]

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
# The patch needs two registers, the NOR3 of the result reset with one buffer for its far
# loads, and the OR2 of the request gate. It reroutes the five new nets and the thirteen nets
# whose pins change: the clock leaf, scan enable and scan chain net of each new register, the
# nets that feed the two gates, and the reset nets that lose a repeater gate or the request
# gate's loads.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 18
