module tiny (clk,
    rst_n,
    enable,
    unit_enable,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input enable;
 input unit_enable;
 input data_in;
 output data_out;

 wire clk_buffered;
 wire gated;
 wire unit_clk;
 wire unit_clk_buffered;
 wire tie;
 wire n1;
 wire q0;
 wire q1;
 wire flag;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clk_buffered));
 sg13g2_tielo tie_0 (.L_LO(tie));
 sg13g2_slgcp_1 \u_core.u_unit_gate.u_cell  (.GATE(unit_enable),
    .SCE(tie),
    .CLK(clk_buffered),
    .GCLK(unit_clk));
 sg13g2_buf_2 clkbuf_1_unit (.A(unit_clk),
    .X(unit_clk_buffered));
 sg13g2_slgcp_1 \u_core.u_clock_gate.u_cell  (.GATE(enable),
    .SCE(tie),
    .CLK(unit_clk_buffered),
    .GCLK(gated));
 sg13g2_inv_1 _1_ (.A(data_in),
    .Y(n1));
 sg13g2_dfrbpq_1 \u_core.value[0]$_DFF_PN0_  (.D(n1),
    .RESET_B(rst_n),
    .CLK(gated),
    .Q(q0));
 sg13g2_dfrbpq_1 \u_core.value[1]$_DFF_PN0_  (.D(q0),
    .RESET_B(rst_n),
    .CLK(gated),
    .Q(q1));
 sg13g2_dfrbpq_1 \flag$_DFF_P_  (.D(q1),
    .RESET_B(rst_n),
    .CLK(clk_buffered),
    .Q(flag));
 sg13g2_buf_1 output1 (.A(flag),
    .X(data_out));
endmodule
