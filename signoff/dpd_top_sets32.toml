include = ["signoff/dpd_top_sets32.limits.toml", "signoff/dpd_top_sets32.bumps.toml"]
design = "build/derivative/sets32/design.json"

# The 32-set derivative's top, laid out anew on its own outline from the patched RTL of release
# 2.1, with the port skew of release 1.2 in its constraints from the first timing, on the
# derivative's partition.
[vars]
partition_dir = "build/dpd_partition_sets32"
top_dir = "build/dpd_top_sets32"

[files]
synth = "$top_dir/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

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
# Written before the first sign-off run of the derivative's top. The outline is the one that
# the plan derives from the partition pitch, the channels and the keep-out (579.798 x 256.5 um,
# 148,718.19 um^2). Cells and cell area come from the flow's final count of the layout (14,523
# cells, 1,878.0 um^2, 20 spare groups). Power is eight partitions at the predicted 17.8 mW and
# the top's own logic, 3.7 mW in release 2.0, grown by its cell area (0.7%) and by buses 18%
# longer, so about 4.3 mW and 146.7 mW in all.
[[goal]]
figure = "die_area_um2"
max = 148719

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "placed_cells"
max = 14540

[[goal]]
figure = "cell_area_um2"
max = 1890

[[goal]]
figure = "power_mw"
max = 147.0
