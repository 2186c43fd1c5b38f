# I/O revision with the key-store lock, made in metal on its spare
# cells

design = "build/secoc_cmac_keylock/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/secoc_cmac_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/secoc_cmac_shift.sdc"]

# Frozen against the I/O revision
# Spare cells take the new logic, so only their connections and the wires
# of the nets that changed differ. TopMetal1 carries the grid.
[frozen]
start = "build/secoc_cmac_eco/final/secoc_cmac.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1"]
reason = "the key-store lock is wired on spare cells in metal; every cell, port and clock cell stays as in the I/O revision"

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

# Size of the change: metal only
[[goal]]
figure = "keylock_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# Write-back ignores hold
[[fault]]
patch = "build/secoc_cmac_keylock/src/faults/writeback_ignores_hold.patch"
fails = "bench"

# Early counter read
[[fault]]
patch = "build/secoc_cmac_keylock/src/faults/counter_read_early.patch"
fails = "bench"

# Key install taken while locked
[[fault]]
patch = "build/secoc_cmac_keylock/src/faults/key_lock_ignored.patch"
fails = "bench"
