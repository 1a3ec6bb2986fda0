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


# TARGETS OF RELEASE 2.3
# Written before the first sign-off run. The change takes four spare gates (three NOR2 and one
# inverter, in groups 0 and 2) and adds, removes, moves and resizes no cell. Twelve nets are
# rerouted: the four nets of the spare outputs, the two reset samples and the two response
# registers' outputs that gain a pin, the two nets that lose the first buffer to each port, and
# the tie nets of groups 0 and 2. Power and the other figures are the targets of release 2.2,
# since the four gates switch only at an AXI reset.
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
figure = "power_mw"
max = 152.5

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "placed_cells"
max = 13728

[[goal]]
figure = "die_area_um2"
max = 103997
