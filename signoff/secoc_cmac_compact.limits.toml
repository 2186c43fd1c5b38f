# SecOC PDU authentication engine, compact derivative: the specification's
# limits, with an outline a fifth smaller than the base's
kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; a ceiling of twice that
cells = 62000

# clk and aclk come from one source with aligned edges
related_clocks = [["clk", "aclk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# control clock, functional
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.24]

# scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# ingress stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# egress stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# pass-through bus
[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# AXI4-Lite, on aclk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# every port: drive and load; test and reset ports; every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 20

# throughput: one AES block every 5 cycles
[[goal]]
figure = "bench_cycles_per_block"
max = 5.0

# latency of a one-block PDU, last ingress beat to last egress beat
[[goal]]
figure = "bench_latency_cycles"
max = 30

# outline of the compact derivative: 2:1, long side east-west, at most 80%
# of the base's die (3,711,682 um2)
[[goal]]
figure = "die_area_um2"
max = 2969000
