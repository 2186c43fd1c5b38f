# Base revision: egress stream on the east edge

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/secoc_cmac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/secoc_cmac_shift.sdc"]

# Write-back ignores hold
[[fault]]
patch = "tests/cases/faults/writeback_ignores_hold.patch"
fails = "bench"

# Early counter read
[[fault]]
patch = "tests/cases/faults/counter_read_early.patch"
fails = "bench"
