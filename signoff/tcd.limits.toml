kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "sb_*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.29]
output_ns = [0.0, 1.29]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_port_msps"
min = 425.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 288

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# OUTLINE
# RTL freeze: the die that 46% starting utilization gives, a 1.6:1 core of
# 165.89 x 103.68 um in a 170.21 x 108.00 um die (18,382.5 um2), with 0.1% for rounding.
[[goal]]
figure = "die_area_um2"
max = 18400
