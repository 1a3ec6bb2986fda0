kind = "block"
kit = "asap7"
cells = 15000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "dout_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[goal]]
figure = "bench_gsps"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 44

[[goal]]
figure = "die_area_um2"
max = 148719
