include = ["signoff/dpd_top_sets32.limits.toml", "signoff/dpd_top_sets32.bumps.toml"]
design = "build/eco/axi_reset_sets32/design.json"

# Release 4.1: the function of release 4.0 with BVALID and RVALID low from the edge after the
# AXI reset port is first sampled low. The routed top is the 4.0 top rewired in metal, on the
# partitions of release 4.0.
[vars]
partition_dir = "build/dpd_partition_sets32"
top_dir = "build/eco/axi_reset_sets32/top"

[files]
synth = "build/eco/axi_reset_sets32/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# The change is made in metal and vias on the routed 4.0 top.
[frozen]
start = "build/dpd_top_sets32/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "dpd_partition"
lef = "$partition_dir/views/dpd_partition.lef"
gds = "$partition_dir/final.gds"
lib = { slow = "$partition_dir/views/dpd_partition_SS.lib", typical = "$partition_dir/views/dpd_partition_TT.lib", fast = "$partition_dir/views/dpd_partition_FF.lib" }
report = "build/signoff/dpd_partition_sets32/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.sets32.func.sdc", "constraints/dpd_top.port_skew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.sets32.shift.sdc", "constraints/dpd_top.port_skew.sdc"]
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
from = ["rst_n"]
modes = ["func"]
reason = "the core reset port is asynchronous and is synchronized in assertion and release by two plain flops of clk"

# The first stage also gates BVALID and RVALID, which no synchronizer scheme allows, so this
# crossing rests on its reason and on the bench's AXI resets of one to three edges.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
modes = ["func"]
reason = "the AXI reset port is asynchronous and is synchronized in assertion and release by two plain flops of axi_clk; the first flop, the port as sampled at the last edge, also holds BVALID and RVALID low, and it settles within an axi_clk period less the 1.0 ns output budget, with either outcome a valid sample of the port"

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



# TARGETS OF RELEASE 4.1
# Written before the first sign-off run. The change takes four spare gates (three NOR2 and one
# inverter, in groups 0 and 16) and adds, removes, moves and resizes no cell. Twelve nets are
# rerouted: the four nets of the spare outputs, the two reset samples and the two response
# registers' outputs that gain a pin, the two nets that lose the first buffer to each port, and
# the tie nets of groups 0 and 16. The BVALID inverter fed its port's buffers alone, so it is left
# driving a net of no load. The outline, cells and power are those of release 4.0.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

[[goal]]
figure = "die_area_um2"
max = 148719

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "placed_cells"
max = 14474

[[goal]]
figure = "power_mw"
max = 147.0
