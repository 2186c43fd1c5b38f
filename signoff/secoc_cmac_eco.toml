# I/O revision: egress stream on the north edge's east half, made by a
# script on the base's routed database

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/secoc_cmac_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/secoc_cmac_shift.sdc"]

# Frozen against the base
# The egress pins leave the east edge for the north edge, so their shapes
# and the pin order change. Every other port keeps its place.
[frozen]
start = "build/secoc_cmac/final/secoc_cmac.def"
keep = ["logic", "clock_tree", "ports", "outline", "placement", "netlist"]
reason = "the I/O revision moves the 103 egress stream ports (m_axis_*) to the north edge; pin shapes and pin order change for those ports alone"

# Port budgets of the switch core's revision
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Size of the change
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 1500

# Write-back ignores hold
[[fault]]
patch = "tests/cases/faults/writeback_ignores_hold.patch"
fails = "bench"

# Early counter read
[[fault]]
patch = "tests/cases/faults/counter_read_early.patch"
fails = "bench"
