include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.bumps.toml"]
design = "build/eco/count_saturate/design.json"

# The function is that of release 1.1 with the saturating count and revision 2 of the ID. The
# routed top is the 2.0 top rewired in metal, on the 2.0 partitions.
[vars]
partition_dir = "build/dpd_partition_spares"
eco_dir = "build/eco/count_saturate"

[files]
synth = "$eco_dir/synth.v"
def = "$eco_dir/final.def"
gds = "$eco_dir/final.gds"

# The change is made in metal and vias on the routed 2.0 top.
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

# ECO TARGETS
# Written before the first sign-off run. The change takes four spare gates and one spare tie of
# group 2 and adds, removes, moves and resizes no cell. Eleven nets are rerouted: the four nets
# of the spare outputs, the six nets that gain or lose a pin (the count's carry term, the
# count's top bit, the idle bank term, the read value of bit 1 and the ID decode), and the two
# tie nets of group 2 whose spare inputs are taken.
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
max = 11

[[goal]]
figure = "placed_cells"
max = 13728

[[goal]]
figure = "power_mw"
max = 143.1
