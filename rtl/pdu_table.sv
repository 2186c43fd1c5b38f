// PDU record table
module pdu_table #(
  parameter int RECORDS = 6,
  parameter int THREADS = 4,
  localparam int RECORD_BITS = $clog2(RECORDS),
  localparam int THREAD_BITS = $clog2(THREADS),
  localparam int ENTRIES = 1 << RECORD_BITS,
  localparam int MAX_BEATS = 256
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Allocation once the context word is checked
  input  logic                                allocate,
  input  logic                                allocate_direction,
  input  logic [8:0]                          allocate_context,
  input  logic [15:0]                         allocate_data_id,
  input  logic [8:0]                          allocate_start,
  input  logic [8:0]                          allocate_staged,
  input  logic                                allocate_error,
  input  logic [5:0]                          allocate_slot,
  input  logic [3:0]                          allocate_fv,
  input  logic [4:0]                          allocate_ml,
  input  logic [11:0]                         allocate_length,
  input  logic                                allocate_beat0_valid,
  input  logic [63:0]                         allocate_beat0,
  input  logic [127:0]                        allocate_tag,
  output logic [RECORD_BITS-1:0]              allocate_index,
  output logic                                table_full,

  // Full freshness
  input  logic                                fresh,
  input  logic [RECORD_BITS-1:0]              fresh_index,
  input  logic [63:0]                         fresh_value,
  input  logic                                fresh_pass,

  // Dispatch check
  input  logic                                check,
  input  logic [RECORD_BITS-1:0]              check_index,
  input  logic                                check_error,
  input  logic                                check_dispatch,

  // First block started
  input  logic                                launch,
  input  logic [RECORD_BITS-1:0]              launch_index,
  input  logic [THREAD_BITS-1:0]              launch_thread,

  // MAC taken from the engine
  input  logic                                capture,
  input  logic [RECORD_BITS-1:0]              capture_index,
  input  logic                                capture_store,
  input  logic [127:0]                        capture_mac,
  input  logic                                capture_match,

  // Retired by the tag unit
  input  logic                                retire,
  input  logic [RECORD_BITS-1:0]              retire_index,

  // Last beat left egress
  input  logic                                emit,
  input  logic [RECORD_BITS-1:0]              emit_index,

  // Staged beats that the egress head has passed on
  input  logic [8:0]                          drained,
  input  logic [RECORD_BITS-1:0]              drain_index,

  // Engine threads and the staging address of their current block
  input  logic [THREADS-1:0]                  thread_message,
  input  logic [THREADS-1:0][RECORD_BITS-1:0] thread_record,
  input  logic [THREADS-1:0][8:0]             thread_address,

  // Staging beats given back
  output logic                                release_valid,
  output logic [8:0]                          release_beats,

  // Record fields
  output logic [ENTRIES-1:0]                  valid,
  output logic [ENTRIES-1:0]                  in_scoreboard,
  output logic [ENTRIES-1:0]                  looked_up,
  output logic [ENTRIES-1:0]                  checked,
  output logic [ENTRIES-1:0]                  error,
  output logic [ENTRIES-1:0]                  slot_active,
  output logic [ENTRIES-1:0]                  mac_done,
  output logic [ENTRIES-1:0]                  match,
  output logic [ENTRIES-1:0]                  retired,
  output logic [ENTRIES-1:0]                  emitted,
  output logic [ENTRIES-1:0]                  direction,
  output logic [ENTRIES-1:0][8:0]             context_index,
  output logic [ENTRIES-1:0][15:0]            data_id,
  output logic [ENTRIES-1:0][8:0]             start,
  output logic [ENTRIES-1:0][8:0]             staged,
  output logic [ENTRIES-1:0][5:0]             slot,
  output logic [ENTRIES-1:0][3:0]             fv,
  output logic [ENTRIES-1:0][4:0]             ml,
  output logic [ENTRIES-1:0][11:0]            length,
  output logic [ENTRIES-1:0]                  beat0_valid,
  output logic [ENTRIES-1:0][63:0]            beat0,
  output logic [ENTRIES-1:0][127:0]           tag,
  output logic [ENTRIES-1:0][63:0]            freshness,
  output logic [ENTRIES-1:0]                  pass_fresh,
  output logic [ENTRIES-1:0][THREAD_BITS-1:0] thread
);

  // Record state; the ports add constant entries up to a power of two, so
  // that an index never reads past the end
  logic [RECORDS-1:0]                    record_valid;
  logic [RECORDS-1:0]                    record_in_scoreboard;
  logic [RECORDS-1:0]                    record_looked_up;
  logic [RECORDS-1:0]                    record_checked;
  logic [RECORDS-1:0]                    record_error;
  logic [RECORDS-1:0]                    record_slot_active;
  logic [RECORDS-1:0]                    record_mac_done;
  logic [RECORDS-1:0]                    record_match;
  logic [RECORDS-1:0]                    record_retired;
  logic [RECORDS-1:0]                    record_emitted;
  logic [RECORDS-1:0]                    record_direction;
  logic [RECORDS-1:0][8:0]               record_context_index;
  logic [RECORDS-1:0][15:0]              record_data_id;
  logic [RECORDS-1:0][8:0]               record_start;
  logic [RECORDS-1:0][8:0]               record_staged;
  logic [RECORDS-1:0][5:0]               record_slot;
  logic [RECORDS-1:0][3:0]               record_fv;
  logic [RECORDS-1:0][4:0]               record_ml;
  logic [RECORDS-1:0][11:0]              record_length;
  logic [RECORDS-1:0]                    record_beat0_valid;
  logic [RECORDS-1:0][63:0]              record_beat0;
  logic [RECORDS-1:0][127:0]             record_tag;
  logic [RECORDS-1:0][63:0]              record_freshness;
  logic [RECORDS-1:0]                    record_pass_fresh;
  logic [RECORDS-1:0][THREAD_BITS-1:0]   record_thread;

  always_comb begin
    valid = '0;
    valid[RECORDS-1:0] = record_valid;
    in_scoreboard = '0;
    in_scoreboard[RECORDS-1:0] = record_in_scoreboard;
    looked_up = '0;
    looked_up[RECORDS-1:0] = record_looked_up;
    checked = '0;
    checked[RECORDS-1:0] = record_checked;
    error = '0;
    error[RECORDS-1:0] = record_error;
    slot_active = '0;
    slot_active[RECORDS-1:0] = record_slot_active;
    mac_done = '0;
    mac_done[RECORDS-1:0] = record_mac_done;
    match = '0;
    match[RECORDS-1:0] = record_match;
    retired = '0;
    retired[RECORDS-1:0] = record_retired;
    emitted = '0;
    emitted[RECORDS-1:0] = record_emitted;
    direction = '0;
    direction[RECORDS-1:0] = record_direction;
    context_index = '0;
    context_index[RECORDS-1:0] = record_context_index;
    data_id = '0;
    data_id[RECORDS-1:0] = record_data_id;
    start = '0;
    start[RECORDS-1:0] = record_start;
    staged = '0;
    staged[RECORDS-1:0] = record_staged;
    slot = '0;
    slot[RECORDS-1:0] = record_slot;
    fv = '0;
    fv[RECORDS-1:0] = record_fv;
    ml = '0;
    ml[RECORDS-1:0] = record_ml;
    length = '0;
    length[RECORDS-1:0] = record_length;
    beat0_valid = '0;
    beat0_valid[RECORDS-1:0] = record_beat0_valid;
    beat0 = '0;
    beat0[RECORDS-1:0] = record_beat0;
    tag = '0;
    tag[RECORDS-1:0] = record_tag;
    freshness = '0;
    freshness[RECORDS-1:0] = record_freshness;
    pass_fresh = '0;
    pass_fresh[RECORDS-1:0] = record_pass_fresh;
    thread = '0;
    thread[RECORDS-1:0] = record_thread;
  end

  logic [RECORD_BITS-1:0] allocate_pointer;
  logic [RECORD_BITS-1:0] free_pointer;
  logic                   free_now;

  function automatic logic [RECORD_BITS-1:0] next_index(logic [RECORD_BITS-1:0] index);
    return (index == RECORD_BITS'(RECORDS - 1)) ? '0 : index + 1'b1;
  endfunction

  // Allocate and free records in order
  assign allocate_index = allocate_pointer;
  assign table_full     = valid[allocate_pointer];
  assign free_now       = valid[free_pointer] & emitted[free_pointer] & retired[free_pointer];

  // Give staging beats back in ring order. The oldest record gives back the
  // beats that both the egress and the assembler are done with, and the rest
  // when it is freed. The assembler is done with the beats of the block that
  // its thread runs and of those before it, and with every beat once the MAC
  // is taken or when the record was never dispatched. Either count can fall
  // back as a thread moves on, so only the part above the beats given back
  // so far is released.
  logic [8:0]  egress_done;
  logic [8:0]  assembler_done;
  logic [8:0]  done_beats;
  logic [8:0]  released;
  logic [8:0]  release_next;

  always_comb begin
    egress_done = '0;
    if (emitted[free_pointer]) begin
      egress_done = staged[free_pointer];
    end else if (drain_index == free_pointer) begin
      egress_done = drained;
    end

    assembler_done = '0;
    if (mac_done[free_pointer] | error[free_pointer]) begin
      assembler_done = 9'(MAX_BEATS);
    end else begin
      for (int i = 0; i < THREADS; i++) begin
        if (thread_message[i] & (thread_record[i] == free_pointer)) begin
          assembler_done = thread_address[i] + 9'd2 - start[free_pointer];
        end
      end
    end

    if (~valid[free_pointer]) begin
      done_beats = '0;
    end else if (free_now) begin
      done_beats = staged[free_pointer];
    end else if (egress_done < assembler_done) begin
      done_beats = egress_done;
    end else begin
      done_beats = assembler_done;
    end

    release_next = (done_beats > released) ? done_beats - released : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      free_pointer     <= '0;
      released         <= '0;
      release_valid    <= 1'b0;
    end else begin
      if (allocate) begin
        allocate_pointer <= next_index(allocate_pointer);
      end
      if (free_now) begin
        free_pointer <= next_index(free_pointer);
        released     <= '0;
      end else begin
        released <= released + release_next;
      end
      release_valid <= release_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_next != '0) begin
      release_beats <= release_next;
    end
  end

  // One record
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic allocate_this;
    logic fresh_this;
    logic check_this;
    logic launch_this;
    logic capture_this;
    logic retire_this;
    logic emit_this;
    logic free_this;

    assign allocate_this = allocate & (allocate_pointer == RECORD_BITS'(r));
    assign fresh_this    = fresh & (fresh_index == RECORD_BITS'(r));
    assign check_this    = check & (check_index == RECORD_BITS'(r));
    assign launch_this   = launch & (launch_index == RECORD_BITS'(r));
    assign capture_this  = capture & (capture_index == RECORD_BITS'(r));
    assign retire_this   = retire & (retire_index == RECORD_BITS'(r));
    assign emit_this     = emit & (emit_index == RECORD_BITS'(r));
    assign free_this     = free_now & (free_pointer == RECORD_BITS'(r));

    // Progress flags; the assembler may check a record in its allocation cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_valid[r]         <= 1'b0;
        record_in_scoreboard[r] <= 1'b0;
        record_looked_up[r]     <= 1'b0;
        record_checked[r]       <= 1'b0;
        record_error[r]         <= 1'b0;
        record_slot_active[r]   <= 1'b0;
        record_mac_done[r]      <= 1'b0;
        record_retired[r]       <= 1'b0;
        record_emitted[r]       <= 1'b0;
      end else if (allocate_this) begin
        record_valid[r]         <= 1'b1;
        record_in_scoreboard[r] <= 1'b1;
        record_looked_up[r]     <= 1'b0;
        record_checked[r]       <= check_this;
        record_error[r]         <= allocate_error | (check_this & check_error);
        record_slot_active[r]   <= check_this & check_dispatch;
        record_mac_done[r]      <= 1'b0;
        record_retired[r]       <= 1'b0;
        record_emitted[r]       <= 1'b0;
      end else begin
        if (free_this) begin
          record_valid[r] <= 1'b0;
        end

        if (fresh_this) begin
          record_looked_up[r] <= 1'b1;
        end

        if (check_this) begin
          record_checked[r]     <= 1'b1;
          record_slot_active[r] <= check_dispatch;
          if (check_error) begin
            record_error[r] <= 1'b1;
          end
        end

        if (capture_this) begin
          record_mac_done[r] <= 1'b1;
        end

        if (retire_this) begin
          record_retired[r]       <= 1'b1;
          record_in_scoreboard[r] <= 1'b0;
          record_slot_active[r]   <= 1'b0;
        end

        if (emit_this) begin
          record_emitted[r] <= 1'b1;
        end
      end
    end

    // Clock gates of the record's fields
    // Each field group loads only on its own step, so its clock runs only
    // in that cycle. The thread and match bits are too few to earn a gate.
    logic fields_clk;
    logic tag_clk;
    logic freshness_clk;

    clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (allocate_this),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (allocate_this | (capture_this & capture_store)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    clock_gate u_freshness_gate (
      .clk       (clk),
      .enable    (fresh_this),
      .scan_en   (scan_en),
      .gated_clk (freshness_clk)
    );

    // Fields written at allocation
    always_ff @(posedge fields_clk) begin
      record_direction[r]     <= allocate_direction;
      record_context_index[r] <= allocate_context;
      record_data_id[r]       <= allocate_data_id;
      record_start[r]         <= allocate_start;
      record_staged[r]        <= allocate_staged;
      record_slot[r]          <= allocate_slot;
      record_fv[r]            <= allocate_fv;
      record_ml[r]            <= allocate_ml;
      record_length[r]        <= allocate_length;
      record_beat0_valid[r]   <= allocate_beat0_valid;
      record_beat0[r]         <= allocate_beat0;
    end

    // Tag: the received one at allocation, the MAC once computed
    always_ff @(posedge tag_clk) begin
      record_tag[r] <= allocate_this ? allocate_tag : capture_mac;
    end

    // Full freshness from lookup
    always_ff @(posedge freshness_clk) begin
      record_freshness[r]  <= fresh_value;
      record_pass_fresh[r] <= fresh_pass;
    end

    // Thread and match
    always_ff @(posedge clk) begin
      if (launch_this) begin
        record_thread[r] <= launch_thread;
      end

      if (capture_this) begin
        record_match[r] <= capture_match;
      end
    end
  end

endmodule
