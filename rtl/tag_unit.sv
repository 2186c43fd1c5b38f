// MAC capture, compare, counter write-back and statistics
module tag_unit #(
  parameter int THREADS = 4,
  parameter int RECORDS = 6,
  localparam int RECORD_BITS = $clog2(RECORDS),
  localparam int ENTRIES = 1 << RECORD_BITS,
  localparam int THREAD_BITS = $clog2(THREADS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Messages whose last block has finished
  input  logic [THREADS-1:0]                  final_done,
  input  logic [THREADS-1:0][RECORD_BITS-1:0] thread_record,
  input  logic [THREADS-1:0][127:0]           thread_mac,
  output logic [THREADS-1:0]                  mac_waiting,
  output logic [THREADS-1:0][RECORD_BITS-1:0] mac_waiting_record,

  // Records
  input  logic [ENTRIES-1:0]                  record_valid,
  input  logic [ENTRIES-1:0]                  record_checked,
  input  logic [ENTRIES-1:0]                  record_retired,
  input  logic [ENTRIES-1:0]                  record_error,
  input  logic [ENTRIES-1:0]                  record_mac_done,
  input  logic [ENTRIES-1:0]                  record_match,
  input  logic [ENTRIES-1:0]                  record_direction,
  input  logic [ENTRIES-1:0]                  record_pass_fresh,
  input  logic [ENTRIES-1:0][4:0]             record_ml,
  input  logic [ENTRIES-1:0][8:0]             record_context,
  input  logic [ENTRIES-1:0][63:0]            record_freshness,
  input  logic [ENTRIES-1:0][127:0]           record_tag,

  // Record writes
  output logic                                capture,
  output logic [RECORD_BITS-1:0]              capture_index,
  output logic                                capture_store,
  output logic [127:0]                        capture_mac,
  output logic                                capture_match,
  output logic                                retire,
  output logic [RECORD_BITS-1:0]              retire_index,

  // Counter write-back, port B
  input  logic                                hold,
  output logic                                writeback,
  output logic [8:0]                          writeback_index,
  output logic [63:0]                         writeback_data,

  // Statistics: generated, passed, failed, errors
  output logic [3:0][31:0]                    statistics
);

  function automatic logic [RECORD_BITS-1:0] next_index(logic [RECORD_BITS-1:0] index);
    return (index == RECORD_BITS'(RECORDS - 1)) ? '0 : index + 1'b1;
  endfunction

  // Capture one finished MAC a cycle; the engine holds the others for 20 cycles
  logic [THREADS-1:0]                  pending;
  logic [THREADS-1:0][RECORD_BITS-1:0] pending_record;
  logic [THREAD_BITS-1:0]              pick;
  logic [127:0]                        tag_mask;

  always_comb begin
    pick = '0;
    for (int i = THREADS - 1; i >= 0; i--) begin
      mac_waiting[i]        = pending[i] | final_done[i];
      mac_waiting_record[i] = pending[i] ? pending_record[i] : thread_record[i];
      if (mac_waiting[i]) begin
        pick = THREAD_BITS'(i);
      end
    end
  end

  assign capture       = |mac_waiting;
  assign capture_index = mac_waiting_record[pick];
  assign capture_mac   = thread_mac[pick];
  assign capture_store = ~record_direction[capture_index];

  always_comb begin
    tag_mask = '0;
    for (int k = 0; k < 16; k++) begin
      if (5'(k) < record_ml[capture_index]) begin
        tag_mask[127 - 8 * k -: 8] = 8'hff;
      end
    end
  end

  assign capture_match = ((record_tag[capture_index] ^ capture_mac) & tag_mask) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= mac_waiting & ~(THREADS'(capture) << pick);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < THREADS; i++) begin
      if (final_done[i] & ~pending[i]) begin
        pending_record[i] <= thread_record[i];
      end
    end
  end

  // Retire PDUs in order
  logic [RECORD_BITS-1:0] head;
  logic                   head_ready;
  logic                   head_error;
  logic                   head_direction;
  logic                   head_pass;
  logic                   head_write;

  assign head_error     = record_error[head];
  assign head_direction = record_direction[head];
  assign head_ready     = record_valid[head] & ~record_retired[head] & record_checked[head]
                        & (head_error | record_mac_done[head]) & ~hold;
  assign head_pass      = ~head_error & (~head_direction | (record_pass_fresh[head] & record_match[head]));
  assign head_write     = ~head_error & (~head_direction | head_pass);

  assign retire       = head_ready;
  assign retire_index = head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_ready) begin
      head <= next_index(head);
    end
  end

  logic writeback_clk;

  clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (head_ready),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback <= 1'b0;
    end else begin
      writeback <= head_ready & head_write;
    end
  end

  always_ff @(posedge writeback_clk) begin
    writeback_index <= record_context[head];
    writeback_data  <= record_freshness[head];
  end

  // Statistics, saturating, counted one cycle after the retire
  logic       count_valid;
  logic [1:0] counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      counted <= head_error ? 2'd3 : (~head_direction ? 2'd0 : (head_pass ? 2'd1 : 2'd2));
    end
  end

  // Statistics counters
  // The gate also opens in reset, so that the counters clear on a clock
  // edge where the reset is held from the start and never falls.
  logic statistics_clk;

  clock_gate u_statistics_gate (
    .clk       (clk),
    .enable    (count_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (statistics_clk)
  );

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      statistics <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (count_valid & (counted == 2'(n)) & (statistics[n] != '1)) begin
          statistics[n] <= statistics[n] + 32'd1;
        end
      end
    end
  end

endmodule
