# Compact derivative: the base's netlist in an outline a fifth smaller

include = "signoff/secoc_cmac_compact.limits.toml"
name = "secoc_cmac_compact"
patience = 3

design = "design.json"

[vars]
build = "build/secoc_cmac_compact"

# The derivative is laid out from the base's synthesized netlist.
[files]
synth = "build/secoc_cmac/synth/secoc_cmac.v"
def = "$build/final/secoc_cmac.def"
gds = "$build/final/secoc_cmac.gds"

[[mode]]
name = "func"
sdc = ["constraints/secoc_cmac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/secoc_cmac_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the two byte-address bits of the AXI4-Lite addresses select nothing"

# Reset entry
# In shift, test_mode passes both reset pins straight to the registers,
# past the synchronizers, so that scan controls reset from the pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while the chains shift, and the testers hold both resets steady then"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and is sampled by the two-flop synchronizer u_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "aresetn is asynchronous to aclk and is sampled by the two-flop synchronizer u_areset_sync on aclk"

# The kit's release rules only: the extra rules take over an hour on this
# die, which holds far more than 10,000 cells.
[decks]
extra_rules = false

[power]
workload = "test=workload,seed=1"

# Power on the workload run, with the register banks gated
# (the specification's Clock gating); the split is recorded beside it.
[[goal]]
figure = "power_mw"
max = 50.0

# Margins of release 1.2, which the derivative keeps
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.030

[[goal]]
figure = "internal_power_mw"

[[goal]]
figure = "switching_power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

# Write-back ignores hold
[[fault]]
patch = "tests/cases/faults/writeback_ignores_hold.patch"
fails = "bench"

# Early counter read
[[fault]]
patch = "tests/cases/faults/counter_read_early.patch"
fails = "bench"
