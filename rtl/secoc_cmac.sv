// SecOC PDU authentication engine
module secoc_cmac #(
  parameter int NUM_ENGINES = 2
) (
  // clocks and resets
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ingress stream (west)
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [25:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // egress stream (east, north end)
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [27:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // pass-through bus (west in, east out)
  input  logic [255:0] pt_in_data,
  input  logic [15:0]  pt_in_side,
  output logic [255:0] pt_out_data,
  output logic [15:0]  pt_out_side,

  // control, AXI4-Lite on aclk (north)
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

  localparam int THREADS     = 2 * NUM_ENGINES;
  localparam int RECORDS     = THREADS + 4;
  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam int ENTRIES     = 1 << RECORD_BITS;
  localparam int THREAD_BITS = $clog2(THREADS);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic aresetn_sync;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  reset_sync u_areset_sync (
    .clk         (aclk),
    .reset_n_in  (aresetn),
    .test_mode   (test_mode),
    .reset_n_out (aresetn_sync)
  );

  // Pass-through bus
  pass_through u_pass_through (
    .clk      (clk),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_side (pt_out_side)
  );

  // Control and the command crossing
  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic [8:0]   cmd_index;
  logic [127:0] cmd_wdata;
  logic         cmd_done;
  logic [63:0]  cmd_rdata;
  logic         core_ready;
  logic         cmd_busy_core;

  control u_control (
    .aclk          (aclk),
    .aresetn_sync  (aresetn_sync),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .awaddr        (s_axil_awaddr),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .bresp         (s_axil_bresp),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .araddr        (s_axil_araddr),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .core_ready    (core_ready),
    .cmd_busy_core (cmd_busy_core)
  );

  // Memory port registers, driven by the units
  logic        lookup_read;
  logic [8:0]  lookup_index;
  logic        command_ctx_enable;
  logic        command_ctx_write;
  logic        command_ctx_clear;
  logic        command_fresh_read;
  logic        command_fresh_write;
  logic [8:0]  command_address;
  logic        writeback;
  logic [8:0]  writeback_index;
  logic [63:0] writeback_data;
  logic        key_enable;
  logic        key_write;
  logic [5:0]  key_address;
  logic        sub_enable;
  logic        sub_write;
  logic [5:0]  sub_address;
  logic [127:0] sub_write_data;
  logic        stage_write;
  logic [8:0]  stage_write_address;
  logic [63:0] stage_write_data;
  logic        assembler_read;
  logic [8:0]  assembler_address;
  logic        egress_read;
  logic [8:0]  egress_address;

  // Memory read data and capture registers
  logic [31:0]  ctx_read_data;
  logic [31:0]  fresh_lo_read_data;
  logic [31:0]  fresh_hi_read_data;
  logic [63:0]  key_lo_read_data;
  logic [63:0]  key_hi_read_data;
  logic [63:0]  sub_lo_read_data;
  logic [63:0]  sub_hi_read_data;
  logic [31:0]  stage_lo_read_data;
  logic [31:0]  stage_hi_read_data;
  logic [31:0]  ctx_capture;
  logic [63:0]  fresh_capture;
  logic [127:0] key_capture;
  logic [127:0] sub_capture;
  logic [63:0]  stage_capture;

  // Context table: lookup reads, commands read, write and clear
  sram_1p_512x32 u_ctx (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (lookup_read | command_ctx_enable),
    .write      (command_ctx_write),
    .address    (lookup_read ? lookup_index : command_address),
    .write_data (command_ctx_clear ? 32'd0 : cmd_wdata[31:0]),
    .read_data  (ctx_read_data)
  );

  // Freshness counters: port A reads, port B writes
  sram_2p_512x32 u_fresh_lo (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (lookup_read | command_fresh_read),
    .a_write      (1'b0),
    .a_address    (lookup_read ? lookup_index : command_address),
    .a_write_data (32'd0),
    .a_read_data  (fresh_lo_read_data),
    .b_enable     (writeback | command_fresh_write),
    .b_write      (1'b1),
    .b_address    (writeback ? writeback_index : command_address),
    .b_write_data (writeback ? writeback_data[31:0] : cmd_wdata[31:0]),
    .b_read_data  ()
  );

  sram_2p_512x32 u_fresh_hi (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (lookup_read | command_fresh_read),
    .a_write      (1'b0),
    .a_address    (lookup_read ? lookup_index : command_address),
    .a_write_data (32'd0),
    .a_read_data  (fresh_hi_read_data),
    .b_enable     (writeback | command_fresh_write),
    .b_write      (1'b1),
    .b_address    (writeback ? writeback_index : command_address),
    .b_write_data (writeback ? writeback_data[63:32] : cmd_wdata[63:32]),
    .b_read_data  ()
  );

  // Keys and subkeys
  sram_1p_64x64 u_key_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (key_enable),
    .write      (key_write),
    .address    (key_address),
    .write_data (cmd_wdata[63:0]),
    .read_data  (key_lo_read_data)
  );

  sram_1p_64x64 u_key_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (key_enable),
    .write      (key_write),
    .address    (key_address),
    .write_data (cmd_wdata[127:64]),
    .read_data  (key_hi_read_data)
  );

  sram_1p_64x64 u_sub_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sub_enable),
    .write      (sub_write),
    .address    (sub_address),
    .write_data (sub_write_data[63:0]),
    .read_data  (sub_lo_read_data)
  );

  sram_1p_64x64 u_sub_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sub_enable),
    .write      (sub_write),
    .address    (sub_address),
    .write_data (sub_write_data[127:64]),
    .read_data  (sub_hi_read_data)
  );

  // Staging ring: port A ingress writes, port B assembler and egress reads
  sram_2p_512x32 u_stage_lo (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (stage_write),
    .a_write      (1'b1),
    .a_address    (stage_write_address),
    .a_write_data (stage_write_data[31:0]),
    .a_read_data  (),
    .b_enable     (assembler_read | egress_read),
    .b_write      (1'b0),
    .b_address    (assembler_read ? assembler_address : egress_address),
    .b_write_data (32'd0),
    .b_read_data  (stage_lo_read_data)
  );

  sram_2p_512x32 u_stage_hi (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (stage_write),
    .a_write      (1'b1),
    .a_address    (stage_write_address),
    .a_write_data (stage_write_data[63:32]),
    .a_read_data  (),
    .b_enable     (assembler_read | egress_read),
    .b_write      (1'b0),
    .b_address    (assembler_read ? assembler_address : egress_address),
    .b_write_data (32'd0),
    .b_read_data  (stage_hi_read_data)
  );

  // Capture every read data bit straight from the macro pins
  // A macro's output changes only on a clock edge that enables it, so each
  // capture bank is clocked only in the cycle after its macro was enabled
  // and holds the same value as a capture on every edge would.
  logic ctx_accessed;
  logic fresh_accessed;
  logic key_accessed;
  logic sub_accessed;
  logic stage_accessed;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctx_accessed   <= 1'b0;
      fresh_accessed <= 1'b0;
      key_accessed   <= 1'b0;
      sub_accessed   <= 1'b0;
      stage_accessed <= 1'b0;
    end else begin
      ctx_accessed   <= lookup_read | command_ctx_enable;
      fresh_accessed <= lookup_read | command_fresh_read;
      key_accessed   <= key_enable;
      sub_accessed   <= sub_enable;
      stage_accessed <= assembler_read | egress_read;
    end
  end

  logic ctx_capture_clk;
  logic fresh_capture_clk;
  logic key_capture_clk;
  logic sub_capture_clk;
  logic stage_capture_clk;

  clock_gate u_ctx_capture_gate (
    .clk       (clk),
    .enable    (ctx_accessed),
    .scan_en   (scan_en),
    .gated_clk (ctx_capture_clk)
  );

  clock_gate u_fresh_capture_gate (
    .clk       (clk),
    .enable    (fresh_accessed),
    .scan_en   (scan_en),
    .gated_clk (fresh_capture_clk)
  );

  clock_gate u_key_capture_gate (
    .clk       (clk),
    .enable    (key_accessed),
    .scan_en   (scan_en),
    .gated_clk (key_capture_clk)
  );

  clock_gate u_sub_capture_gate (
    .clk       (clk),
    .enable    (sub_accessed),
    .scan_en   (scan_en),
    .gated_clk (sub_capture_clk)
  );

  clock_gate u_stage_capture_gate (
    .clk       (clk),
    .enable    (stage_accessed),
    .scan_en   (scan_en),
    .gated_clk (stage_capture_clk)
  );

  always_ff @(posedge ctx_capture_clk) begin
    ctx_capture <= ctx_read_data;
  end

  always_ff @(posedge fresh_capture_clk) begin
    fresh_capture <= {fresh_hi_read_data, fresh_lo_read_data};
  end

  always_ff @(posedge key_capture_clk) begin
    key_capture <= {key_hi_read_data, key_lo_read_data};
  end

  always_ff @(posedge sub_capture_clk) begin
    sub_capture <= {sub_hi_read_data, sub_lo_read_data};
  end

  always_ff @(posedge stage_capture_clk) begin
    stage_capture <= {stage_hi_read_data, stage_lo_read_data};
  end

  // Record table
  logic                   allocate;
  logic                   allocate_direction;
  logic [8:0]             allocate_context;
  logic [15:0]            allocate_data_id;
  logic [8:0]             allocate_start;
  logic [8:0]             allocate_staged;
  logic [RECORD_BITS-1:0] allocate_index;
  logic                   table_full;
  logic                   allocate_error;
  logic [5:0]             allocate_slot;
  logic [3:0]             allocate_fv;
  logic [4:0]             allocate_ml;
  logic [11:0]            allocate_length;
  logic                   allocate_beat0_valid;
  logic [63:0]            allocate_beat0;
  logic [127:0]           allocate_tag;
  logic                   fresh;
  logic [RECORD_BITS-1:0] fresh_index;
  logic [63:0]            fresh_value;
  logic                   fresh_pass;
  logic                   check;
  logic [RECORD_BITS-1:0] check_index;
  logic                   check_error;
  logic                   check_dispatch;
  logic                   launch;
  logic [RECORD_BITS-1:0] launch_index;
  logic [THREAD_BITS-1:0] launch_thread;
  logic                   capture;
  logic [RECORD_BITS-1:0] capture_index;
  logic                   capture_store;
  logic [127:0]           capture_mac;
  logic                   capture_match;
  logic                   retire;
  logic [RECORD_BITS-1:0] retire_index;
  logic                   emit;
  logic [RECORD_BITS-1:0] emit_index;
  logic [8:0]             drained;
  logic [RECORD_BITS-1:0] drain_index;
  logic [THREADS-1:0]                  thread_message;
  logic [THREADS-1:0][RECORD_BITS-1:0] thread_record;
  logic [THREADS-1:0][8:0]             thread_address;
  logic                   release_valid;
  logic [8:0]             release_beats;

  logic [ENTRIES-1:0]                  record_valid;
  logic [ENTRIES-1:0]                  record_in_scoreboard;
  logic [ENTRIES-1:0]                  record_looked_up;
  logic [ENTRIES-1:0]                  record_checked;
  logic [ENTRIES-1:0]                  record_error;
  logic [ENTRIES-1:0]                  record_slot_active;
  logic [ENTRIES-1:0]                  record_mac_done;
  logic [ENTRIES-1:0]                  record_match;
  logic [ENTRIES-1:0]                  record_retired;
  logic [ENTRIES-1:0]                  record_emitted;
  logic [ENTRIES-1:0]                  record_direction;
  logic [ENTRIES-1:0][8:0]             record_context;
  logic [ENTRIES-1:0][15:0]            record_data_id;
  logic [ENTRIES-1:0][8:0]             record_start;
  logic [ENTRIES-1:0][8:0]             record_staged;
  logic [ENTRIES-1:0][5:0]             record_slot;
  logic [ENTRIES-1:0][3:0]             record_fv;
  logic [ENTRIES-1:0][4:0]             record_ml;
  logic [ENTRIES-1:0][11:0]            record_length;
  logic [ENTRIES-1:0]                  record_beat0_valid;
  logic [ENTRIES-1:0][63:0]            record_beat0;
  logic [ENTRIES-1:0][127:0]           record_tag;
  logic [ENTRIES-1:0][63:0]            record_freshness;
  logic [ENTRIES-1:0]                  record_pass_fresh;
  logic [ENTRIES-1:0][THREAD_BITS-1:0] record_thread;

  pdu_table #(
    .RECORDS (RECORDS),
    .THREADS (THREADS)
  ) u_pdu_table (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .allocate            (allocate),
    .allocate_direction  (allocate_direction),
    .allocate_context    (allocate_context),
    .allocate_data_id    (allocate_data_id),
    .allocate_start      (allocate_start),
    .allocate_staged     (allocate_staged),
    .allocate_index      (allocate_index),
    .table_full          (table_full),
    .allocate_error      (allocate_error),
    .allocate_slot       (allocate_slot),
    .allocate_fv         (allocate_fv),
    .allocate_ml         (allocate_ml),
    .allocate_length     (allocate_length),
    .allocate_beat0_valid (allocate_beat0_valid),
    .allocate_beat0      (allocate_beat0),
    .allocate_tag        (allocate_tag),
    .fresh               (fresh),
    .fresh_index         (fresh_index),
    .fresh_value         (fresh_value),
    .fresh_pass          (fresh_pass),
    .check               (check),
    .check_index         (check_index),
    .check_error         (check_error),
    .check_dispatch      (check_dispatch),
    .launch              (launch),
    .launch_index        (launch_index),
    .launch_thread       (launch_thread),
    .capture             (capture),
    .capture_index       (capture_index),
    .capture_store       (capture_store),
    .capture_mac         (capture_mac),
    .capture_match       (capture_match),
    .retire              (retire),
    .retire_index        (retire_index),
    .emit                (emit),
    .emit_index          (emit_index),
    .drained             (drained),
    .drain_index         (drain_index),
    .thread_message      (thread_message),
    .thread_record       (thread_record),
    .thread_address      (thread_address),
    .release_valid       (release_valid),
    .release_beats       (release_beats),
    .valid               (record_valid),
    .in_scoreboard       (record_in_scoreboard),
    .looked_up           (record_looked_up),
    .checked             (record_checked),
    .error               (record_error),
    .slot_active         (record_slot_active),
    .mac_done            (record_mac_done),
    .match               (record_match),
    .retired             (record_retired),
    .emitted             (record_emitted),
    .direction           (record_direction),
    .context_index       (record_context),
    .data_id             (record_data_id),
    .start               (record_start),
    .staged              (record_staged),
    .slot                (record_slot),
    .fv                  (record_fv),
    .ml                  (record_ml),
    .length              (record_length),
    .beat0_valid         (record_beat0_valid),
    .beat0               (record_beat0),
    .tag                 (record_tag),
    .freshness           (record_freshness),
    .pass_fresh          (record_pass_fresh),
    .thread              (record_thread)
  );

  // Ingress
  logic         desc_valid;
  logic         desc_ready;
  logic         desc_direction;
  logic [8:0]   desc_context;
  logic [15:0]  desc_data_id;
  logic [11:0]  desc_length;
  logic         desc_oversize;
  logic [2:0]   desc_short_beats;
  logic [3:0]   desc_tail;
  logic [8:0]   desc_start;
  logic [8:0]   desc_staged;
  logic [255:0] desc_window;

  ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (core_ready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .stage_write      (stage_write),
    .stage_address    (stage_write_address),
    .stage_data       (stage_write_data),
    .release_valid    (release_valid),
    .release_beats    (release_beats),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_direction   (desc_direction),
    .desc_context     (desc_context),
    .desc_data_id     (desc_data_id),
    .desc_length      (desc_length),
    .desc_oversize    (desc_oversize),
    .desc_short_beats (desc_short_beats),
    .desc_tail        (desc_tail),
    .desc_start       (desc_start),
    .desc_staged      (desc_staged),
    .desc_window      (desc_window)
  );

  // Context lookup
  logic       hold_valid;
  logic [8:0] hold_context;
  logic       port_block;
  logic       lookup_busy;
  logic       inflight_valid;
  logic [8:0] inflight_context;

  ctx_lookup #(
    .RECORDS (RECORDS)
  ) u_ctx_lookup (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_direction      (desc_direction),
    .desc_context        (desc_context),
    .desc_data_id        (desc_data_id),
    .desc_length         (desc_length),
    .desc_oversize       (desc_oversize),
    .desc_short_beats    (desc_short_beats),
    .desc_tail           (desc_tail),
    .desc_start          (desc_start),
    .desc_staged         (desc_staged),
    .desc_window         (desc_window),
    .hold_valid          (hold_valid),
    .hold_context        (hold_context),
    .port_block          (port_block),
    .busy                (lookup_busy),
    .inflight_valid      (inflight_valid),
    .inflight_context    (inflight_context),
    .in_scoreboard       (record_in_scoreboard),
    .context_index       (record_context),
    .allocate_index      (allocate_index),
    .table_full          (table_full),
    .allocate            (allocate),
    .allocate_direction  (allocate_direction),
    .allocate_context    (allocate_context),
    .allocate_data_id    (allocate_data_id),
    .allocate_start      (allocate_start),
    .allocate_staged     (allocate_staged),
    .allocate_error      (allocate_error),
    .allocate_slot       (allocate_slot),
    .allocate_fv         (allocate_fv),
    .allocate_ml         (allocate_ml),
    .allocate_length     (allocate_length),
    .allocate_beat0_valid (allocate_beat0_valid),
    .allocate_beat0      (allocate_beat0),
    .allocate_tag        (allocate_tag),
    .fresh               (fresh),
    .fresh_index         (fresh_index),
    .fresh_value         (fresh_value),
    .fresh_pass          (fresh_pass),
    .lookup_read         (lookup_read),
    .lookup_index        (lookup_index),
    .context_word        (ctx_capture),
    .counter             (fresh_capture)
  );

  // Block assembly and engines
  logic [63:0]                         installed;
  logic                                install_hold;
  logic [5:0]                          install_slot;
  logic                                install_request;
  logic                                install_done;
  logic                                stage_claim;
  logic [NUM_ENGINES-1:0]              wake;
  logic [THREADS-1:0]                  thread_ready;
  logic [THREADS-1:0]                  thread_start;
  logic [THREADS-1:0]                  thread_done;
  logic [THREADS-1:0][127:0]           thread_mac;
  logic [NUM_ENGINES-1:0]              block_first;
  logic [NUM_ENGINES-1:0][127:0]       block_data;
  logic [127:0]                        block_key;
  logic [THREADS-1:0]                  final_done;

  block_asm #(
    .NUM_ENGINES (NUM_ENGINES),
    .RECORDS     (RECORDS)
  ) u_block_asm (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_checked      (record_checked),
    .record_error        (record_error),
    .record_slot         (record_slot),
    .record_length       (record_length),
    .record_data_id      (record_data_id),
    .record_start        (record_start),
    .record_beat0_valid  (record_beat0_valid),
    .record_beat0        (record_beat0),
    .record_freshness    (record_freshness),
    .allocate            (allocate),
    .allocate_index      (allocate_index),
    .allocate_error      (allocate_error),
    .allocate_slot       (allocate_slot),
    .allocate_length     (allocate_length),
    .allocate_start      (allocate_start),
    .allocate_beat0_valid (allocate_beat0_valid),
    .check               (check),
    .check_index         (check_index),
    .check_error         (check_error),
    .check_dispatch      (check_dispatch),
    .launch              (launch),
    .launch_index        (launch_index),
    .launch_thread       (launch_thread),
    .installed           (installed),
    .install_hold        (install_hold),
    .install_slot        (install_slot),
    .install_request     (install_request),
    .install_done        (install_done),
    .key_enable          (key_enable),
    .key_write           (key_write),
    .key_address         (key_address),
    .key_data            (key_capture),
    .sub_enable          (sub_enable),
    .sub_write           (sub_write),
    .sub_address         (sub_address),
    .sub_write_data      (sub_write_data),
    .sub_data            (sub_capture),
    .stage_claim         (stage_claim),
    .stage_read          (assembler_read),
    .stage_address       (assembler_address),
    .stage_data          (stage_capture),
    .wake                (wake),
    .thread_ready        (thread_ready),
    .thread_start        (thread_start),
    .first               (block_first),
    .block               (block_data),
    .key                 (block_key),
    .thread_done         (thread_done),
    .thread_mac          (thread_mac),
    .final_done          (final_done),
    .thread_record       (thread_record),
    .thread_message      (thread_message),
    .thread_address      (thread_address)
  );

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_engine
    cmac_engine u_engine (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .wake    (wake[i]),
      .ready   (thread_ready[2 * i +: 2]),
      .start   (thread_start[2 * i +: 2]),
      .first   ({2{block_first[i]}}),
      .block   ({2{block_data[i]}}),
      .key     ({2{block_key}}),
      .done    (thread_done[2 * i +: 2]),
      .mac     (thread_mac[2 * i +: 2])
    );
  end

  // Tag unit
  logic                                writeback_hold;
  logic [THREADS-1:0]                  mac_waiting;
  logic [THREADS-1:0][RECORD_BITS-1:0] mac_waiting_record;
  logic [3:0][31:0]                    statistics;

  tag_unit #(
    .THREADS (THREADS),
    .RECORDS (RECORDS)
  ) u_tag_unit (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .final_done         (final_done),
    .thread_record      (thread_record),
    .thread_mac         (thread_mac),
    .mac_waiting        (mac_waiting),
    .mac_waiting_record (mac_waiting_record),
    .record_valid       (record_valid),
    .record_checked     (record_checked),
    .record_retired     (record_retired),
    .record_error       (record_error),
    .record_mac_done    (record_mac_done),
    .record_match       (record_match),
    .record_direction   (record_direction),
    .record_pass_fresh  (record_pass_fresh),
    .record_ml          (record_ml),
    .record_context     (record_context),
    .record_freshness   (record_freshness),
    .record_tag         (record_tag),
    .capture            (capture),
    .capture_index      (capture_index),
    .capture_store      (capture_store),
    .capture_mac        (capture_mac),
    .capture_match      (capture_match),
    .retire             (retire),
    .retire_index       (retire_index),
    .hold               (writeback_hold),
    .writeback          (writeback),
    .writeback_index    (writeback_index),
    .writeback_data     (writeback_data),
    .statistics         (statistics)
  );

  // Egress
  egress #(
    .THREADS (THREADS),
    .RECORDS (RECORDS)
  ) u_egress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .record_valid       (record_valid),
    .record_looked_up   (record_looked_up),
    .record_checked     (record_checked),
    .record_emitted     (record_emitted),
    .record_error       (record_error),
    .record_direction   (record_direction),
    .record_mac_done    (record_mac_done),
    .record_match       (record_match),
    .record_pass_fresh  (record_pass_fresh),
    .record_context     (record_context),
    .record_data_id     (record_data_id),
    .record_length      (record_length),
    .record_fv          (record_fv),
    .record_ml          (record_ml),
    .record_start       (record_start),
    .record_beat0_valid (record_beat0_valid),
    .record_beat0       (record_beat0),
    .record_freshness   (record_freshness),
    .record_tag         (record_tag),
    .record_thread      (record_thread),
    .mac_waiting        (mac_waiting),
    .mac_waiting_record (mac_waiting_record),
    .thread_mac         (thread_mac),
    .emit               (emit),
    .emit_index         (emit_index),
    .drained            (drained),
    .drain_index        (drain_index),
    .stage_claim        (stage_claim),
    .stage_read         (egress_read),
    .stage_address      (egress_address),
    .stage_data         (stage_capture)
  );

  // Command executor
  cmd_exec #(
    .RECORDS (RECORDS)
  ) u_cmd_exec (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_index       (cmd_index),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .core_ready      (core_ready),
    .cmd_busy_core   (cmd_busy_core),
    .ctx_enable      (command_ctx_enable),
    .ctx_write       (command_ctx_write),
    .ctx_clear       (command_ctx_clear),
    .fresh_read      (command_fresh_read),
    .fresh_write     (command_fresh_write),
    .command_address (command_address),
    .context_word    (ctx_capture),
    .counter         (fresh_capture),
    .hold_valid      (hold_valid),
    .hold_context    (hold_context),
    .port_block      (port_block),
    .lookup_busy     (lookup_busy),
    .inflight_valid  (inflight_valid),
    .inflight_context (inflight_context),
    .writeback_hold  (writeback_hold),
    .in_scoreboard   (record_in_scoreboard),
    .context_index   (record_context),
    .slot_active     (record_slot_active),
    .slot            (record_slot),
    .installed       (installed),
    .install_hold    (install_hold),
    .install_slot    (install_slot),
    .install_request (install_request),
    .install_done    (install_done),
    .statistics      (statistics)
  );

  // Checks
  // Each check also waits for the rst_n pin. The synchronized reset starts at
  // random in simulation and can read high for two edges while the pin is
  // low, so core_rst_n alone does not show that a reset has acted.

  // Each memory port has one owner a cycle, and a two-port macro never reads
  // and writes one address in the same cycle, once the table is clear
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_ready !== 1'b1)
    lookup_read |-> !(command_ctx_enable | command_fresh_read));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_ready !== 1'b1)
    writeback |-> !command_fresh_write);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_ready !== 1'b1)
    assembler_read |-> !egress_read);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_ready !== 1'b1)
    ((lookup_read | command_fresh_read) & (writeback | command_fresh_write))
    |-> ((lookup_read ? lookup_index : command_address)
         != (writeback ? writeback_index : command_address)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_ready !== 1'b1)
    (stage_write & (assembler_read | egress_read))
    |-> (stage_write_address != (assembler_read ? assembler_address : egress_address)));

  // Staging reads stay within the beats that the ingress still holds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_ready !== 1'b1)
    assembler_read |-> (10'(9'(assembler_address - u_ingress.write_pointer + u_ingress.used[8:0]))
                        < u_ingress.used));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_ready !== 1'b1)
    egress_read |-> (10'(9'(egress_address - u_ingress.write_pointer + u_ingress.used[8:0]))
                     < u_ingress.used));

  // Each context has at most one PDU between lookup and retire
  for (genvar a = 0; a < RECORDS; a++) begin : g_unique
    for (genvar b = a + 1; b < RECORDS; b++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
        (record_in_scoreboard[a] & record_in_scoreboard[b])
        |-> (record_context[a] != record_context[b]));
    end
  end

  // The engine and the assembler's count agree on when a block ends
  for (genvar i = 0; i < THREADS; i++) begin : g_thread_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
      (thread_done[i] & u_block_asm.owned[i]) |-> (u_block_asm.due[i] == 5'd0));
  end

  // Starts only on a ready thread
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    (|thread_start) |-> ((thread_start & ~thread_ready) == '0));

  // One install job per request: none is chosen as the last one reports done
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    install_done |-> !u_block_asm.select_install);

  // A thread finishes its next message long after its last capture
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    (|final_done) |-> ((final_done & u_tag_unit.pending) == '0));

  // Every payload read is used by its own PDU: reads still in flight at a
  // PDU's last beat belong to the PDU after it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    emit |-> (u_egress.read_ahead
              || ((u_egress.read_pipe == '0) && (u_egress.fifo_count == 3'(u_egress.pop)))));

endmodule
