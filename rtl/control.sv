// AXI4-Lite control unit
module control (
  input  logic         aclk,
  input  logic         aresetn_sync,
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [11:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [11:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,
  output logic         rvalid,
  input  logic         rready,

  output logic         cmd_valid,
  output logic [2:0]   cmd_op,
  output logic [8:0]   cmd_index,
  output logic [127:0] cmd_wdata,
  input  logic         cmd_done,
  input  logic [63:0]  cmd_rdata,
  input  logic         core_ready,
  input  logic         cmd_busy_core
);

  // Register word addresses
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_STATUS        = 10'h001;
  localparam logic [9:0] REG_CTX_INDEX     = 10'h002;
  localparam logic [9:0] REG_CTX_WORD      = 10'h003;
  localparam logic [9:0] REG_FRESH_LO      = 10'h004;
  localparam logic [9:0] REG_FRESH_HI      = 10'h005;
  localparam logic [9:0] REG_KEY_SLOT      = 10'h006;
  localparam logic [9:0] REG_KEY_CMD       = 10'h007;
  localparam logic [9:0] REG_KEY_W0        = 10'h008;
  localparam logic [9:0] REG_KEY_W1        = 10'h009;
  localparam logic [9:0] REG_KEY_W2        = 10'h00a;
  localparam logic [9:0] REG_KEY_W3        = 10'h00b;
  localparam logic [9:0] REG_SLOT_LO       = 10'h00c;
  localparam logic [9:0] REG_SLOT_HI       = 10'h00d;
  localparam logic [9:0] REG_CNT_GENERATED = 10'h010;
  localparam logic [9:0] REG_CNT_PASSED    = 10'h011;
  localparam logic [9:0] REG_CNT_FAILED    = 10'h012;
  localparam logic [9:0] REG_CNT_ERRORS    = 10'h013;

  localparam logic [31:0] BLOCK_ID = 32'h5343_0100;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Core command codes
  localparam logic [2:0] OP_CTX_READ    = 3'd0;
  localparam logic [2:0] OP_CTX_WRITE   = 3'd1;
  localparam logic [2:0] OP_FRESH_READ  = 3'd2;
  localparam logic [2:0] OP_FRESH_WRITE = 3'd3;
  localparam logic [2:0] OP_KEY_INSTALL = 3'd4;
  localparam logic [2:0] OP_SLOT_READ   = 3'd5;
  localparam logic [2:0] OP_STAT_READ   = 3'd6;

  // AXI channel state
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic [9:0]  ar_word_q;

  // Staged and captured values
  logic [8:0]       ctx_index_q;
  logic [5:0]       key_slot_q;
  logic [3:0][31:0] key_word_q;
  logic [31:0]      fresh_lo_q;
  logic [31:0]      fresh_hi_q;

  // Command state
  logic         request_q;
  logic         owner_read_q;
  logic         acknowledge_q;
  logic [63:0]  response_q;
  logic [2:0]   cmd_op_q;
  logic [8:0]   cmd_index_q;
  logic [127:0] cmd_wdata_q;

  // Core status
  logic [1:0] core_rst_n_sync_q;
  logic [1:0] core_ready_sync_q;
  logic       core_in_reset;
  logic       core_is_ready;
  logic       core_idle;
  logic       command_pending;

  // Decoded accesses
  logic         aw_fire;
  logic         w_fire;
  logic         ar_fire;
  logic         write_waiting;
  logic         read_waiting;
  logic         write_core;
  logic         write_error;
  logic [2:0]   write_op;
  logic [8:0]   write_index;
  logic [127:0] write_value;
  logic         read_core;
  logic         read_error;
  logic [2:0]   read_op;
  logic [8:0]   read_index;
  logic [31:0]  read_value;
  logic         local_write;
  logic         grant_read;
  logic         grant_write;
  logic         command_issue;
  logic         command_refuse;
  logic         command_finish;
  logic         capture_high;

  // Next state
  logic        awready_next;
  logic        wready_next;
  logic        arready_next;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        bvalid_next;
  logic [1:0]  bresp_next;
  logic        rvalid_next;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;
  logic        request_next;
  logic        owner_read_next;

  // Sample core reset and core ready on aclk
  always_ff @(posedge aclk) begin
    core_rst_n_sync_q <= {core_rst_n_sync_q[0], core_rst_n};
    core_ready_sync_q <= {core_ready_sync_q[0], core_ready};
  end

  assign core_in_reset = ~core_rst_n_sync_q[1];
  assign core_is_ready = core_ready_sync_q[1];

  // Acknowledge and response, clk side
  logic response_clk;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (cmd_done),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge clk) begin
    acknowledge_q <= cmd_done | (acknowledge_q & request_q);
  end

  always_ff @(posedge response_clk) begin
    response_q <= cmd_rdata;
  end

  assign cmd_valid = request_q & ~acknowledge_q;
  assign cmd_op    = cmd_op_q;
  assign cmd_index = cmd_index_q;
  assign cmd_wdata = cmd_wdata_q;

  // A command taken by the core before a control reset still ends with
  // cmd_done. Hold the next request until that pulse and its acknowledge have
  // passed and the core is no longer busy, so that it is never taken as the
  // answer to the new command.
  assign core_idle       = ~acknowledge_q & ~cmd_done & ~cmd_busy_core;
  assign command_pending = request_q | cmd_busy_core;

  // Channel handshakes
  assign aw_fire = awvalid & awready_q;
  assign w_fire  = wvalid & wready_q;
  assign ar_fire = arvalid & arready_q;

  assign write_waiting = aw_held_q & w_held_q & ~bvalid_q;
  assign read_waiting  = ar_held_q & ~rvalid_q;

  // Decode writes
  always_comb begin
    write_core  = 1'b0;
    write_error = 1'b0;
    write_op    = OP_CTX_WRITE;
    write_index = ctx_index_q;
    write_value = {96'd0, w_data_q};

    case (aw_word_q)
      REG_CTX_INDEX, REG_FRESH_LO, REG_KEY_SLOT,
      REG_KEY_W0, REG_KEY_W1, REG_KEY_W2, REG_KEY_W3: ;
      REG_CTX_WORD: write_core = 1'b1;
      REG_FRESH_HI: begin
        write_core  = 1'b1;
        write_op    = OP_FRESH_WRITE;
        write_value = {64'd0, w_data_q, fresh_lo_q};
      end
      REG_KEY_CMD: begin
        write_core  = w_data_q[0];
        write_op    = OP_KEY_INSTALL;
        write_index = {3'd0, key_slot_q};
        write_value = {key_word_q[0], key_word_q[1], key_word_q[2], key_word_q[3]};
      end
      default: write_error = 1'b1;
    endcase

    if (w_strb_q != 4'b1111) begin
      write_core  = 1'b0;
      write_error = 1'b1;
    end
  end

  // Decode reads
  always_comb begin
    read_core  = 1'b0;
    read_error = 1'b0;
    read_op    = OP_CTX_READ;
    read_index = ctx_index_q;
    read_value = 32'd0;

    case (ar_word_q)
      REG_ID:        read_value = BLOCK_ID;
      REG_STATUS:    read_value = {30'd0, command_pending, core_is_ready};
      REG_CTX_INDEX: read_value = {23'd0, ctx_index_q};
      REG_FRESH_HI:  read_value = fresh_hi_q;
      REG_KEY_SLOT:  read_value = {26'd0, key_slot_q};
      REG_KEY_CMD, REG_KEY_W0, REG_KEY_W1, REG_KEY_W2, REG_KEY_W3: ;
      REG_CTX_WORD:  read_core = 1'b1;
      REG_FRESH_LO: begin
        read_core = 1'b1;
        read_op   = OP_FRESH_READ;
      end
      REG_SLOT_LO, REG_SLOT_HI: begin
        read_core  = 1'b1;
        read_op    = OP_SLOT_READ;
        read_index = 9'd0;
      end
      REG_CNT_GENERATED, REG_CNT_PASSED, REG_CNT_FAILED, REG_CNT_ERRORS: begin
        read_core  = 1'b1;
        read_op    = OP_STAT_READ;
        read_index = {7'd0, ar_word_q[1:0]};
      end
      default: read_error = 1'b1;
    endcase
  end

  // Arbitrate the core between the channels, alternating when both wait
  assign grant_read  = read_waiting & read_core & ~request_q
                     & ~(write_waiting & write_core & owner_read_q);
  assign grant_write = write_waiting & write_core & ~request_q & ~grant_read;

  assign command_refuse = (grant_read | grant_write) & core_in_reset;
  assign command_issue  = (grant_read | grant_write) & ~core_in_reset
                        & core_is_ready & core_idle;
  assign command_finish = request_q & (acknowledge_q | core_in_reset);

  assign local_write  = write_waiting & ~write_core & ~write_error;
  assign capture_high = command_finish & owner_read_q & acknowledge_q
                      & (ar_word_q == REG_FRESH_LO);

  // Next channel and command state
  always_comb begin
    aw_held_next    = aw_held_q | aw_fire;
    w_held_next     = w_held_q | w_fire;
    ar_held_next    = ar_held_q | ar_fire;
    bvalid_next     = bvalid_q & ~bready;
    bresp_next      = bresp_q;
    rvalid_next     = rvalid_q & ~rready;
    rresp_next      = rresp_q;
    rdata_next      = rdata_q;
    request_next    = request_q;
    owner_read_next = owner_read_q;

    // Answer register accesses
    if (write_waiting & ~write_core) begin
      aw_held_next = 1'b0;
      w_held_next  = 1'b0;
      bvalid_next  = 1'b1;
      bresp_next   = write_error ? RESP_SLVERR : RESP_OKAY;
    end

    if (read_waiting & ~read_core) begin
      ar_held_next = 1'b0;
      rvalid_next  = 1'b1;
      rresp_next   = read_error ? RESP_SLVERR : RESP_OKAY;
      rdata_next   = read_value;
    end

    // Answer core accesses
    if ((command_finish & ~owner_read_q) | (command_refuse & grant_write)) begin
      aw_held_next = 1'b0;
      w_held_next  = 1'b0;
      bvalid_next  = 1'b1;
      bresp_next   = (command_finish & acknowledge_q) ? RESP_OKAY : RESP_SLVERR;
    end

    if ((command_finish & owner_read_q) | (command_refuse & grant_read)) begin
      ar_held_next = 1'b0;
      rvalid_next  = 1'b1;
      if (command_finish & acknowledge_q) begin
        rresp_next = RESP_OKAY;
        rdata_next = (ar_word_q == REG_SLOT_HI) ? response_q[63:32] : response_q[31:0];
      end else begin
        rresp_next = RESP_SLVERR;
        rdata_next = 32'd0;
      end
    end

    // Start and end commands
    if (command_finish) begin
      request_next = 1'b0;
    end
    if (command_issue) begin
      request_next    = 1'b1;
      owner_read_next = grant_read;
    end
  end

  assign awready_next = ~aw_held_next;
  assign wready_next  = ~w_held_next;
  assign arready_next = ~ar_held_next;

  // Control state registers
  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      arready_q    <= 1'b0;
      aw_held_q    <= 1'b0;
      w_held_q     <= 1'b0;
      ar_held_q    <= 1'b0;
      bvalid_q     <= 1'b0;
      bresp_q      <= RESP_OKAY;
      rvalid_q     <= 1'b0;
      rresp_q      <= RESP_OKAY;
      rdata_q      <= 32'd0;
      request_q    <= 1'b0;
      owner_read_q <= 1'b0;
    end else begin
      awready_q    <= awready_next;
      wready_q     <= wready_next;
      arready_q    <= arready_next;
      aw_held_q    <= aw_held_next;
      w_held_q     <= w_held_next;
      ar_held_q    <= ar_held_next;
      bvalid_q     <= bvalid_next;
      bresp_q      <= bresp_next;
      rvalid_q     <= rvalid_next;
      rresp_q      <= rresp_next;
      rdata_q      <= rdata_next;
      request_q    <= request_next;
      owner_read_q <= owner_read_next;
    end
  end

  // Local registers: context index, key slot, key words, counter halves
  // The gate also opens in reset, so that they clear on a clock edge where
  // the reset is held from the start and never falls.
  logic local_clk;

  clock_gate u_local_gate (
    .clk       (aclk),
    .enable    (local_write | capture_high | ~aresetn_sync),
    .scan_en   (scan_en),
    .gated_clk (local_clk)
  );

  always_ff @(posedge local_clk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      ctx_index_q <= 9'd0;
      key_slot_q  <= 6'd0;
      key_word_q  <= '0;
      fresh_lo_q  <= 32'd0;
      fresh_hi_q  <= 32'd0;
    end else begin
      if (local_write) begin
        case (aw_word_q)
          REG_CTX_INDEX: ctx_index_q   <= w_data_q[8:0];
          REG_FRESH_LO:  fresh_lo_q    <= w_data_q;
          REG_KEY_SLOT:  key_slot_q    <= w_data_q[5:0];
          REG_KEY_W0:    key_word_q[0] <= w_data_q;
          REG_KEY_W1:    key_word_q[1] <= w_data_q;
          REG_KEY_W2:    key_word_q[2] <= w_data_q;
          REG_KEY_W3:    key_word_q[3] <= w_data_q;
          default: ;
        endcase
      end

      if (capture_high) begin
        fresh_hi_q <= response_q[63:32];
      end
    end
  end

  // Latch addresses, write data and command fields
  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      aw_word_q <= awaddr[11:2];
    end
    if (ar_fire) begin
      ar_word_q <= araddr[11:2];
    end
  end

  logic write_data_clk;
  logic command_clk;

  clock_gate u_write_data_gate (
    .clk       (aclk),
    .enable    (w_fire),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  clock_gate u_command_gate (
    .clk       (aclk),
    .enable    (command_issue),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge write_data_clk) begin
    w_data_q <= wdata;
    w_strb_q <= wstrb;
  end

  always_ff @(posedge command_clk) begin
    cmd_op_q    <= grant_read ? read_op : write_op;
    cmd_index_q <= grant_read ? read_index : write_index;
    cmd_wdata_q <= write_value;
  end

  assign awready = awready_q;
  assign wready  = wready_q;
  assign arready = arready_q;
  assign bvalid  = bvalid_q;
  assign bresp   = bresp_q;
  assign rvalid  = rvalid_q;
  assign rresp   = rresp_q;
  assign rdata   = rdata_q;

endmodule
