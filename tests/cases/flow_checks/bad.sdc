# Constraints with faults for the flow checks' own test

create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name aclk -period 16.0 [get_ports aclk]

# A misspelled port
set_input_delay -clock clk 4.0 [get_ports s_axis_tdatta*]

# No output delays at all, so output ports are unconstrained
set_input_delay -clock clk 2.0 [get_ports {s_axis_* m_axis_tready pt_in_*}]
