// Unknown control outputs of the secoc_cmac netlist after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF = 4.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         aresetn;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [25:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic [27:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] pt_in_data = '0;
  logic [15:0]  pt_in_side = '0;
  logic [255:0] pt_out_data;
  logic [15:0]  pt_out_side;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;

  secoc_cmac dut (.*);

  // aclk rises with every other rise of clk, in the same time step
  initial forever begin
    #(CLK_HALF);
    clk = 1'b1;
    aclk = ~aclk;
    #(CLK_HALF);
    clk = 1'b0;
  end

  wire [15:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                          s_axil_arready, s_axil_bvalid, s_axil_rvalid, scan_out};
  string names [16] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
                        "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "scan_out[7]", "scan_out[6]",
                        "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  int unknown_cycles [16];

  initial begin
    int failures;

    // Reset with the clocks running; a planted fault leaves the resets unknown
    if ($test$plusargs("fault_reset")) begin
      $display("fault: resets left unknown");
    end else begin
      rst_n = 1'b0;
      aresetn = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (!$test$plusargs("fault_reset")) begin
      rst_n = 1'b1;
      aresetn = 1'b1;
    end
    $display("xcheck: resets released at %0t", $time);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Idle inputs: every control output must be 0 or 1 on every cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if ($isunknown(controls[15 - bit_index])) unknown_cycles[bit_index]++;
      end
    end

    failures = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      $display("%-15s unknown in %0d of %0d cycles", names[bit_index], unknown_cycles[bit_index], CHECK_CYCLES);
      if (unknown_cycles[bit_index]) failures++;
    end
    if (failures) $error("xcheck: %0d control outputs unknown after reset", failures);
    else $display("xcheck: every control output is known after reset");
    $finish;
  end

endmodule
