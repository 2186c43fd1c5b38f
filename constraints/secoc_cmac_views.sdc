# secoc_cmac constraints for the hand-off timing views

# Clocks
# The views carry the block's own arcs only. Port budgets, derates and the
# driving cell of the inputs belong to the top, and a driving cell here would
# be counted into every arc of the view.
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name aclk -period 16.0 [get_ports aclk]

# SRAM test pins
set_case_analysis 0 [get_pins {*/A_BIST_* */B_BIST_*}]
set_case_analysis 1 [get_pins {*/A_DLY */B_DLY */A_BM[*] */B_BM[*]}]

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
