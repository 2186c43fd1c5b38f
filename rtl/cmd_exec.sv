// Command executor: context table, counters, key slots and statistics
module cmd_exec #(
  parameter int RECORDS = 6,
  localparam int ENTRIES = 1 << $clog2(RECORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Commands from the control unit
  input  logic                    cmd_valid,
  input  logic [2:0]              cmd_op,
  input  logic [8:0]              cmd_index,
  output logic                    cmd_done,
  output logic [63:0]             cmd_rdata,
  output logic                    core_ready,
  output logic                    cmd_busy_core,

  // Context table and counter ports
  output logic                    ctx_enable,
  output logic                    ctx_write,
  output logic                    ctx_clear,
  output logic                    fresh_read,
  output logic                    fresh_write,
  output logic [8:0]              command_address,
  input  logic [31:0]             context_word,
  input  logic [63:0]             counter,

  // Interlocks with lookup and the tag unit
  output logic                    hold_valid,
  output logic [8:0]              hold_context,
  output logic                    port_block,
  input  logic                    lookup_busy,
  input  logic                    inflight_valid,
  input  logic [8:0]              inflight_context,
  output logic                    writeback_hold,

  // Contexts and slots in flight
  input  logic [ENTRIES-1:0]      in_scoreboard,
  input  logic [ENTRIES-1:0][8:0] context_index,
  input  logic [ENTRIES-1:0]      slot_active,
  input  logic [ENTRIES-1:0][5:0] slot,

  // Key slots
  output logic [63:0]             installed,
  output logic                    install_hold,
  output logic [5:0]              install_slot,
  output logic                    install_request,
  input  logic                    install_done,

  input  logic [3:0][31:0]        statistics
);

  localparam logic [2:0] OP_CTX_READ    = 3'd0;
  localparam logic [2:0] OP_CTX_WRITE   = 3'd1;
  localparam logic [2:0] OP_FRESH_READ  = 3'd2;
  localparam logic [2:0] OP_FRESH_WRITE = 3'd3;
  localparam logic [2:0] OP_KEY_INSTALL = 3'd4;
  localparam logic [2:0] OP_SLOT_READ   = 3'd5;
  localparam logic [2:0] OP_STAT_READ   = 3'd6;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    ACCESS,
    READ_WAIT,
    INSTALL,
    DONE,
    RELEASE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [8:0] clear_count;
  logic [1:0] wait_count;
  logic       context_busy;
  logic       slot_busy;
  logic       is_fresh;
  logic       is_key;
  logic       access_now;
  logic       read_done;

  assign is_fresh = (cmd_op == OP_FRESH_READ) | (cmd_op == OP_FRESH_WRITE);
  assign is_key   = cmd_op == OP_KEY_INSTALL;

  // Find PDUs in flight on the command's context or slot
  always_comb begin
    context_busy = inflight_valid & (inflight_context == cmd_index);
    slot_busy    = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      if (in_scoreboard[r] & (context_index[r] == cmd_index)) begin
        context_busy = 1'b1;
      end
      if (slot_active[r] & (slot[r] == cmd_index[5:0])) begin
        slot_busy = 1'b1;
      end
    end
  end

  // Interlocks
  assign hold_valid      = is_fresh & ((state == DRAIN) | (state == ACCESS) | (state == READ_WAIT));
  assign hold_context    = cmd_index;
  assign port_block      = (state == ACCESS) & (cmd_op != OP_FRESH_WRITE);
  assign writeback_hold  = (state == ACCESS) & (cmd_op == OP_FRESH_WRITE);
  assign install_hold    = is_key & ((state == DRAIN) | (state == INSTALL));
  assign install_slot    = cmd_index[5:0];
  assign install_request = state == INSTALL;

  // Context and counter ports wait until no lookup has reads in flight
  assign access_now = (state == ACCESS) & ((cmd_op == OP_FRESH_WRITE) | ~lookup_busy);
  assign read_done  = (state == READ_WAIT) & (wait_count == 2'd2);

  always_comb begin
    state_next = state;
    case (state)
      CLEAR:     if (clear_count == 9'd511) state_next = IDLE;
      IDLE: begin
        if (cmd_valid) begin
          case (cmd_op)
            OP_CTX_READ, OP_CTX_WRITE:          state_next = ACCESS;
            OP_FRESH_READ, OP_FRESH_WRITE,
            OP_KEY_INSTALL:                     state_next = DRAIN;
            default:                            state_next = DONE;
          endcase
        end
      end
      DRAIN: begin
        if (is_key ? ~slot_busy : ~context_busy) begin
          state_next = is_key ? INSTALL : ACCESS;
        end
      end
      ACCESS: begin
        if (access_now) begin
          state_next = ((cmd_op == OP_CTX_READ) | (cmd_op == OP_FRESH_READ)) ? READ_WAIT : DONE;
        end
      end
      READ_WAIT: if (read_done) state_next = DONE;
      INSTALL:   if (install_done) state_next = DONE;
      DONE:      state_next = RELEASE;
      RELEASE:   if (~cmd_valid) state_next = IDLE;
      default:   state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= CLEAR;
      clear_count <= '0;
      wait_count  <= '0;
      core_ready  <= 1'b0;
    end else begin
      state <= state_next;
      if (state == CLEAR) begin
        clear_count <= clear_count + 9'd1;
      end
      if (state == CLEAR && state_next == IDLE) begin
        core_ready <= 1'b1;
      end
      wait_count <= (state == READ_WAIT) ? wait_count + 2'd1 : 2'd0;
    end
  end

  assign cmd_done      = state == DONE;
  assign cmd_busy_core = (state != IDLE) & (state != CLEAR);

  // Load the port registers; reset clears the enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_enable  <= 1'b0;
      ctx_write   <= 1'b0;
      ctx_clear   <= 1'b0;
      fresh_read  <= 1'b0;
      fresh_write <= 1'b0;
    end else begin
      ctx_enable  <= (state == CLEAR)
                   | (access_now & ((cmd_op == OP_CTX_READ) | (cmd_op == OP_CTX_WRITE)));
      ctx_write   <= (state == CLEAR) | (access_now & (cmd_op == OP_CTX_WRITE));
      ctx_clear   <= state == CLEAR;
      fresh_read  <= access_now & (cmd_op == OP_FRESH_READ);
      fresh_write <= access_now & (cmd_op == OP_FRESH_WRITE);
    end
    if (state == CLEAR) begin
      command_address <= clear_count;
    end else if (access_now) begin
      command_address <= cmd_index;
    end
  end

  // Hold the response
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      cmd_rdata <= '0;
      if (cmd_op == OP_SLOT_READ) begin
        cmd_rdata <= installed;
      end else if (cmd_op == OP_STAT_READ) begin
        cmd_rdata <= {32'd0, statistics[cmd_index[1:0]]};
      end
    end else if (read_done) begin
      cmd_rdata <= (cmd_op == OP_CTX_READ) ? {32'd0, context_word} : counter;
    end
  end

  // Installed flags: cleared when an install starts, set once K1 is written
  // Installed slots
  // The gate also opens in reset, so that the flags clear on a clock edge
  // where the reset is held from the start and never falls.
  logic installed_clk;

  clock_gate u_installed_gate (
    .clk       (clk),
    .enable    (((state == IDLE) & cmd_valid & is_key) | ((state == INSTALL) & install_done) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (installed_clk)
  );

  always_ff @(posedge installed_clk or negedge rst_n) begin
    if (!rst_n) begin
      installed <= '0;
    end else if ((state == IDLE) & cmd_valid & is_key) begin
      installed[cmd_index[5:0]] <= 1'b0;
    end else if ((state == INSTALL) & install_done) begin
      installed[cmd_index[5:0]] <= 1'b1;
    end
  end

endmodule
