# Synthesis of an ECO's cones onto spare cell types

set cones [lindex $argv 0]
set top [lindex $argv 1]
set netlist [lindex $argv 2]
set spare_cells [lrange $argv 3 end]
set_thread_count 1

# Spare types only
read_liberty $::env(STDCELL_LIB)
set_dont_use {*}
unset_dont_use $spare_cells
set_port_buffer -none

# Map for area: the cones are small and off every critical path
read_rtl -top $top $cones
synthesize -effort high
write_netlist $netlist
report_cell_usage
