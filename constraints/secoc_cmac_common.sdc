# secoc_cmac shared constraints

# Clocks
# clk and aclk come from one source, so every rising edge of aclk meets one
# of clk and the crossings between them are timed like any other path.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# SRAM test pins
# The wrappers tie the SRAMs' built-in test inputs low and their delay and
# bit-mask inputs high. State those levels, so that the pins count as
# constants rather than as untimed ends.
set_case_analysis 0 [get_pins {*/A_BIST_* */B_BIST_*}]
set_case_analysis 1 [get_pins {*/A_DLY */B_DLY */A_BM[*] */B_BM[*]}]

# Asynchronous reset inputs
# rst_n is asynchronous to clk and enters through its two-flop synchronizer,
# which takes any arrival: bound its wires to one clk period and drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn is asynchronous to aclk and enters through its own synchronizer:
# bound its wires to one aclk period and drop hold.
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
