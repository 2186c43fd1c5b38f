// Core smoke testbench
`timescale 1ns/1ps

module core_smoke_tb;

  parameter int NUM_ENGINES = 2;

  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_CTX_INDEX = 12'h008;
  localparam logic [11:0] REG_CTX_WORD  = 12'h00C;
  localparam logic [11:0] REG_FRESH_LO  = 12'h010;
  localparam logic [11:0] REG_FRESH_HI  = 12'h014;
  localparam logic [11:0] REG_KEY_SLOT  = 12'h018;
  localparam logic [11:0] REG_KEY_CMD   = 12'h01C;
  localparam logic [11:0] REG_KEY_W0    = 12'h020;
  localparam logic [11:0] REG_SLOT_LO   = 12'h030;
  localparam logic [11:0] REG_SLOT_HI   = 12'h034;
  localparam logic [11:0] REG_COUNTERS  = 12'h040;

  localparam int TIMEOUT_CYCLES = 400000;

  // Clocks: every rising edge of aclk falls on a rising edge of clk
  logic clk = 1'b0;
  logic aclk = 1'b0;

  always #4 clk = ~clk;

  initial begin
    #4 aclk = 1'b1;
    forever #8 aclk = ~aclk;
  end

  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // Ports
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
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  secoc_cmac #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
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
    .pt_in_data     (256'd0),
    .pt_in_side     (16'd0),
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

  // PDUs sent and expected
  class pdu_item;
    byte unsigned data[$];
    logic [25:0]  user;
    byte unsigned expect_data[$];
    bit           expect_error;
    bit           expect_pass;
    longint       last_in_cycle;
    longint       last_out_cycle;
  endclass

  pdu_item      queued[$];
  pdu_item      outstanding[$];
  pdu_item      finished[$];
  longint       cycle = 0;
  int           failures = 0;
  int           checked_pdus = 0;
  bit           stall_mode = 1'b0;
  bit           aborting = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    failures++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic string show(byte unsigned data[$]);
    string text;
    text = "";
    foreach (data[i]) begin
      text = {text, $sformatf("%02x", data[i])};
    end
    return text;
  endfunction

  // Egress ready and monitor
  // The bench drives and samples at the falling edge, so that a transfer seen
  // there happens at the next rising edge.
  byte unsigned out_data[$];
  logic [27:0]  out_user;
  int           out_beats = 0;

  always @(negedge clk) begin
    m_axis_tready = stall_mode ? 1'($urandom_range(0, 1)) : 1'b1;
    if (aborting) begin
      out_data.delete();
      out_beats = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      int bytes;
      bytes = 0;
      for (int k = 0; k < 8; k++) begin
        if (m_axis_tkeep[k]) begin
          bytes = k + 1;
        end
      end
      if (m_axis_tkeep != 8'((9'd1 << bytes) - 9'd1)) begin
        fail($sformatf("TKEEP %02x not contiguous", m_axis_tkeep));
      end
      if (!m_axis_tlast && m_axis_tkeep != 8'hff) begin
        fail($sformatf("TKEEP %02x on a beat that is not the last", m_axis_tkeep));
      end
      for (int k = bytes; k < 8; k++) begin
        if (m_axis_tdata[8 * k +: 8] != 8'h00) begin
          fail("byte beyond TKEEP is not zero");
        end
      end
      if (out_beats == 0) begin
        out_user = m_axis_tuser;
      end else if (m_axis_tuser != out_user) begin
        fail("TUSER changed within a PDU");
      end
      for (int k = 0; k < bytes; k++) begin
        out_data.push_back(m_axis_tdata[8 * k +: 8]);
      end
      out_beats++;

      if (m_axis_tlast) begin
        if (outstanding.size() == 0) begin
          fail("egress PDU that was never sent");
        end else begin
          pdu_item item;
          item = outstanding.pop_front();
          item.last_out_cycle = cycle;
          checked_pdus++;
          if (out_user[25:0] != item.user) begin
            fail($sformatf("TUSER %07x, expected %07x", out_user[25:0], item.user));
          end
          if (out_user[27] != item.expect_error || out_user[26] != item.expect_pass) begin
            fail($sformatf("context %0d: error %0d pass %0d, expected error %0d pass %0d",
                           item.user[24:16], out_user[27], out_user[26],
                           item.expect_error, item.expect_pass));
          end
          if (item.expect_error && out_beats != 1) begin
            fail("errored PDU is longer than one beat");
          end
          if (out_data != item.expect_data) begin
            fail($sformatf("context %0d data\n  got      %s\n  expected %s", item.user[24:16],
                           show(out_data), show(item.expect_data)));
          end
          finished.push_back(item);
        end
        out_data.delete();
        out_beats = 0;
      end
    end
  end

  // Ingress driver
  task automatic send(input pdu_item item);
    int beats;
    beats = (item.data.size() + 7) / 8;
    if (beats == 0) begin
      beats = 1;
    end
    outstanding.push_back(item);
    for (int b = 0; b < beats; b++) begin
      int n;
      logic [63:0] data;
      n = item.data.size() - 8 * b;
      if (n > 8) begin
        n = 8;
      end
      data = '0;
      for (int k = 0; k < n; k++) begin
        data[8 * k +: 8] = item.data[8 * b + k];
      end
      @(negedge clk);
      s_axis_tdata  = data;
      s_axis_tkeep  = (b == beats - 1) ? 8'((9'd1 << n) - 9'd1) : 8'hff;
      s_axis_tlast  = b == beats - 1;
      s_axis_tuser  = item.user;
      s_axis_tvalid = 1'b1;
      while (!s_axis_tready && !aborting) begin
        @(negedge clk);
      end
      if (aborting) begin
        break;
      end
      item.last_in_cycle = cycle;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_drained();
    longint start;
    start = cycle;
    while (outstanding.size() != 0) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("%0d PDUs never left egress", outstanding.size()));
        outstanding.delete();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // AXI4-Lite accesses, driven and sampled at the falling edge of aclk
  task automatic axil_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge aclk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = value;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      bit address_taken;
      bit data_taken;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;
      @(negedge aclk);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end
    while (!s_axil_bvalid) begin
      @(negedge aclk);
    end
    if (s_axil_bresp != 2'b00) begin
      fail($sformatf("write of %03x answered %0d", address, s_axil_bresp));
    end
    @(negedge aclk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge aclk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    while (!s_axil_arready) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(negedge aclk);
    end
    value = s_axil_rdata;
    if (s_axil_rresp != 2'b00) begin
      fail($sformatf("read of %03x answered %0d", address, s_axil_rresp));
    end
    @(negedge aclk);
    s_axil_rready = 1'b0;
  endtask

  task automatic install_key(input int slot, input logic [127:0] key);
    logic [31:0] flags;
    axil_write(REG_KEY_SLOT, 32'(slot));
    for (int w = 0; w < 4; w++) begin
      axil_write(REG_KEY_W0 + 12'(4 * w), key[127 - 32 * w -: 32]);
    end
    axil_write(REG_KEY_CMD, 32'd1);
    axil_read(slot < 32 ? REG_SLOT_LO : REG_SLOT_HI, flags);
    if (!flags[slot % 32]) begin
      fail($sformatf("slot %0d not installed after its install", slot));
    end
  endtask

  task automatic set_context(input int index, input logic [31:0] word, input logic [63:0] counter);
    logic [31:0] value;
    axil_write(REG_CTX_INDEX, 32'(index));
    axil_write(REG_CTX_WORD, word);
    axil_write(REG_FRESH_LO, counter[31:0]);
    axil_write(REG_FRESH_HI, counter[63:32]);
    axil_read(REG_CTX_WORD, value);
    if (value != word) begin
      fail($sformatf("context %0d word %08x, expected %08x", index, value, word));
    end
  endtask

  task automatic check_counter(input int index, input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    axil_write(REG_CTX_INDEX, 32'(index));
    axil_read(REG_FRESH_LO, low);
    axil_read(REG_FRESH_HI, high);
    if ({high, low} != expected) begin
      fail($sformatf("context %0d counter %016x, expected %016x", index, {high, low}, expected));
    end
  endtask

  int statistics_base[4];

  task automatic read_statistics(output int values[4]);
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      axil_read(REG_COUNTERS + 12'(4 * n), value);
      values[n] = int'(value);
    end
  endtask

  // Statistics counted over the vector file
  task automatic check_statistics(input int expected[4]);
    int values[4];
    read_statistics(values);
    for (int n = 0; n < 4; n++) begin
      if (values[n] - statistics_base[n] != expected[n]) begin
        fail($sformatf("statistics counter %0d counted %0d, expected %0d", n,
                       values[n] - statistics_base[n], expected[n]));
      end
    end
  endtask

  // Send queued PDUs and check them
  task automatic run_queued(input string mode);
    int count;
    count = queued.size();
    stall_mode = mode == "stall";
    if (mode == "idle") begin
      while (queued.size() != 0 && !aborting) begin
        send(queued.pop_front());
        wait_drained();
      end
    end else begin
      finished.delete();
      while (queued.size() != 0 && !aborting) begin
        send(queued.pop_front());
      end
      wait_drained();
    end
    queued.delete();
    stall_mode = 1'b0;

    // Each engine thread takes 20 cycles a block
    if (mode == "throughput" && finished.size() == count && count >= 32) begin
      real rate;
      real goal;
      goal = 10.0 / real'(NUM_ENGINES);
      rate = real'(finished[count - 1].last_out_cycle - finished[15].last_out_cycle) / real'(count - 16);
      $display("FIGURE cycles_per_block %0.2f (%0d one-block PDUs, steady state from PDU 16)", rate, count);
      if (rate > goal) begin
        fail($sformatf("%0.2f cycles per block, more than %0.2f", rate, goal));
      end
    end
    // Blocks per cycle for long PDUs, after the first four
    if (mode == "rate" && finished.size() == count && count > 4) begin
      int  blocks;
      real rate;
      blocks = 0;
      for (int n = 4; n < count; n++) begin
        blocks += (finished[n].data.size() + 10 + 15) / 16;
      end
      rate = real'(finished[count - 1].last_out_cycle - finished[3].last_out_cycle) / real'(blocks);
      $display("FIGURE long_pdu_cycles_per_block %0.2f (%0d generate PDUs of %0d bytes)", rate, count,
               finished[0].data.size());
    end
    $display("  %0d PDUs in %s mode, %0d checked so far, %0d errors", count, mode, checked_pdus, failures);
  endtask

  // Control accesses that run beside the next PDU run
  class command_item;
    string        kind;
    int           index;
    logic [63:0]  low;
    logic [63:0]  high;
    logic [127:0] key;
  endclass

  command_item background[$];

  task automatic run_background();
    repeat (40) @(posedge clk);
    while (background.size() != 0) begin
      command_item command;
      command = background.pop_front();
      if (command.kind == "read") begin
        logic [31:0] low_word;
        logic [31:0] high_word;
        axil_write(REG_CTX_INDEX, 32'(command.index));
        axil_read(REG_FRESH_LO, low_word);
        axil_read(REG_FRESH_HI, high_word);
        $display("  counter %0d read during traffic: %0d", command.index, {high_word, low_word});
        if ({high_word, low_word} < command.low || {high_word, low_word} > command.high) begin
          fail($sformatf("counter %0d read %016x during traffic, outside %016x to %016x",
                         command.index, {high_word, low_word}, command.low, command.high));
        end
      end else if (command.kind == "write") begin
        axil_write(REG_CTX_INDEX, 32'(command.index));
        axil_write(REG_FRESH_LO, command.low[31:0]);
        axil_write(REG_FRESH_HI, command.low[63:32]);
      end else begin
        install_key(command.index, command.key);
      end
    end
  endtask

  // Core reset after a number of cycles of traffic; PDUs in flight are lost
  task automatic reset_core(input int delay);
    logic [31:0] status;
    longint      start;
    repeat (delay) @(negedge clk);
    $display("  core reset at cycle %0d with %0d PDUs in flight", cycle, outstanding.size());
    aborting = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (s_axis_tready || m_axis_tvalid) begin
      fail("ready or valid still high 3 cycles after the core reset");
    end
    repeat (9) @(negedge clk);
    outstanding.delete();
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    start = cycle;
    do begin
      axil_read(REG_STATUS, status);
    end while (!status[0] && cycle - start < 2000);
    if (!status[0] || cycle - start > 560) begin
      fail($sformatf("core ready %0d cycles after reset release", cycle - start));
    end
    aborting = 1'b0;
  endtask

  // Vector file: key, ctx, pdu, run, cnt and stat lines, commands beside a
  // run (bg_read, bg_write, bg_key), a core reset during a run (run_reset)
  // and checks after it (word, slots, stat_abs)
  function automatic byte unsigned hex_digit(byte unsigned character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    return character - "A" + 10;
  endfunction

  function automatic void parse_bytes(input string text, input int length, ref byte unsigned data[$]);
    data.delete();
    for (int i = 0; i < length; i++) begin
      data.push_back({hex_digit(text.getc(2 * i)), 4'h0} | hex_digit(text.getc(2 * i + 1)));
    end
  endfunction

  task automatic run_vectors(input string path);
    int           file;
    int           code;
    string        word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $display("== vectors from %s", path);
    while (1) begin
      code = $fscanf(file, "%s", word);
      if (code != 1) begin
        break;
      end
      if (word.getc(0) == "#") begin
        string rest;
        code = $fgets(rest, file);
      end else if (word == "key") begin
        int slot;
        logic [127:0] key;
        code = $fscanf(file, "%d %h", slot, key);
        install_key(slot, key);
      end else if (word == "ctx") begin
        int index;
        logic [31:0] context_word;
        logic [63:0] counter;
        code = $fscanf(file, "%d %h %h", index, context_word, counter);
        set_context(index, context_word, counter);
      end else if (word == "pdu") begin
        pdu_item item;
        int direction;
        int index;
        logic [15:0] data_id;
        int in_length;
        string in_text;
        int out_length;
        string out_text;
        int error;
        int pass;
        item = new();
        code = $fscanf(file, "%d %d %h %d %s %d %s %d %d", direction, index, data_id, in_length,
                       in_text, out_length, out_text, error, pass);
        item.user = {1'(direction), 9'(index), data_id};
        parse_bytes(in_text, in_length, item.data);
        parse_bytes(out_text, out_length, item.expect_data);
        item.expect_error = 1'(error);
        item.expect_pass  = 1'(pass);
        queued.push_back(item);
      end else if (word == "run") begin
        string mode;
        code = $fscanf(file, "%s", mode);
        fork
          run_queued(mode);
          run_background();
        join
      end else if (word == "run_reset") begin
        int delay;
        code = $fscanf(file, "%d", delay);
        fork
          run_queued("burst");
          reset_core(delay);
        join
      end else if (word == "bg_read" || word == "bg_write" || word == "bg_key") begin
        command_item command;
        command = new();
        command.kind = word.substr(3, word.len() - 1);
        if (word == "bg_read") begin
          code = $fscanf(file, "%d %h %h", command.index, command.low, command.high);
        end else if (word == "bg_write") begin
          code = $fscanf(file, "%d %h", command.index, command.low);
        end else begin
          code = $fscanf(file, "%d %h", command.index, command.key);
        end
        background.push_back(command);
      end else if (word == "word") begin
        int index;
        logic [31:0] expected;
        logic [31:0] value;
        code = $fscanf(file, "%d %h", index, expected);
        axil_write(REG_CTX_INDEX, 32'(index));
        axil_read(REG_CTX_WORD, value);
        if (value != expected) begin
          fail($sformatf("context %0d word %08x, expected %08x", index, value, expected));
        end
      end else if (word == "slots") begin
        logic [31:0] expected_low;
        logic [31:0] expected_high;
        logic [31:0] low_flags;
        logic [31:0] high_flags;
        code = $fscanf(file, "%h %h", expected_low, expected_high);
        axil_read(REG_SLOT_LO, low_flags);
        axil_read(REG_SLOT_HI, high_flags);
        if (low_flags != expected_low || high_flags != expected_high) begin
          fail($sformatf("slot flags %08x %08x, expected %08x %08x", high_flags, low_flags,
                         expected_high, expected_low));
        end
      end else if (word == "stat_abs") begin
        int expected[4];
        int values[4];
        code = $fscanf(file, "%d %d %d %d", expected[0], expected[1], expected[2], expected[3]);
        read_statistics(values);
        if (values != expected) begin
          fail($sformatf("statistics %p, expected %p", values, expected));
        end
      end else if (word == "cnt") begin
        int index;
        logic [63:0] value;
        code = $fscanf(file, "%d %h", index, value);
        check_counter(index, value);
      end else if (word == "stat") begin
        int expected[4];
        code = $fscanf(file, "%d %d %d %d", expected[0], expected[1], expected[2], expected[3]);
        check_statistics(expected);
      end else begin
        fail($sformatf("unknown vector line '%s'", word));
        break;
      end
    end
    $fclose(file);
  endtask

  // CMAC standard, appendix D.1, as one generate PDU and its verify
  task automatic standard_example();
    pdu_item     item;
    logic [63:0] freshness;
    logic [47:0] payload;
    logic [127:0] mac;

    $display("== CMAC standard example");
    freshness = 64'he93d7e117393172a;
    payload   = 48'hbee22e409f96;
    mac       = 128'h070a16b46b4d4144f79bdd9dd04a287c;
    install_key(1, 128'h2b7e151628aed2a6abf7158809cf4f3c);
    set_context(1, 32'h0000_c201, freshness - 64'd1);
    set_context(2, 32'h0000_c201, freshness - 64'd1);

    item = new();
    item.user = {1'b0, 9'd1, 16'h6bc1};
    for (int k = 0; k < 6; k++) item.data.push_back(payload[47 - 8 * k -: 8]);
    item.expect_data = item.data;
    for (int k = 0; k < 8; k++) item.expect_data.push_back(freshness[63 - 8 * k -: 8]);
    for (int k = 0; k < 16; k++) item.expect_data.push_back(mac[127 - 8 * k -: 8]);
    item.expect_pass = 1'b1;
    queued.push_back(item);
    run_queued("idle");
    $display("FIGURE latency_cycles %0d (30-byte generate PDU, last ingress beat to last egress beat)",
             item.last_out_cycle - item.last_in_cycle);
    if (item.last_out_cycle - item.last_in_cycle > 30) begin
      fail("latency above 30 cycles");
    end
    check_counter(1, freshness);

    // Verify the secured PDU, then replay it
    for (int n = 0; n < 2; n++) begin
      pdu_item check_item;
      check_item = new();
      check_item.user = {1'b1, 9'd2, 16'h6bc1};
      check_item.data = item.expect_data;
      check_item.expect_data = item.data;
      check_item.expect_pass = n == 0;
      queued.push_back(check_item);
      run_queued("idle");
      $display("  verify %s: latency %0d cycles", n == 0 ? "pass" : "replay",
               check_item.last_out_cycle - check_item.last_in_cycle);
    end
    check_counter(2, freshness);
  endtask

  // Test sequence
  initial begin
    string       path;
    logic [31:0] status;
    longint      start;

    // Pulse the core reset twice: a two-state simulator that starts every
    // register at 0 sees no falling reset edge at power-up, so the gated
    // engine registers are reset only by the second pulse
    $display("== reset");
    repeat (12) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    do begin
      axil_read(REG_STATUS, status);
    end while (!status[0] && cycle - start < 2000);
    $display("  core ready %0d cycles after reset release", cycle - start);
    if (!status[0]) begin
      fail("core never became ready");
    end

    standard_example();

    if ($value$plusargs("vectors=%s", path)) begin
      read_statistics(statistics_base);
      run_vectors(path);
    end else begin
      fail("no +vectors=FILE given");
    end

    if (failures == 0 && checked_pdus > 0) begin
      $display("%0d PDUs checked", checked_pdus);
      $display("BENCH PASS");
    end else begin
      $display("%0d PDUs checked, %0d errors", checked_pdus, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd8 * TIMEOUT_CYCLES * 10);
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
