// Lockstep of the compared and the frozen RTL
`timescale 1ns/1ps

module secoc_cmac #(
  parameter int NUM_ENGINES = 2
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [25:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [27:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [255:0] pt_in_data,
  input  logic [15:0]  pt_in_side,
  output logic [255:0] pt_out_data,
  output logic [15:0]  pt_out_side,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // Compared design, which drives the testbench
  current_secoc_cmac #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_current (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .pt_in_data     (pt_in_data),
    .pt_in_side     (pt_in_side),
    .pt_out_data    (pt_out_data),
    .pt_out_side    (pt_out_side),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // Frozen design on the same inputs
  logic [7:0]   frozen_scan_out;
  logic         frozen_s_axis_tready;
  logic [63:0]  frozen_m_axis_tdata;
  logic [7:0]   frozen_m_axis_tkeep;
  logic         frozen_m_axis_tlast;
  logic [27:0]  frozen_m_axis_tuser;
  logic         frozen_m_axis_tvalid;
  logic [255:0] frozen_pt_out_data;
  logic [15:0]  frozen_pt_out_side;
  logic         frozen_s_axil_awready;
  logic         frozen_s_axil_wready;
  logic [1:0]   frozen_s_axil_bresp;
  logic         frozen_s_axil_bvalid;
  logic         frozen_s_axil_arready;
  logic [31:0]  frozen_s_axil_rdata;
  logic [1:0]   frozen_s_axil_rresp;
  logic         frozen_s_axil_rvalid;

  frozen_secoc_cmac #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_frozen (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (frozen_scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (frozen_s_axis_tready),
    .m_axis_tdata   (frozen_m_axis_tdata),
    .m_axis_tkeep   (frozen_m_axis_tkeep),
    .m_axis_tlast   (frozen_m_axis_tlast),
    .m_axis_tuser   (frozen_m_axis_tuser),
    .m_axis_tvalid  (frozen_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .pt_in_data     (pt_in_data),
    .pt_in_side     (pt_in_side),
    .pt_out_data    (frozen_pt_out_data),
    .pt_out_side    (frozen_pt_out_side),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (frozen_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (frozen_s_axil_wready),
    .s_axil_bresp   (frozen_s_axil_bresp),
    .s_axil_bvalid  (frozen_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (frozen_s_axil_arready),
    .s_axil_rdata   (frozen_s_axil_rdata),
    .s_axil_rresp   (frozen_s_axil_rresp),
    .s_axil_rvalid  (frozen_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // Frozen state from the compared design at time 0
  lockstep_start u_start ();

  // Edges and comparisons
  longint clk_edges = 0;
  longint aclk_edges = 0;
  longint clk_compared = 0;
  longint aclk_compared = 0;
  longint comparisons = 0;
  longint differences = 0;
  bit core_released = 1'b0;
  bit control_released = 1'b0;

  function automatic string summary();
    string verdict;
    verdict = "no difference";
    if (differences > 0)
      verdict = "stopped at the first difference";
    return $sformatf("LOCKSTEP: %0d clk and %0d aclk edges compared, %0d port comparisons, %s", clk_compared,
                     aclk_compared, comparisons, verdict);
  endfunction

  task automatic compare(input string domain, input longint edge_count, input string port,
                         input logic [255:0] current, input logic [255:0] frozen);
    comparisons++;
    if (current !== frozen) begin
      // Give the summary first, because the simulator ends the run at $error
      differences++;
      $display("LOCKSTEP DIFF: time %0.3f ns, %s edge %0d, %s: current %0h, frozen %0h", $realtime, domain,
               edge_count, port, current, frozen);
      $display("%s", summary());
      $error("lockstep: %s differs from the frozen RTL at %0.3f ns", port, $realtime);
      $finish;
    end
  endtask

  // Compare the clk ports, payload only with a valid beat
  // The pass-through registers have no reset, so their output counts only
  // from the third edge, once both stages hold bus data.
  always @(posedge clk) begin
    clk_edges++;
    if (rst_n === 1'b1)
      core_released = 1'b1;
    if (core_released && control_released) begin
      clk_compared++;
      compare("clk", clk_edges, "s_axis_tready", 256'(s_axis_tready), 256'(frozen_s_axis_tready));
      compare("clk", clk_edges, "m_axis_tvalid", 256'(m_axis_tvalid), 256'(frozen_m_axis_tvalid));
      if (m_axis_tvalid === 1'b1) begin
        compare("clk", clk_edges, "m_axis_tdata", 256'(m_axis_tdata), 256'(frozen_m_axis_tdata));
        compare("clk", clk_edges, "m_axis_tkeep", 256'(m_axis_tkeep), 256'(frozen_m_axis_tkeep));
        compare("clk", clk_edges, "m_axis_tlast", 256'(m_axis_tlast), 256'(frozen_m_axis_tlast));
        compare("clk", clk_edges, "m_axis_tuser", 256'(m_axis_tuser), 256'(frozen_m_axis_tuser));
      end
      if (clk_edges > 2) begin
        compare("clk", clk_edges, "pt_out_data", pt_out_data, frozen_pt_out_data);
        compare("clk", clk_edges, "pt_out_side", 256'(pt_out_side), 256'(frozen_pt_out_side));
      end
    end
  end

  // Compare the aclk ports, responses only while valid
  always @(posedge aclk) begin
    aclk_edges++;
    if (aresetn === 1'b1)
      control_released = 1'b1;
    if (core_released && control_released) begin
      aclk_compared++;
      compare("aclk", aclk_edges, "s_axil_awready", 256'(s_axil_awready), 256'(frozen_s_axil_awready));
      compare("aclk", aclk_edges, "s_axil_wready", 256'(s_axil_wready), 256'(frozen_s_axil_wready));
      compare("aclk", aclk_edges, "s_axil_arready", 256'(s_axil_arready), 256'(frozen_s_axil_arready));
      compare("aclk", aclk_edges, "s_axil_bvalid", 256'(s_axil_bvalid), 256'(frozen_s_axil_bvalid));
      compare("aclk", aclk_edges, "s_axil_rvalid", 256'(s_axil_rvalid), 256'(frozen_s_axil_rvalid));
      if (s_axil_bvalid === 1'b1)
        compare("aclk", aclk_edges, "s_axil_bresp", 256'(s_axil_bresp), 256'(frozen_s_axil_bresp));
      if (s_axil_rvalid === 1'b1) begin
        compare("aclk", aclk_edges, "s_axil_rdata", 256'(s_axil_rdata), 256'(frozen_s_axil_rdata));
        compare("aclk", aclk_edges, "s_axil_rresp", 256'(s_axil_rresp), 256'(frozen_s_axil_rresp));
      end
    end
  end

  final
    $display("%s", summary());

endmodule
