// Control unit testbench
`timescale 1ns / 1ps

module control_tb;

  localparam int CLEAR_CYCLES = 512;
  localparam int TIMEOUT_ACLK = 2000;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_CTX_INDEX     = 12'h008;
  localparam logic [11:0] ADDR_CTX_WORD      = 12'h00c;
  localparam logic [11:0] ADDR_FRESH_LO      = 12'h010;
  localparam logic [11:0] ADDR_FRESH_HI      = 12'h014;
  localparam logic [11:0] ADDR_KEY_SLOT      = 12'h018;
  localparam logic [11:0] ADDR_KEY_CMD       = 12'h01c;
  localparam logic [11:0] ADDR_KEY_W0        = 12'h020;
  localparam logic [11:0] ADDR_SLOT_LO       = 12'h030;
  localparam logic [11:0] ADDR_SLOT_HI       = 12'h034;
  localparam logic [11:0] ADDR_CNT_GENERATED = 12'h040;

  localparam logic [31:0] BLOCK_ID = 32'h5343_0100;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2:0] OP_CTX_READ    = 3'd0;
  localparam logic [2:0] OP_CTX_WRITE   = 3'd1;
  localparam logic [2:0] OP_FRESH_READ  = 3'd2;
  localparam logic [2:0] OP_FRESH_WRITE = 3'd3;
  localparam logic [2:0] OP_KEY_INSTALL = 3'd4;
  localparam logic [2:0] OP_SLOT_READ   = 3'd5;
  localparam logic [2:0] OP_STAT_READ   = 3'd6;

  localparam logic [127:0] ALL_BITS  = {128{1'b1}};
  localparam logic [127:0] LOW_WORD  = {96'd0, 32'hffff_ffff};
  localparam logic [127:0] LOW_TWO   = {64'd0, 64'hffff_ffff_ffff_ffff};
  localparam logic [127:0] NO_BITS   = '0;

  // Clocks with aligned rising edges
  logic clk  = 1'b0;
  logic aclk = 1'b0;

  // Drive both clocks from one process, so that every process woken by a
  // common rising edge sees the values from before that edge
  initial forever begin
    #4;
    clk  = 1'b1;
    aclk = ~aclk;
    #4;
    clk  = 1'b0;
  end

  // Resets
  logic aresetn = 1'b0;
  logic rst_n   = 1'b0;
  logic aresetn_sync;
  logic core_rst_n;

  reset_sync u_areset_sync (
    .clk         (aclk),
    .reset_n_in  (aresetn),
    .test_mode   (1'b0),
    .reset_n_out (aresetn_sync)
  );

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_rst_n)
  );

  // Device under test
  logic [11:0]  awaddr  = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata   = '0;
  logic [3:0]   wstrb   = '0;
  logic         wvalid  = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready  = 1'b0;
  logic [11:0]  araddr  = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready  = 1'b0;
  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic [8:0]   cmd_index;
  logic [127:0] cmd_wdata;
  logic         cmd_done      = 1'b0;
  logic [63:0]  cmd_rdata     = '0;
  logic         core_ready    = 1'b0;
  logic         cmd_busy_core = 1'b0;

  control u_control (
    .aclk          (aclk),
    .aresetn_sync  (aresetn_sync),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .awaddr        (awaddr),
    .awvalid       (awvalid),
    .awready       (awready),
    .wdata         (wdata),
    .wstrb         (wstrb),
    .wvalid        (wvalid),
    .wready        (wready),
    .bresp         (bresp),
    .bvalid        (bvalid),
    .bready        (bready),
    .araddr        (araddr),
    .arvalid       (arvalid),
    .arready       (arready),
    .rdata         (rdata),
    .rresp         (rresp),
    .rvalid        (rvalid),
    .rready        (rready),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .core_ready    (core_ready),
    .cmd_busy_core (cmd_busy_core)
  );

  logic [255:0] pt_in_data  = '0;
  logic [15:0]  pt_in_side  = '0;
  logic [255:0] pt_out_data;
  logic [15:0]  pt_out_side;

  pass_through u_pass_through (
    .clk      (clk),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_side (pt_out_side)
  );

  // Error reporting
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0d ns: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // Core responder
  typedef enum logic [2:0] {CORE_CLEAR, CORE_IDLE, CORE_WAIT, CORE_RUN, CORE_DONE} core_state_t;

  core_state_t  core_state  = CORE_CLEAR;
  int           core_count  = 0;
  int           take_delay  = 0;
  int           run_latency = 2;
  logic [31:0]  ctx_memory [512];
  logic [63:0]  fresh_memory [512];
  logic [127:0] key_memory [64];
  logic [63:0]  slot_flags = '0;
  logic [31:0]  statistics [4];
  logic [2:0]   taken_op;
  logic [8:0]   taken_index;
  logic [127:0] taken_wdata;
  logic [2:0]   last_op;
  logic [8:0]   last_index;
  logic [127:0] last_wdata;
  int           executed   = 0;
  int           withdrawn  = 0;
  int           abandoned  = 0;
  int           clears     = 0;
  logic [31:0]  marker     = '0;
  int           marker_writes = 0;
  logic [8:0]   marker_index  = '0;
  int           marker_reads  = 0;
  logic         done_next;
  logic         busy_next;
  logic         ready_next;
  logic [63:0]  rdata_next;

  initial begin
    for (int i = 0; i < 512; i++) begin
      ctx_memory[i]   = $urandom;
      fresh_memory[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < 64; i++) key_memory[i] = '0;
    for (int i = 0; i < 4; i++) statistics[i] = '0;
  end

  task automatic take_command();
    taken_op      = cmd_op;
    taken_index   = cmd_index;
    taken_wdata   = cmd_wdata;
    core_count    = run_latency;
    core_state    = CORE_RUN;
    busy_next     = 1'b1;
  endtask

  task automatic execute_command();
    logic [63:0] result;
    result = {$urandom, $urandom};
    case (taken_op)
      OP_CTX_READ: begin
        result[31:0] = ctx_memory[taken_index];
        if (taken_index == marker_index) marker_reads++;
      end
      OP_CTX_WRITE: begin
        ctx_memory[taken_index] = taken_wdata[31:0];
        if (taken_wdata[31:0] == marker) marker_writes++;
      end
      OP_FRESH_READ:  result = fresh_memory[taken_index];
      OP_FRESH_WRITE: fresh_memory[taken_index] = taken_wdata[63:0];
      OP_KEY_INSTALL: begin
        key_memory[taken_index[5:0]] = taken_wdata;
        slot_flags[taken_index[5:0]] = 1'b1;
      end
      OP_SLOT_READ:   result = slot_flags;
      OP_STAT_READ:   result[31:0] = statistics[taken_index[1:0]];
      default:        fail($sformatf("unknown command code %0d", taken_op));
    endcase
    last_op    = taken_op;
    last_index = taken_index;
    last_wdata = taken_wdata;
    executed++;
    done_next  = 1'b1;
    rdata_next = result;
    busy_next  = 1'b0;
    core_state = CORE_DONE;
  endtask

  // Take, run and answer commands, and clear the table after reset. Every
  // input of the device changes 1 ns after the clock edge, away from the edge.
  always @(posedge clk) begin
    done_next  = cmd_done;
    busy_next  = cmd_busy_core;
    ready_next = core_ready;
    rdata_next = {$urandom, $urandom};
    if (!core_rst_n) begin
      if (core_state == CORE_RUN) abandoned++;
      core_state = CORE_CLEAR;
      core_count = 0;
      slot_flags = '0;
      for (int i = 0; i < 4; i++) statistics[i] = '0;
      ready_next = 1'b0;
      done_next  = 1'b0;
      busy_next  = 1'b0;
    end else begin
      case (core_state)
        CORE_CLEAR: begin
          ctx_memory[core_count] = '0;
          core_count++;
          if (core_count == CLEAR_CYCLES) begin
            clears++;
            ready_next = 1'b1;
            core_state = CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (cmd_valid) begin
            if (take_delay == 0) begin
              take_command();
            end else begin
              core_count = take_delay;
              core_state = CORE_WAIT;
            end
          end
        end
        CORE_WAIT: begin
          if (!cmd_valid) begin
            withdrawn++;
            core_state = CORE_IDLE;
          end else begin
            core_count--;
            if (core_count == 0) take_command();
          end
        end
        CORE_RUN: begin
          if (cmd_op !== taken_op || cmd_index !== taken_index || cmd_wdata !== taken_wdata)
            fail("command fields changed while the core held the command");
          core_count--;
          if (core_count == 0) execute_command();
        end
        CORE_DONE: begin
          done_next  = 1'b0;
          core_state = CORE_IDLE;
        end
        default: ;
      endcase
    end
    #1;
    cmd_done      = done_next;
    cmd_busy_core = busy_next;
    core_ready    = ready_next;
    cmd_rdata     = rdata_next;
  end

  // Command interface rules
  logic         done_before  = 1'b0;
  logic         valid_before = 1'b0;
  logic [139:0] fields_before;

  always @(posedge clk) begin
    if (done_before && cmd_valid)
      fail("cmd_valid high in the cycle after cmd_done");
    if (valid_before && cmd_valid && {cmd_op, cmd_index, cmd_wdata} !== fields_before)
      fail("command fields changed while cmd_valid was high");
    if (!valid_before && cmd_valid && core_rst_n && !core_ready)
      fail("command raised during the table clear");
    done_before   <= cmd_done;
    valid_before  <= cmd_valid;
    fields_before <= {cmd_op, cmd_index, cmd_wdata};
  end

  // AXI rules: ready and valid low in reset, responses held until taken
  logic        b_held_before = 1'b0;
  logic [1:0]  bresp_before;
  logic        r_held_before = 1'b0;
  logic [33:0] r_before;
  int          reset_cycles_checked = 0;
  logic        reset_reached = 1'b0;

  // Skip the first edge, which meets the flops before the reset has reached them
  always @(posedge clk) begin
    if (!aresetn_sync && $time > 4) begin
      reset_cycles_checked++;
      if (awready || wready || arready || bvalid || rvalid)
        fail("AXI ready or valid high while the control reset is asserted");
    end
  end

  // Start once the power-on reset has reached the device
  always @(posedge aclk) begin
    if (aresetn_sync && b_held_before && (!bvalid || bresp !== bresp_before))
      fail("B response dropped or changed before bready");
    if (aresetn_sync && r_held_before && (!rvalid || {rresp, rdata} !== r_before))
      fail("R response dropped or changed before rready");
    if (!aresetn_sync) reset_reached <= 1'b1;
    b_held_before <= reset_reached && bvalid && !bready;
    bresp_before  <= bresp;
    r_held_before <= reset_reached && rvalid && !rready;
    r_before      <= {rresp, rdata};
  end

  // Pass-through: output equals the input of two clk cycles earlier
  logic [271:0] pt_history [2];
  int           pt_filled  = 0;
  int           pt_checked = 0;

  always @(posedge clk) begin
    logic [271:0] next_input;
    if (pt_filled >= 2) begin
      pt_checked++;
      if ({pt_out_side, pt_out_data} !== pt_history[1])
        fail("pass-through output differs from the input of two cycles earlier");
    end else begin
      pt_filled++;
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = {pt_in_side, pt_in_data};
    for (int i = 0; i < 17; i++) next_input[16 * i +: 16] = 16'($urandom);
    #1;
    pt_in_data = next_input[255:0];
    pt_in_side = next_input[271:256];
  end

  // Count cycles in which a read and a write both wait for the core
  int contention = 0;

  always @(posedge aclk) begin
    if ((u_control.grant_read || u_control.grant_write)
        && u_control.read_waiting && u_control.read_core
        && u_control.write_waiting && u_control.write_core)
      contention++;
  end

  // AXI master
  int max_delay = 2;

  function automatic int random_delay();
    return $urandom_range(max_delay, 0);
  endfunction

  // The master samples the device on aclk edges and drives it 1 ns later
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int aw_delay, input int w_delay,
                           input int b_delay, output logic [1:0] response, output bit aborted);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    bit answered      = 1'b0;
    int cycles        = 0;
    response = 2'bxx;
    aborted  = 1'b0;

    fork
      begin
        int waited = 0;
        repeat (aw_delay) @(posedge aclk);
        #1;
        awaddr  = address;
        awvalid = 1'b1;
        do begin
          @(posedge aclk);
          address_taken = awready;
          waited++;
        end while (!address_taken && aresetn && waited < TIMEOUT_ACLK);
        #1;
        awvalid = 1'b0;
        if (!address_taken && aresetn)
          fail($sformatf("write address %03h not accepted", address));
      end
      begin
        int waited = 0;
        repeat (w_delay) @(posedge aclk);
        #1;
        wdata  = data;
        wstrb  = strobe;
        wvalid = 1'b1;
        do begin
          @(posedge aclk);
          data_taken = wready;
          waited++;
        end while (!data_taken && aresetn && waited < TIMEOUT_ACLK);
        #1;
        wvalid = 1'b0;
        if (!data_taken && aresetn)
          fail($sformatf("write data for %03h not accepted", address));
      end
    join

    if (!address_taken || !data_taken) begin
      aborted = 1'b1;
      return;
    end

    repeat (b_delay) @(posedge aclk);
    #1;
    bready = 1'b1;
    do begin
      @(posedge aclk);
      answered = bvalid;
      response = bresp;
      cycles++;
    end while (!answered && aresetn && cycles < TIMEOUT_ACLK);
    #1;
    bready = 1'b0;
    if (!answered) begin
      response = 2'bxx;
      aborted  = 1'b1;
      if (aresetn) fail($sformatf("write to %03h got no response", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int ar_delay, input int r_delay,
                          output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    bit address_taken = 1'b0;
    bit answered      = 1'b0;
    int cycles        = 0;
    data     = 'x;
    response = 2'bxx;
    aborted  = 1'b0;

    repeat (ar_delay) @(posedge aclk);
    #1;
    araddr  = address;
    arvalid = 1'b1;
    do begin
      @(posedge aclk);
      address_taken = arready;
      cycles++;
    end while (!address_taken && aresetn && cycles < TIMEOUT_ACLK);
    #1;
    arvalid = 1'b0;
    if (!address_taken) begin
      aborted = 1'b1;
      if (aresetn) fail($sformatf("read address %03h not accepted", address));
      return;
    end

    repeat (r_delay) @(posedge aclk);
    #1;
    rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge aclk);
      answered = rvalid;
      data     = rdata;
      response = rresp;
      cycles++;
    end while (!answered && aresetn && cycles < TIMEOUT_ACLK);
    #1;
    rready = 1'b0;
    if (!answered) begin
      data     = 'x;
      response = 2'bxx;
      aborted  = 1'b1;
      if (aresetn) fail($sformatf("read of %03h got no response", address));
    end
  endtask

  // Single channel steps for pipelined traffic
  task automatic send_write_address(input logic [11:0] address);
    bit taken  = 1'b0;
    int waited = 0;
    #1;
    awaddr  = address;
    awvalid = 1'b1;
    do begin
      @(posedge aclk);
      taken = awready;
      waited++;
    end while (!taken && waited < TIMEOUT_ACLK);
    #1;
    awvalid = 1'b0;
    if (!taken) fail($sformatf("pipelined write address %03h not accepted", address));
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
    bit taken  = 1'b0;
    int waited = 0;
    #1;
    wdata  = data;
    wstrb  = strobe;
    wvalid = 1'b1;
    do begin
      @(posedge aclk);
      taken = wready;
      waited++;
    end while (!taken && waited < TIMEOUT_ACLK);
    #1;
    wvalid = 1'b0;
    if (!taken) fail($sformatf("pipelined write data %08h not accepted", data));
  endtask

  task automatic take_write_response(input int delay, output logic [1:0] response);
    bit answered = 1'b0;
    int waited   = 0;
    repeat (delay) @(posedge aclk);
    #1;
    bready = 1'b1;
    do begin
      @(posedge aclk);
      answered = bvalid;
      response = bresp;
      waited++;
    end while (!answered && waited < TIMEOUT_ACLK);
    #1;
    bready = 1'b0;
    if (!answered) begin
      response = 2'bxx;
      fail("pipelined write got no response");
    end
  endtask

  task automatic send_read_address(input logic [11:0] address);
    bit taken  = 1'b0;
    int waited = 0;
    #1;
    araddr  = address;
    arvalid = 1'b1;
    do begin
      @(posedge aclk);
      taken = arready;
      waited++;
    end while (!taken && waited < TIMEOUT_ACLK);
    #1;
    arvalid = 1'b0;
    if (!taken) fail($sformatf("pipelined read address %03h not accepted", address));
  endtask

  task automatic take_read_response(input int delay, output logic [31:0] data,
                                    output logic [1:0] response);
    bit answered = 1'b0;
    int waited   = 0;
    repeat (delay) @(posedge aclk);
    #1;
    rready = 1'b1;
    do begin
      @(posedge aclk);
      answered = rvalid;
      data     = rdata;
      response = rresp;
      waited++;
    end while (!answered && waited < TIMEOUT_ACLK);
    #1;
    rready = 1'b0;
    if (!answered) begin
      response = 2'bxx;
      fail("pipelined read got no response");
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, strobe, random_delay(), random_delay(), random_delay(),
              response, aborted);
    check(!aborted && response === expected,
          $sformatf("write %08h to %03h strobe %b: response %b, expected %b",
                    data, address, strobe, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    axi_read(address, random_delay(), random_delay(), data, response, aborted);
    check(!aborted && response === expected && data === expected_data,
          $sformatf("read of %03h: %08h response %b, expected %08h response %b",
                    address, data, response, expected_data, expected));
  endtask

  function automatic void expect_command(int prior, logic [2:0] op, logic [8:0] index,
                                         logic [127:0] value, logic [127:0] mask, string what);
    check(executed == prior + 1,
          $sformatf("%s: %0d commands executed, expected 1", what, executed - prior));
    check(last_op === op && last_index === index && ((last_wdata ^ value) & mask) === NO_BITS,
          $sformatf("%s: command %0d index %0d data %032h, expected %0d index %0d data %032h",
                    what, last_op, last_index, last_wdata, op, index, value));
  endfunction

  function automatic void expect_no_command(int prior, string what);
    check(executed == prior,
          $sformatf("%s: %0d commands executed, expected none", what, executed - prior));
  endfunction

  task automatic wait_core_ready();
    int cycles = 0;
    while (!(core_ready && u_control.core_is_ready) && cycles < 4 * TIMEOUT_ACLK) begin
      @(posedge aclk);
      cycles++;
    end
    check(core_ready === 1'b1, "core did not become ready");
  endtask

  task automatic wait_quiet();
    int cycles = 0;
    while ((core_state != CORE_IDLE || cmd_valid || cmd_done || cmd_busy_core
            || u_control.acknowledge_q || bvalid || rvalid) && cycles < TIMEOUT_ACLK) begin
      @(posedge aclk);
      cycles++;
    end
    check(cycles < TIMEOUT_ACLK, "command interface did not return to idle");
    repeat (2) @(posedge aclk);
  endtask

  task automatic pulse_control_reset(input int length);
    #1;
    aresetn = 1'b0;
    repeat (length) @(posedge aclk);
    #1;
    aresetn = 1'b1;
  endtask

  // Return at the edge that releases the control reset, so that an access
  // started now is presented in the first cycle out of reset
  task automatic wait_control_reset_release();
    int cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (!(u_areset_sync.stage1 && !aresetn_sync) && cycles < TIMEOUT_ACLK);
    check(cycles < TIMEOUT_ACLK, "control reset release not seen");
  endtask

  // Registers and their commands
  task automatic test_registers();
    logic [31:0]  value;
    logic [63:0]  counter;
    logic [127:0] key;
    int           prior;

    $display("[registers] ID, STATUS, CTX_INDEX, KEY_SLOT");
    read_expect(ADDR_ID, BLOCK_ID, OKAY);
    read_expect(12'h003, BLOCK_ID, OKAY);
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    read_expect(ADDR_CTX_INDEX, 32'h0, OKAY);
    write_expect(ADDR_CTX_INDEX, 32'hffff_ffff, OKAY);
    read_expect(ADDR_CTX_INDEX, 32'h1ff, OKAY);
    write_expect(ADDR_CTX_INDEX | 12'h3, 32'h0000_0123, OKAY);
    read_expect(ADDR_CTX_INDEX, 32'h123, OKAY);
    read_expect(ADDR_KEY_SLOT, 32'h0, OKAY);
    write_expect(ADDR_KEY_SLOT, 32'hffff_ffff, OKAY);
    read_expect(ADDR_KEY_SLOT, 32'h3f, OKAY);
    write_expect(ADDR_KEY_SLOT, 32'h0000_0015, OKAY);
    read_expect(ADDR_KEY_SLOT, 32'h15, OKAY);

    $display("[registers] CTX_WORD");
    value = $urandom;
    prior = executed;
    write_expect(ADDR_CTX_WORD, value, OKAY);
    expect_command(prior, OP_CTX_WRITE, 9'h123, {96'd0, value}, LOW_WORD, "CTX_WORD write");
    check(ctx_memory[9'h123] === value, "CTX_WORD write did not reach the context table");
    prior = executed;
    read_expect(ADDR_CTX_WORD, value, OKAY);
    expect_command(prior, OP_CTX_READ, 9'h123, NO_BITS, NO_BITS, "CTX_WORD read");

    $display("[registers] FRESH_LO and FRESH_HI");
    counter = {$urandom, $urandom};
    prior   = executed;
    write_expect(ADDR_FRESH_LO, counter[31:0], OKAY);
    expect_no_command(prior, "FRESH_LO write");
    write_expect(ADDR_FRESH_HI, counter[63:32], OKAY);
    expect_command(prior, OP_FRESH_WRITE, 9'h123, {64'd0, counter}, LOW_TWO, "FRESH_HI write");
    check(fresh_memory[9'h123] === counter, "FRESH_HI write did not reach the counter");
    counter = {$urandom, $urandom};
    fresh_memory[9'h123] = counter;
    prior = executed;
    read_expect(ADDR_FRESH_LO, counter[31:0], OKAY);
    expect_command(prior, OP_FRESH_READ, 9'h123, NO_BITS, NO_BITS, "FRESH_LO read");
    fresh_memory[9'h123] = ~counter;
    prior = executed;
    read_expect(ADDR_FRESH_HI, counter[63:32], OKAY);
    read_expect(ADDR_FRESH_HI, counter[63:32], OKAY);
    expect_no_command(prior, "FRESH_HI read");

    $display("[registers] KEY_W0 to KEY_W3, KEY_CMD");
    key = {$urandom, $urandom, $urandom, $urandom};
    prior = executed;
    for (int i = 0; i < 4; i++)
      write_expect(ADDR_KEY_W0 + 12'(4 * i), key[127 - 32 * i -: 32], OKAY);
    for (int i = 0; i < 4; i++)
      read_expect(ADDR_KEY_W0 + 12'(4 * i), 32'h0, OKAY);
    read_expect(ADDR_KEY_CMD, 32'h0, OKAY);
    write_expect(ADDR_KEY_CMD, 32'h0, OKAY);
    write_expect(ADDR_KEY_CMD, 32'hffff_fffe, OKAY);
    expect_no_command(prior, "key staging, KEY_CMD write of 0");
    write_expect(ADDR_KEY_CMD, 32'h1, OKAY);
    expect_command(prior, OP_KEY_INSTALL, 9'h015, key, ALL_BITS, "KEY_CMD write of 1");
    check(key_memory[6'h15] === key, "key install did not reach the key slot");
    write_expect(ADDR_KEY_SLOT, 32'h0000_0021, OKAY);
    prior = executed;
    write_expect(ADDR_KEY_CMD, 32'h3, OKAY);
    expect_command(prior, OP_KEY_INSTALL, 9'h021, key, ALL_BITS, "KEY_CMD write of 3");

    $display("[registers] SLOT_LO, SLOT_HI and statistics");
    slot_flags = {$urandom, $urandom};
    prior = executed;
    read_expect(ADDR_SLOT_LO, slot_flags[31:0], OKAY);
    expect_command(prior, OP_SLOT_READ, 9'h0, NO_BITS, NO_BITS, "SLOT_LO read");
    prior = executed;
    read_expect(ADDR_SLOT_HI, slot_flags[63:32], OKAY);
    expect_command(prior, OP_SLOT_READ, 9'h0, NO_BITS, NO_BITS, "SLOT_HI read");
    for (int i = 0; i < 4; i++) statistics[i] = $urandom;
    for (int i = 0; i < 4; i++) begin
      prior = executed;
      read_expect(ADDR_CNT_GENERATED + 12'(4 * i), statistics[i], OKAY);
      expect_command(prior, OP_STAT_READ, 9'(i), NO_BITS, NO_BITS, "statistics read");
    end
  endtask

  // Refused accesses
  task automatic test_errors();
    logic [3:0]  strobes [5] = '{4'b0000, 4'b0111, 4'b1110, 4'b0001, 4'b1011};
    logic [11:0] writable [10] = '{ADDR_CTX_INDEX, ADDR_CTX_WORD, ADDR_FRESH_LO, ADDR_FRESH_HI,
                                   ADDR_KEY_SLOT, ADDR_KEY_CMD, 12'h020, 12'h024, 12'h028, 12'h02c};
    logic [11:0] read_only [8] = '{ADDR_ID, ADDR_STATUS, ADDR_SLOT_LO, ADDR_SLOT_HI,
                                   12'h040, 12'h044, 12'h048, 12'h04c};
    logic [11:0] unmapped [7] = '{12'h038, 12'h03c, 12'h050, 12'h054, 12'h100, 12'h7f0, 12'hffc};
    logic [31:0]  staged_low;
    logic [127:0] key;
    logic [31:0]  word;
    int           prior;

    $display("[errors] partial strobes");
    write_expect(ADDR_CTX_INDEX, 32'h0000_0042, OKAY);
    write_expect(ADDR_KEY_SLOT, 32'h0000_0007, OKAY);
    staged_low = $urandom;
    write_expect(ADDR_FRESH_LO, staged_low, OKAY);
    key = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++)
      write_expect(ADDR_KEY_W0 + 12'(4 * i), key[127 - 32 * i -: 32], OKAY);
    word = ctx_memory[9'h042];
    prior = executed;
    foreach (writable[i])
      foreach (strobes[j])
        write_expect(writable[i], 32'hffff_ffff, SLVERR, strobes[j]);
    expect_no_command(prior, "partial-strobe writes");
    check(ctx_memory[9'h042] === word, "partial-strobe write changed the context word");
    read_expect(ADDR_CTX_INDEX, 32'h42, OKAY);
    read_expect(ADDR_KEY_SLOT, 32'h7, OKAY);
    prior = executed;
    write_expect(ADDR_FRESH_HI, 32'h5a5a_0001, OKAY);
    expect_command(prior, OP_FRESH_WRITE, 9'h042, {64'd0, 32'h5a5a_0001, staged_low}, LOW_TWO,
                   "FRESH_HI after refused writes");
    prior = executed;
    write_expect(ADDR_KEY_CMD, 32'h1, OKAY);
    expect_command(prior, OP_KEY_INSTALL, 9'h007, key, ALL_BITS, "KEY_CMD after refused writes");

    $display("[errors] writes to read-only and unmapped addresses");
    prior = executed;
    foreach (read_only[i]) write_expect(read_only[i], 32'hffff_ffff, SLVERR);
    foreach (unmapped[i]) write_expect(unmapped[i], 32'hffff_ffff, SLVERR);
    expect_no_command(prior, "refused writes");
    read_expect(ADDR_ID, BLOCK_ID, OKAY);
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    read_expect(ADDR_CTX_INDEX, 32'h42, OKAY);

    $display("[errors] reads of unmapped addresses");
    prior = executed;
    foreach (unmapped[i]) read_expect(unmapped[i], 32'h0, SLVERR);
    expect_no_command(prior, "unmapped reads");
  endtask

  // Channel orders and stalls
  task automatic test_handshakes();
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    int          prior;
    int          delays [3][3] = '{'{0, 4, 0}, '{4, 0, 0}, '{0, 0, 5}};

    $display("[handshakes] AW before W, W before AW, B and R stalls");
    foreach (delays[i]) begin
      axi_write(ADDR_CTX_INDEX, 32'(100 + i), 4'hf, delays[i][0], delays[i][1], delays[i][2],
                response, aborted);
      check(!aborted && response === OKAY, "local write with skewed channels");
      read_expect(ADDR_CTX_INDEX, 32'(100 + i), OKAY);
      prior = executed;
      axi_write(ADDR_CTX_WORD, 32'(200 + i), 4'hf, delays[i][0], delays[i][1], delays[i][2],
                response, aborted);
      check(!aborted && response === OKAY, "core write with skewed channels");
      expect_command(prior, OP_CTX_WRITE, 9'(100 + i), {96'd0, 32'(200 + i)}, LOW_WORD,
                     "core write with skewed channels");
      axi_read(ADDR_CTX_WORD, delays[i][0], delays[i][2], data, response, aborted);
      check(!aborted && response === OKAY && data === 32'(200 + i), "core read with R stall");
    end
  endtask

  // Back-to-back accesses with no idle cycles between them
  task automatic test_back_to_back();
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] values [8];
    bit          aborted;
    int          prior;

    $display("[back-to-back] writes");
    prior = executed;
    for (int i = 0; i < 8; i++) begin
      values[i] = $urandom;
      axi_write(ADDR_CTX_INDEX, 32'(300 + i), 4'hf, 0, 0, 0, response, aborted);
      check(!aborted && response === OKAY, "back-to-back local write");
      axi_write(ADDR_CTX_WORD, values[i], 4'hf, 0, 0, 0, response, aborted);
      check(!aborted && response === OKAY, "back-to-back core write");
    end
    check(executed == prior + 8, "back-to-back writes: wrong number of commands");
    for (int i = 0; i < 8; i++)
      check(ctx_memory[300 + i] === values[i], $sformatf("back-to-back write %0d lost", i));

    $display("[back-to-back] reads");
    for (int i = 0; i < 8; i++) begin
      axi_write(ADDR_CTX_INDEX, 32'(300 + i), 4'hf, 0, 0, 0, response, aborted);
      axi_read(ADDR_CTX_WORD, 0, 0, data, response, aborted);
      check(!aborted && response === OKAY && data === values[i], "back-to-back core read");
      axi_read(ADDR_ID, 0, 0, data, response, aborted);
      check(!aborted && response === OKAY && data === BLOCK_ID, "back-to-back local read");
      axi_read(ADDR_CTX_INDEX, 0, 0, data, response, aborted);
      check(!aborted && response === OKAY && data === 32'(300 + i), "back-to-back index read");
    end
  endtask

  // New addresses sent while earlier responses are still held back
  task automatic test_pipelined();
    logic [11:0] write_addresses [4] = '{ADDR_CTX_INDEX, ADDR_CTX_WORD, ADDR_KEY_SLOT, ADDR_ID};
    logic [31:0] write_data [4]      = '{32'h0000_0066, 32'h1234_5678, 32'h0000_0009, 32'hffff_ffff};
    logic [1:0]  write_expected [4]  = '{OKAY, OKAY, OKAY, SLVERR};
    logic [11:0] read_addresses [4]  = '{ADDR_ID, ADDR_CTX_INDEX, ADDR_CTX_WORD, 12'h038};
    logic [31:0] read_expected [4]   = '{BLOCK_ID, 32'h66, 32'h1234_5678, 32'h0};
    logic [1:0]  read_resp_expected [4] = '{OKAY, OKAY, OKAY, SLVERR};
    logic [1:0]  responses [4];
    logic [31:0] values [4];
    int          prior;

    $display("[pipelined] four writes, then four reads, with the first response held back");
    prior = executed;
    fork
      foreach (write_addresses[i]) send_write_address(write_addresses[i]);
      foreach (write_data[i]) send_write_data(write_data[i], 4'hf);
      foreach (responses[i]) take_write_response(i == 0 ? 6 : 0, responses[i]);
    join
    foreach (responses[i])
      check(responses[i] === write_expected[i],
            $sformatf("pipelined write %0d: response %b", i, responses[i]));
    expect_command(prior, OP_CTX_WRITE, 9'h066, {96'd0, 32'h1234_5678}, LOW_WORD,
                   "pipelined core write");
    read_expect(ADDR_KEY_SLOT, 32'h9, OKAY);

    fork
      foreach (read_addresses[i]) send_read_address(read_addresses[i]);
      foreach (values[i]) take_read_response(i == 0 ? 6 : 0, values[i], responses[i]);
    join
    foreach (values[i])
      check(values[i] === read_expected[i] && responses[i] === read_resp_expected[i],
            $sformatf("pipelined read %0d: %08h response %b", i, values[i], responses[i]));
  endtask

  // A read and a write competing for the core
  task automatic test_parallel();
    logic [31:0] last_value = '0;
    int          prior;
    int          reads_done = 0;

    $display("[parallel] concurrent core reads and writes");
    write_expect(ADDR_CTX_INDEX, 32'h0000_0007, OKAY);
    slot_flags = {$urandom, $urandom};
    for (int i = 0; i < 4; i++) statistics[i] = $urandom;
    prior = executed;
    contention = 0;
    for (int round = 0; round < 2; round++) begin
      max_delay = round;
      fork
        for (int i = 0; i < 40; i++) begin
          last_value = $urandom;
          write_expect(ADDR_CTX_WORD, last_value, OKAY);
        end
        for (int i = 0; i < 40; i++) begin
          int which = $urandom_range(5, 0);
          if (which < 4)
            read_expect(ADDR_CNT_GENERATED + 12'(4 * which), statistics[which], OKAY);
          else if (which == 4)
            read_expect(ADDR_SLOT_LO, slot_flags[31:0], OKAY);
          else
            read_expect(ADDR_SLOT_HI, slot_flags[63:32], OKAY);
          reads_done++;
        end
      join
    end
    max_delay = 2;
    check(executed == prior + 160,
          $sformatf("parallel: %0d commands executed, expected 160", executed - prior));
    check(ctx_memory[7] === last_value, "parallel: last context word write lost");
    check(contention > 0, "parallel: no cycle had a read and a write waiting together");
    $display("[parallel] %0d reads, %0d cycles with both channels waiting", reads_done, contention);
  endtask

  // STATUS while a command is in the core
  task automatic test_status_pending();
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    int          saved = run_latency;

    $display("[status] command pending bit");
    run_latency = 60;
    fork
      write_expect(ADDR_CTX_WORD, 32'h600d_0001, OKAY);
      begin
        repeat (8) @(posedge aclk);
        axi_read(ADDR_STATUS, 0, 0, data, response, aborted);
        check(!aborted && response === OKAY && data === 32'h3,
              $sformatf("STATUS during a command: %08h", data));
      end
    join
    run_latency = saved;
    read_expect(ADDR_STATUS, 32'h1, OKAY);
  endtask

  // Core reset around commands
  task automatic test_core_reset();
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    int          prior;
    int          abandoned_before;
    int          saved = run_latency;
    time         issued;
    time         ready_time;

    $display("[core reset] during a pending command");
    write_expect(ADDR_CTX_INDEX, 32'h0000_0033, OKAY);
    run_latency      = 100;
    prior            = executed;
    abandoned_before = abandoned;
    fork
      write_expect(ADDR_CTX_WORD, 32'hdead_0033, SLVERR);
      begin
        repeat (10) @(posedge aclk);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
      end
    join
    expect_no_command(prior, "write cut by core reset");
    check(abandoned == abandoned_before + 1, "core reset did not meet a running command");
    run_latency = saved;

    $display("[core reset] accesses while the core is in reset");
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    write_expect(ADDR_CTX_INDEX, 32'h0000_0034, OKAY);
    read_expect(ADDR_CTX_INDEX, 32'h34, OKAY);
    prior = executed;
    write_expect(ADDR_CTX_WORD, 32'h1, SLVERR);
    write_expect(ADDR_FRESH_HI, 32'h1, SLVERR);
    write_expect(ADDR_KEY_CMD, 32'h1, SLVERR);
    write_expect(ADDR_KEY_CMD, 32'h0, OKAY);
    read_expect(ADDR_CTX_WORD, 32'h0, SLVERR);
    read_expect(ADDR_FRESH_LO, 32'h0, SLVERR);
    read_expect(ADDR_SLOT_LO, 32'h0, SLVERR);
    read_expect(ADDR_SLOT_HI, 32'h0, SLVERR);
    read_expect(ADDR_CNT_GENERATED + 12'h8, 32'h0, SLVERR);
    read_expect(ADDR_ID, BLOCK_ID, OKAY);
    expect_no_command(prior, "core accesses in core reset");

    $display("[core reset] access in the first cycle after the release");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    do @(posedge clk); while (!(u_reset_sync.stage1 && !core_rst_n));
    prior = executed;
    issued = $time;
    axi_read(ADDR_CTX_WORD, 0, 0, data, response, aborted);
    if (response === SLVERR) begin
      check(!aborted && data === 32'h0, "first read after core reset: refused with data");
      expect_no_command(prior, "first read after core reset, refused");
      $display("[core reset] first read refused while the release crossed to aclk");
    end else begin
      check(!aborted && response === OKAY && data === 32'h0 && clears > 0,
            "first read after core reset: wrong answer");
      expect_command(prior, OP_CTX_READ, 9'h034, NO_BITS, NO_BITS, "first read after core reset");
      $display("[core reset] first read waited %0d ns for the table clear", $time - issued);
    end

    $display("[core reset] access during the table clear");
    #1;
    rst_n = 1'b0;
    repeat (8) @(posedge aclk);
    #1;
    rst_n = 1'b1;
    repeat (12) @(posedge aclk);
    check(!core_ready, "table clear ended too early for this test");
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    prior      = executed;
    contention = 0;
    issued     = $time;
    fork
      write_expect(ADDR_CTX_WORD, 32'hc1ea_0034, OKAY);
      read_expect(ADDR_CNT_GENERATED + 12'h4, 32'h0, OKAY);
    join
    ready_time = $time;
    check(executed == prior + 2,
          $sformatf("read and write during the table clear: %0d commands", executed - prior));
    check(contention > 0, "read and write during the table clear did not meet");
    check(ctx_memory[9'h034] === 32'hc1ea_0034, "write during the table clear was lost");
    check(ready_time - issued > 3000, "accesses during the table clear did not wait for it");
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    read_expect(ADDR_SLOT_LO, 32'h0, OKAY);
    read_expect(ADDR_CNT_GENERATED, 32'h0, OKAY);
  endtask

  // Core reset at each clk offset of a command
  task automatic test_core_reset_sweep();
    int latencies [3] = '{1, 2, 5};
    int delays [2]    = '{0, 3};
    int cases = 0;
    int completed = 0;
    int refused = 0;

    $display("[core reset sweep] reset at every clk offset of a context write");
    foreach (latencies[l]) foreach (delays[d]) begin
      int span = 2 * (delays[d] + latencies[l]) + 16;
      for (int offset = 0; offset < span; offset++) begin
        logic [1:0] response;
        bit         aborted;
        logic [8:0] index = 9'(1 + cases);

        wait_core_ready();
        wait_quiet();
        take_delay  = delays[d];
        run_latency = latencies[l];
        write_expect(ADDR_CTX_INDEX, 32'(index), OKAY);
        marker        = {8'h5c, 8'(l * 2 + d), 16'(offset)};
        marker_writes = 0;
        fork
          axi_write(ADDR_CTX_WORD, marker, 4'hf, 0, 0, 0, response, aborted);
          begin
            repeat (offset) @(posedge clk);
            #1;
            rst_n = 1'b0;
            repeat (8 + offset % 3) @(posedge clk);
            #1;
            rst_n = 1'b1;
          end
        join
        check(!aborted, "core reset sweep: write aborted");
        if (response === OKAY) begin
          completed++;
          check(marker_writes == 1,
                $sformatf("core reset at offset %0d: OKAY but %0d executions", offset, marker_writes));
        end else begin
          refused++;
          check(response === SLVERR && marker_writes == 0,
                $sformatf("core reset at offset %0d: response %b with %0d executions",
                          offset, response, marker_writes));
        end
        cases++;
      end
    end
    take_delay  = 0;
    run_latency = 2;
    wait_core_ready();
    wait_quiet();
    $display("[core reset sweep] %0d cases: %0d completed, %0d refused", cases, completed, refused);
    check(completed > 0 && refused > 0, "core reset sweep did not reach both outcomes");
  endtask

  // Staged values after a control reset
  task automatic test_control_reset_values();
    int prior;

    $display("[control reset] staged and captured values");
    write_expect(ADDR_CTX_INDEX, 32'h0000_01ab, OKAY);
    write_expect(ADDR_KEY_SLOT, 32'h0000_002a, OKAY);
    for (int i = 0; i < 4; i++) write_expect(ADDR_KEY_W0 + 12'(4 * i), $urandom | 32'h1, OKAY);
    write_expect(ADDR_FRESH_LO, 32'h1357_9bdf, OKAY);
    fresh_memory[9'h1ab] = 64'h8000_0001_0000_0002;
    read_expect(ADDR_FRESH_LO, 32'h0000_0002, OKAY);
    read_expect(ADDR_FRESH_HI, 32'h8000_0001, OKAY);
    pulse_control_reset(4);
    wait_control_reset_release();
    read_expect(ADDR_CTX_INDEX, 32'h0, OKAY);
    read_expect(ADDR_KEY_SLOT, 32'h0, OKAY);
    read_expect(ADDR_FRESH_HI, 32'h0, OKAY);
    prior = executed;
    write_expect(ADDR_FRESH_HI, 32'h0000_0001, OKAY);
    expect_command(prior, OP_FRESH_WRITE, 9'h0, {64'd0, 64'h0000_0001_0000_0000}, LOW_TWO,
                   "FRESH_HI after control reset");
    prior = executed;
    write_expect(ADDR_KEY_CMD, 32'h1, OKAY);
    expect_command(prior, OP_KEY_INSTALL, 9'h0, NO_BITS, ALL_BITS, "KEY_CMD after control reset");
  endtask

  // Control reset at each aclk offset of a command, followed at once by another
  task automatic test_control_reset_sweep();
    int latencies [7] = '{1, 2, 3, 4, 5, 9, 40};
    int delays [3]    = '{0, 1, 3};
    int cases = 0;
    int executed_cases = 0;
    int dropped_cases = 0;

    $display("[control reset sweep] reset at every aclk offset of a core write and a core read");
    foreach (latencies[l]) foreach (delays[d]) for (int kind = 0; kind < 2; kind++) begin
      int span = (delays[d] + latencies[l]) / 2 + 12;
      for (int offset = 0; offset < span; offset++) begin
        logic [1:0]  response;
        logic [1:0]  follow_response;
        logic [31:0] data;
        logic [31:0] follow_data;
        logic [31:0] previous;
        logic [31:0] follow_value;
        bit          aborted;
        bit          follow_aborted;
        logic [8:0]  index = 9'(1 + cases % 500);
        int          hits;

        wait_quiet();
        take_delay  = delays[d];
        run_latency = latencies[l];
        write_expect(ADDR_CTX_INDEX, 32'(index), OKAY);
        marker        = {8'ha5, 8'(kind), 16'(cases)};
        marker_index  = index;
        marker_writes = 0;
        marker_reads  = 0;
        if (kind == 1) ctx_memory[index] = marker;
        previous = ctx_memory[index];

        fork
          if (kind == 0)
            axi_write(ADDR_CTX_WORD, marker, 4'hf, 2, 2, 0, response, aborted);
          else
            axi_read(ADDR_CTX_WORD, 2, 0, data, response, aborted);
          begin
            repeat (offset) @(posedge aclk);
            pulse_control_reset(4 + offset % 2);
          end
        join

        // Access in the first cycle after the release
        wait_control_reset_release();
        follow_value = ~marker;
        if (kind == 0) begin
          axi_write(ADDR_CTX_WORD, follow_value, 4'hf, 0, 0, 0, follow_response, follow_aborted);
          check(!follow_aborted && follow_response === OKAY && ctx_memory[0] === follow_value,
                $sformatf("write after control reset at offset %0d failed", offset));
        end else begin
          axi_read(ADDR_CTX_WORD, 0, 0, follow_data, follow_response, follow_aborted);
          check(!follow_aborted && follow_response === OKAY && follow_data === ctx_memory[0],
                $sformatf("read after control reset at offset %0d failed", offset));
        end
        check(last_index === 9'h0 && last_op === (kind == 0 ? OP_CTX_WRITE : OP_CTX_READ),
              $sformatf("access after control reset at offset %0d ran the wrong command", offset));
        wait_quiet();

        // The cut command ran once or not at all
        hits = (kind == 0) ? marker_writes : marker_reads;
        check(hits <= 1, $sformatf("command cut at offset %0d ran %0d times", offset, hits));
        if (!aborted)
          check(response === OKAY && hits == 1 && (kind == 0 || data === marker),
                $sformatf("command answered before reset at offset %0d: %b, %0d runs",
                          offset, response, hits));
        if (kind == 0)
          check(ctx_memory[index] === (hits == 1 ? marker : previous),
                $sformatf("context word after reset at offset %0d", offset));
        if (hits == 1) executed_cases++;
        else dropped_cases++;
        cases++;
      end
    end
    take_delay  = 0;
    run_latency = 2;
    $display("[control reset sweep] %0d cases: %0d ran the cut command once, %0d dropped it",
             cases, executed_cases, dropped_cases);
    check(executed_cases > 0 && dropped_cases > 0,
          "control reset sweep did not reach both outcomes");
  endtask

  // Global time limit
  initial begin
    #50ms;
    fail("global time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // Sequence
  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    int          prior;

    $display("[start] power-on reset");
    repeat (6) @(posedge aclk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge aclk);
    #1;
    aresetn = 1'b1;

    $display("[start] core access in the first cycle after the control reset");
    wait_control_reset_release();
    prior = executed;
    fork
      axi_read(ADDR_ID, 0, 0, data, response, aborted);
      write_expect(ADDR_CTX_WORD, 32'h0bad_f00d, OKAY);
    join
    check(!aborted && response === OKAY && data === BLOCK_ID, "first ID read after power-on");
    expect_command(prior, OP_CTX_WRITE, 9'h0, {96'd0, 32'h0bad_f00d}, LOW_WORD,
                   "first core write after power-on");
    check(clears == 1, "core write finished before the table clear");
    wait_core_ready();

    test_registers();
    test_errors();
    test_handshakes();
    test_back_to_back();
    test_pipelined();
    test_parallel();
    test_status_pending();
    test_core_reset();
    test_core_reset_sweep();
    test_control_reset_values();
    test_control_reset_sweep();
    wait_quiet();

    $display("[end] %0d commands executed, %0d withdrawn before being taken, %0d cut by core reset",
             executed, withdrawn, abandoned);
    $display("[end] %0d pass-through cycles and %0d control reset cycles checked",
             pt_checked, reset_cycles_checked);
    check(pt_checked > 1000 && reset_cycles_checked > 100, "too few cycles checked");
    $display("[end] %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
