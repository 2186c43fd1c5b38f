// Context lookup, error checks and full freshness
module ctx_lookup #(
  parameter int RECORDS = 6,
  localparam int RECORD_BITS = $clog2(RECORDS),
  localparam int ENTRIES = 1 << RECORD_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Descriptor from ingress
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic                          desc_direction,
  input  logic [8:0]                    desc_context,
  input  logic [15:0]                   desc_data_id,
  input  logic [11:0]                   desc_length,
  input  logic                          desc_oversize,
  input  logic [2:0]                    desc_short_beats,
  input  logic [3:0]                    desc_tail,
  input  logic [8:0]                    desc_start,
  input  logic [8:0]                    desc_staged,
  input  logic [255:0]                  desc_window,

  // Command executor interlock
  input  logic                          hold_valid,
  input  logic [8:0]                    hold_context,
  input  logic                          port_block,
  output logic                          busy,
  output logic                          inflight_valid,
  output logic [8:0]                    inflight_context,

  // Scoreboard
  input  logic [ENTRIES-1:0]            in_scoreboard,
  input  logic [ENTRIES-1:0][8:0]       context_index,
  input  logic [RECORD_BITS-1:0]        allocate_index,
  input  logic                          table_full,

  // Record writes
  output logic                          allocate,
  output logic                          allocate_direction,
  output logic [8:0]                    allocate_context,
  output logic [15:0]                   allocate_data_id,
  output logic [8:0]                    allocate_start,
  output logic [8:0]                    allocate_staged,
  output logic                          allocate_error,
  output logic [5:0]                    allocate_slot,
  output logic [3:0]                    allocate_fv,
  output logic [4:0]                    allocate_ml,
  output logic [11:0]                   allocate_length,
  output logic                          allocate_beat0_valid,
  output logic [63:0]                   allocate_beat0,
  output logic [127:0]                  allocate_tag,
  output logic                          fresh,
  output logic [RECORD_BITS-1:0]        fresh_index,
  output logic [63:0]                   fresh_value,
  output logic                          fresh_pass,

  // Context table and counter port A
  output logic                          lookup_read,
  output logic [8:0]                    lookup_index,
  input  logic [31:0]                   context_word,
  input  logic [63:0]                   counter
);

  function automatic logic [63:0] reverse_bytes64(logic [63:0] value);
    for (int k = 0; k < 8; k++) begin
      reverse_bytes64[63 - 8 * k -: 8] = value[8 * k +: 8];
    end
  endfunction

  function automatic logic [127:0] reverse_bytes128(logic [127:0] value);
    for (int k = 0; k < 16; k++) begin
      reverse_bytes128[127 - 8 * k -: 8] = value[8 * k +: 8];
    end
  endfunction

  // Held descriptor, kept until its context word is checked
  logic                   held_valid;
  logic                   held_issued;
  logic [1:0]             stage;
  logic                   held_direction;
  logic [8:0]             held_context;
  logic [15:0]            held_data_id;
  logic [11:0]            held_length;
  logic                   held_oversize;
  logic [2:0]             held_short_beats;
  logic [3:0]             held_tail;
  logic [8:0]             held_start;
  logic [8:0]             held_staged;
  logic [255:0]           held_window;

  // Freshness stage
  logic                   last_valid;
  logic [RECORD_BITS-1:0] last_record;
  logic                   last_direction;
  logic [3:0]             last_fv;
  logic [63:0]            last_received;
  logic [64:0]            last_incremented;

  logic       resolving;
  logic       take_new;
  logic       from_held;
  logic       candidate_valid;
  logic [8:0] candidate_context;
  logic       context_busy;
  logic       issue;

  // The record is taken once the context word is in; a full table holds the
  // captures, because no read is issued meanwhile. Records free only as PDUs
  // leave the egress, so a lookup that waits for one gives its reads back
  // while a core access needs the ports, and reads again afterwards.
  logic yielding;

  assign resolving  = held_valid & held_issued & (stage == 2'd3) & ~table_full;
  assign yielding   = held_issued & (stage == 2'd3) & table_full & port_block;
  assign desc_ready = ~held_valid | resolving;
  assign take_new   = desc_valid & desc_ready;
  assign from_held  = held_valid & ~held_issued;

  assign candidate_valid   = from_held | take_new;
  assign candidate_context = from_held ? held_context : desc_context;

  // Scoreboard: one PDU of a context between lookup and retire
  assign inflight_valid   = held_issued;
  assign inflight_context = held_context;

  always_comb begin
    context_busy = held_issued & (held_context == candidate_context);
    for (int r = 0; r < RECORDS; r++) begin
      if (in_scoreboard[r] & (context_index[r] == candidate_context)) begin
        context_busy = 1'b1;
      end
    end
  end

  assign issue = candidate_valid & ~context_busy & ~port_block
               & ~(hold_valid & (hold_context == candidate_context));

  assign busy = held_issued | last_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_issued <= 1'b0;
      stage       <= 2'd0;
    end else begin
      held_valid  <= take_new | (held_valid & ~resolving);
      held_issued <= issue | (held_issued & ~resolving & ~yielding);
      if (issue) begin
        stage <= 2'd1;
      end else if (held_issued & (stage != 2'd3)) begin
        stage <= stage + 1'b1;
      end
    end
  end

  // Held descriptor
  logic held_clk;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take_new),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_direction   <= desc_direction;
    held_context     <= desc_context;
    held_data_id     <= desc_data_id;
    held_length      <= desc_length;
    held_oversize    <= desc_oversize;
    held_short_beats <= desc_short_beats;
    held_tail        <= desc_tail;
    held_start       <= desc_start;
    held_staged      <= desc_staged;
    held_window      <= desc_window;
  end

  // Load the memory address registers; reset clears the enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read <= 1'b0;
    end else begin
      lookup_read <= issue;
    end
    if (issue) begin
      lookup_index <= candidate_context;
    end
  end

  // Check the context word
  logic         word_valid;
  logic [3:0]   word_fv;
  logic [4:0]   word_ml;
  logic [5:0]   word_slot;
  logic [4:0]   trailer_offset;
  logic [255:0] trailer_view;
  logic [63:0]  received;
  logic [127:0] tag_mask;

  assign word_slot  = context_word[5:0];
  assign word_fv    = context_word[9:6];
  assign word_ml    = context_word[14:10];
  assign word_valid = context_word[15];

  assign allocate           = resolving;
  assign allocate_direction = held_direction;
  assign allocate_context   = held_context;
  assign allocate_data_id   = held_data_id;
  assign allocate_start     = held_start;
  assign allocate_staged    = held_staged;
  assign allocate_slot      = word_slot;
  assign allocate_fv        = word_fv;
  assign allocate_ml        = word_ml;
  assign allocate_error     = ~word_valid | (word_fv > 4'd8) | (word_ml == 5'd0) | (word_ml > 5'd16)
                            | held_oversize
                            | (held_direction & (held_length < 12'(word_fv) + 12'(word_ml)))
                            | (~held_direction & (&counter));
  assign allocate_length    = held_direction ? held_length - 12'(word_fv) - 12'(word_ml) : held_length;

  // Payload beat 0 is in the window when the PDU has at most four beats
  assign allocate_beat0_valid = held_short_beats != 3'd0;

  always_comb begin
    case (held_short_beats)
      3'd1:    allocate_beat0 = held_window[255:192];
      3'd2:    allocate_beat0 = held_window[191:128];
      3'd3:    allocate_beat0 = held_window[127:64];
      default: allocate_beat0 = held_window[63:0];
    endcase
  end

  // Mask the bytes of the truncated freshness
  logic [63:0] word_mask;

  always_comb begin
    word_mask = '0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < word_fv) begin
        word_mask[8 * k +: 8] = 8'hff;
      end
    end
  end

  // Take the trailer from the end of the window: 8 bytes before TM, then TM
  assign trailer_offset = 5'd16 + 5'(held_tail) - word_ml;
  assign trailer_view   = held_window >> {trailer_offset, 3'b000};

  always_comb begin
    tag_mask = '0;
    for (int k = 0; k < 16; k++) begin
      if (5'(k) < word_ml) begin
        tag_mask[127 - 8 * k -: 8] = 8'hff;
      end
    end
  end

  assign received     = reverse_bytes64(trailer_view[63:0]) & word_mask;
  assign allocate_tag = held_direction ? reverse_bytes128(trailer_view[191:64]) & tag_mask : '0;

  // Counter increment, in the cycle of the context word
  // C + 1 for generate and for FV = 0, else the upper part plus one, with the
  // truncated bits set so that the carry passes them
  logic [63:0] increment_source;
  logic [64:0] incremented;

  assign increment_source = (~held_direction | (word_fv == 4'd0)) ? counter : (counter | word_mask);
  assign incremented      = {1'b0, increment_source} + 65'd1;

  // Freshness stage, one cycle after the context word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= resolving;
    end
  end

  logic last_clk;

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    (resolving),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_record      <= allocate_index;
    last_direction   <= held_direction;
    last_fv          <= word_fv;
    last_received    <= received;
    last_incremented <= incremented;
  end

  // Full freshness in 65 bits
  // The counter capture still holds this PDU's counter here: the next lookup
  // issued in the cycle of the context check reaches the capture two cycles
  // later, and commands wait while busy is high.
  logic [63:0] window_mask;
  logic [63:0] low;
  logic        above;
  logic [64:0] full;

  always_comb begin
    window_mask = '0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < last_fv) begin
        window_mask[8 * k +: 8] = 8'hff;
      end
    end
  end

  assign low   = counter & window_mask;
  assign above = last_received > low;

  always_comb begin
    if (~last_direction | (last_fv == 4'd0)) begin
      full = last_incremented;
    end else if (last_fv >= 4'd8) begin
      full = {1'b0, last_received};
    end else if (above) begin
      full = {1'b0, (counter & ~window_mask) | last_received};
    end else begin
      full = last_incremented | {1'b0, last_received};
    end
  end

  assign fresh       = last_valid;
  assign fresh_index = last_record;
  assign fresh_value = full[63:0];
  assign fresh_pass  = (last_direction & (last_fv >= 4'd8)) ? above : ~full[64];

endmodule
