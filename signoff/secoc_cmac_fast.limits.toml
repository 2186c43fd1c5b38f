# SecOC PDU authentication engine, 156.25 MHz speed grade: the specification's
# limits with the core clock at 6.4 ns and the port budgets at the same share
# of the period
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

# core clock, functional: 156.25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.24]

# control clock, functional: 78.125 MHz
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.24]

# scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# ingress stream: 40% of the period outside, as at 125 MHz
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.56]
output_ns = [0.0, 2.56]

# egress stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.56]
output_ns = [0.0, 2.56]

# pass-through bus: half the period outside
[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# AXI4-Lite, on aclk: 7 of 16 parts outside
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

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

# the base's outline, so that the grade takes the base's slot in the top
[[goal]]
figure = "die_area_um2"
max = 3712000
