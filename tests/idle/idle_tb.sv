// Idle activity of the secoc_cmac netlist
`timescale 1ns / 1ps

module idle_tb;

  localparam real CLK_HALF = 4.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 32;
  localparam int TIMEOUT_STEPS = 4000;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CTX_INDEX = 12'h008;
  localparam logic [11:0] CTX_WORD = 12'h00C;
  localparam logic [11:0] FRESH_LO = 12'h010;
  localparam logic [11:0] FRESH_HI = 12'h014;
  localparam logic [11:0] KEY_SLOT = 12'h018;
  localparam logic [11:0] KEY_CMD = 12'h01C;
  localparam logic [11:0] KEY_W0 = 12'h020;
  localparam logic [11:0] SLOT_LO = 12'h030;

  // Context 37 on key slot 5: valid, FV 4 bytes, ML 8 bytes
  localparam logic [8:0] CONTEXT = 9'd37;
  localparam logic [5:0] SLOT = 6'd5;
  localparam logic [31:0] CONTEXT_WORD = (32'd1 << 15) | (32'd8 << 10) | (32'd4 << 6) | 32'(SLOT);
  localparam logic [127:0] KEY = 128'h2b7e1516_28aed2a6_abf71588_09cf4f3c;
  localparam logic [63:0] COUNTER = 64'h0000_0001_0000_1000;

  localparam logic [255:0] PASS_DATA = {8{32'hA5C3_5A3C}};
  localparam logic [15:0] PASS_SIDE = 16'h6B19;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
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
  logic [255:0] pt_in_data = PASS_DATA;
  logic [15:0]  pt_in_side = PASS_SIDE;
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

  int failures;
  bit fault_strobe;

  function automatic void fail(string message);
    failures++;
    $display("idle: FAIL %s at %0t", message, $time);
  endfunction

  // Move to the next falling edge of clk before a rise of aclk. The control
  // inputs change and the slave's outputs are read only there, 4 ns away
  // from every edge that could take them.
  task automatic control_step();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    bit address_taken = 0;
    bit data_taken = 0;
    int steps = 0;

    control_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = fault_strobe && address == KEY_CMD ? 4'h7 : 4'hF;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      control_step();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      if (++steps > TIMEOUT_STEPS) begin
        fail($sformatf("write of %s not taken", name));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end

    // Wait for the response; BREADY stays high
    while (s_axil_bvalid !== 1'b1) begin
      control_step();
      if (++steps > TIMEOUT_STEPS) begin
        fail($sformatf("no response to the write of %s", name));
        return;
      end
    end
    if (s_axil_bresp !== 2'b00) fail($sformatf("write of %s answered %b, not OKAY", name, s_axil_bresp));
    else $display("idle: wrote %s = 0x%08h, OKAY", name, data);
    control_step();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input string name,
                               input bit quiet = 0);
    int steps = 0;
    bit taken;

    data = 'x;
    control_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      taken = s_axil_arready === 1'b1;
      control_step();
      if (taken) s_axil_arvalid = 1'b0;
      if (++steps > TIMEOUT_STEPS) begin
        fail($sformatf("read of %s not taken", name));
        s_axil_arvalid = 1'b0;
        return;
      end
    end

    // Wait for the data; RREADY stays high
    while (s_axil_rvalid !== 1'b1) begin
      control_step();
      if (++steps > TIMEOUT_STEPS) begin
        fail($sformatf("no response to the read of %s", name));
        return;
      end
    end
    if (s_axil_rresp !== 2'b00) fail($sformatf("read of %s answered %b, not OKAY", name, s_axil_rresp));
    else if (!quiet) $display("idle: read %s = 0x%08h, OKAY", name, s_axil_rdata);
    data = s_axil_rdata;
    control_step();
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data, name);
    if (data !== expected) fail($sformatf("%s reads 0x%08h, not 0x%08h", name, data, expected));
  endtask

  // Poll STATUS until (STATUS & mask) == value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(STATUS, status, "STATUS", 1);
      if ((status & mask) === value) begin
        $display("idle: STATUS = 0x%08h, %s after %0d reads", status, what, poll + 1);
        return;
      end
    end
    fail($sformatf("STATUS still 0x%08h, waiting for %s", status, what));
  endtask

  // Idle window monitors
  bit window_open;
  int egress_beats;
  int responses;
  int pass_mismatches;

  always @(posedge clk) begin
    if (window_open) begin
      if (m_axis_tvalid !== 1'b0) egress_beats++;
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) responses++;
      if (pt_out_data !== PASS_DATA || pt_out_side !== PASS_SIDE) pass_mismatches++;
    end
  end

  initial begin
    int cycles;
    string vcd;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "idle.vcd";

    // A planted fault writes KEY_CMD with a partial WSTRB, which must fail
    fault_strobe = $test$plusargs("fault_strobe");
    if (fault_strobe) $display("fault: KEY_CMD written with WSTRB 0111");

    // Reset both domains with the clocks running
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("idle: resets released at %0t", $time);

    // Set up one context, one key and one counter
    wait_status(32'h1, 32'h1, "core ready");
    write_register(CTX_INDEX, 32'(CONTEXT), "CTX_INDEX");
    write_register(CTX_WORD, CONTEXT_WORD, "CTX_WORD");
    write_register(KEY_SLOT, 32'(SLOT), "KEY_SLOT");
    for (int word = 0; word < 4; word++) begin
      write_register(KEY_W0 + 12'(4 * word), KEY[127 - 32 * word -: 32], $sformatf("KEY_W%0d", word));
    end
    write_register(KEY_CMD, 32'h1, "KEY_CMD");
    wait_status(32'h3, 32'h1, "install finished");
    write_register(FRESH_LO, COUNTER[31:0], "FRESH_LO");
    write_register(FRESH_HI, COUNTER[63:32], "FRESH_HI");

    // Read the setup back
    check_read(CTX_WORD, CONTEXT_WORD, "CTX_WORD");
    check_read(SLOT_LO, 32'h1 << SLOT, "SLOT_LO");
    check_read(FRESH_LO, COUNTER[31:0], "FRESH_LO");
    check_read(FRESH_HI, COUNTER[63:32], "FRESH_HI");

    // Park the control inputs and let the last response drain
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Dump the idle window alone, from a falling edge of clk. Every level is
    // dumped, because the power report matches the cells' pins, which only
    // the cells' own scopes name.
    $display("idle: setup done, dumping %0d clk cycles from %0t to %s", cycles, $time, vcd);
    $dumpfile(vcd);
    $dumpvars(0, dut);
    window_open = 1'b1;
    repeat (cycles) @(negedge clk);
    window_open = 1'b0;
    $dumpflush;
    $display("idle: window ended at %0t", $time);

    if (egress_beats) fail($sformatf("m_axis_tvalid set in %0d cycles of the window", egress_beats));
    if (responses) fail($sformatf("an AXI4-Lite response in %0d cycles of the window", responses));
    if (pass_mismatches) fail($sformatf("pass-through output off its pattern in %0d cycles", pass_mismatches));

    if (failures) begin
      $display("idle: FAIL, %0d checks failed", failures);
      $error("idle: %0d checks failed", failures);
    end else begin
      $display("idle: PASS, setup answered OKAY and %0d idle cycles dumped", cycles);
    end
    $finish;
  end

endmodule
