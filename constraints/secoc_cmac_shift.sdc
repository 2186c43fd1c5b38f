# secoc_cmac scan shift mode

set clk_period 40.0
set aclk_period 40.0
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir secoc_cmac_common.sdc]

# Test controls
# Hold test_mode high while the chains shift. It passes the reset pins
# straight to the registers, past the synchronizers. scan_en switches
# between shift and capture at this mode's clocks, so it has no case
# analysis and is timed from its budget below, into the scan flops, the
# clock gates' test enables and the SRAM enable gating.
set_case_analysis 1 [get_ports test_mode]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival aclk]

# Ports on clk: a quarter of the period
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid m_axis_tready pt_in_data[*] pt_in_side[*] rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid pt_out_data[*] pt_out_side[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports on aclk: a quarter of the period
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready aresetn scan_in[7]}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[7]}]
set_input_delay {*}$control_clock -max [expr {0.25 * $aclk_period}] $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max [expr {0.25 * $aclk_period}] $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs
