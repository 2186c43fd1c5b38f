# secoc_cmac functional mode

set clk_period 8.0
set aclk_period 16.0
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir secoc_cmac_common.sdc]

# Test controls
# Hold scan shift and the reset bypass off: in functional mode scan_en and
# test_mode are tied low at the pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival aclk]

# Ingress stream on clk (west)
# Budget 4.0 ns rather than 3.2 ns, the figure after the planned pin move,
# so that the move needs no logic change.
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -max 4.0 $ingress_inputs
set_input_delay {*}$core_clock -min 0.0 $ingress_inputs
set_output_delay {*}$core_clock -max 4.0 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Egress stream on clk (east, north end)
# Budget 4.4 ns rather than 3.2 ns, for the same pin move. m_axis_tready
# drives the output register's enables with no flop in between.
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core_clock -max 4.4 $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs
set_input_delay {*}$core_clock -max 4.4 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# Pass-through bus on clk (west in, east out)
set pass_inputs [get_ports {pt_in_data[*] pt_in_side[*]}]
set pass_outputs [get_ports {pt_out_data[*] pt_out_side[*]}]
set_input_delay {*}$core_clock -max 4.0 $pass_inputs
set_input_delay {*}$core_clock -min 0.0 $pass_inputs
set_output_delay {*}$core_clock -max 4.0 $pass_outputs
set_output_delay {*}$core_clock -min 0.0 $pass_outputs

# AXI4-Lite on aclk (north)
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control_clock -max 7.0 $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max 7.0 $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs

# Resets, test and scan ports: a quarter of their clock's period
set core_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs

set control_test_inputs [get_ports {aresetn scan_in[7]}]
set_input_delay {*}$control_clock -max [expr {0.25 * $aclk_period}] $control_test_inputs
set_input_delay {*}$control_clock -min 0.0 $control_test_inputs
set_output_delay {*}$control_clock -max [expr {0.25 * $aclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$control_clock -min 0.0 [get_ports {scan_out[7]}]
