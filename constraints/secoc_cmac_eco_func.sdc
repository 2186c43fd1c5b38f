# secoc_cmac I/O revision, functional mode

# Read the base constraints
# The I/O revision signs off with ingress at 4.0 ns and egress at 4.4 ns.
# The base's functional constraints already carry both budgets, so this
# revision reads them unchanged. Only the egress pins move, to the north
# edge, which no constraint names.
source [file join [file dirname [info script]] secoc_cmac_func.sdc]
