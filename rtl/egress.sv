// Egress stream: payload, TF and TM, in ingress order
module egress #(
  parameter int THREADS = 4,
  parameter int RECORDS = 6,
  localparam int RECORD_BITS = $clog2(RECORDS),
  localparam int ENTRIES = 1 << RECORD_BITS,
  localparam int THREAD_BITS = $clog2(THREADS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  output logic [63:0]                         m_axis_tdata,
  output logic [7:0]                          m_axis_tkeep,
  output logic                                m_axis_tlast,
  output logic [27:0]                         m_axis_tuser,
  output logic                                m_axis_tvalid,
  input  logic                                m_axis_tready,

  // Records
  input  logic [ENTRIES-1:0]                  record_valid,
  input  logic [ENTRIES-1:0]                  record_looked_up,
  input  logic [ENTRIES-1:0]                  record_checked,
  input  logic [ENTRIES-1:0]                  record_emitted,
  input  logic [ENTRIES-1:0]                  record_error,
  input  logic [ENTRIES-1:0]                  record_direction,
  input  logic [ENTRIES-1:0]                  record_mac_done,
  input  logic [ENTRIES-1:0]                  record_match,
  input  logic [ENTRIES-1:0]                  record_pass_fresh,
  input  logic [ENTRIES-1:0][8:0]             record_context,
  input  logic [ENTRIES-1:0][15:0]            record_data_id,
  input  logic [ENTRIES-1:0][11:0]            record_length,
  input  logic [ENTRIES-1:0][3:0]             record_fv,
  input  logic [ENTRIES-1:0][4:0]             record_ml,
  input  logic [ENTRIES-1:0][8:0]             record_start,
  input  logic [ENTRIES-1:0]                  record_beat0_valid,
  input  logic [ENTRIES-1:0][63:0]            record_beat0,
  input  logic [ENTRIES-1:0][63:0]            record_freshness,
  input  logic [ENTRIES-1:0][127:0]           record_tag,
  input  logic [ENTRIES-1:0][THREAD_BITS-1:0] record_thread,

  // MACs not yet in the record
  input  logic [THREADS-1:0]                  mac_waiting,
  input  logic [THREADS-1:0][RECORD_BITS-1:0] mac_waiting_record,
  input  logic [THREADS-1:0][127:0]           thread_mac,

  output logic                                emit,
  output logic [RECORD_BITS-1:0]              emit_index,

  // Staged beats of the head PDU passed to the output register
  output logic [8:0]                          drained,
  output logic [RECORD_BITS-1:0]              drain_index,

  // Staging, port B, after the assembler
  input  logic                                stage_claim,
  output logic                                stage_read,
  output logic [8:0]                          stage_address,
  input  logic [63:0]                         stage_data
);

  // Four beats cover the read latency but one, so staged beats leave at most
  // four in five cycles
  localparam int FIFO_DEPTH = 4;

  function automatic logic [RECORD_BITS-1:0] next_index(logic [RECORD_BITS-1:0] index);
    return (index == RECORD_BITS'(RECORDS - 1)) ? '0 : index + 1'b1;
  endfunction

  // Head PDU
  logic [RECORD_BITS-1:0] head;
  logic                   loaded;
  logic [8:0]             beat;
  logic [8:0]             last_beat;
  logic [12:0]            position;
  logic [8:0]             read_beat;
  logic [8:0]             read_end;
  logic                   shape_error;
  logic                   shape_direction;
  logic [3:0]             shape_fv;
  logic [4:0]             shape_ml;
  logic [4:0]             shape_extra;

  logic        head_error;
  logic        head_direction;
  logic [11:0] head_length;
  logic [3:0]  head_fv;
  logic [4:0]  head_ml;
  logic [12:0] head_bytes;
  logic        head_beat0_valid;

  assign head_error       = record_error[head];
  assign head_direction   = record_direction[head];
  assign head_length      = record_length[head];
  assign head_fv          = record_fv[head];
  assign head_ml          = record_ml[head];
  assign head_beat0_valid = record_beat0_valid[head];

  always_comb begin
    if (head_error) begin
      head_bytes = '0;
    end else if (head_direction) begin
      head_bytes = 13'(head_length);
    end else begin
      head_bytes = 13'(head_length) + 13'(head_fv) + 13'(head_ml);
    end
  end

  // Read side, which runs up to one PDU ahead of the head, so that the next
  // PDU's staged beats are in the FIFO when the head's last beat leaves
  logic [RECORD_BITS-1:0] read_head;
  logic                   read_loaded;
  logic [8:0]             read_start;
  logic                   read_ahead;
  logic                   read_done;
  logic                   read_ready;

  assign read_ahead = read_head != head;
  assign read_done  = read_loaded & (read_beat >= read_end);
  assign read_ready = record_valid[read_head] & ~record_emitted[read_head] & record_looked_up[read_head]
                    & record_checked[read_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head   <= '0;
      read_loaded <= 1'b0;
    end else if (read_done & ~read_ahead) begin
      read_head   <= next_index(read_head);
      read_loaded <= 1'b0;
    end else if (~read_loaded & read_ready) begin
      read_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~read_loaded) begin
      read_start <= record_start[read_head];
      read_beat  <= record_beat0_valid[read_head] ? 9'd1 : 9'd0;
      read_end   <= record_error[read_head] ? 9'd0 : 9'((13'(record_length[read_head]) + 13'd7) >> 3);
    end else if (issue) begin
      read_beat <= read_beat + 9'd1;
    end
  end

  // Read payload beats ahead from staging
  logic [2:0]                  read_pipe;
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [2:0]                  fifo_count;
  logic [1:0]                  fifo_read_pointer;
  logic [1:0]                  fifo_write_pointer;
  logic                        issue;
  logic                        pop;
  logic [2:0]                  outstanding;

  assign outstanding = fifo_count + 3'(read_pipe[0]) + 3'(read_pipe[1]) + 3'(read_pipe[2]);
  assign issue       = read_loaded & (read_beat < read_end) & (outstanding < 3'(FIFO_DEPTH)) & ~stage_claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe          <= '0;
      fifo_count         <= '0;
      fifo_read_pointer  <= '0;
      fifo_write_pointer <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], issue};
      if (read_pipe[2]) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(read_pipe[2]) - 3'(pop);
    end
  end

  // One clock gate for each FIFO entry
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (read_pipe[2] & (fifo_write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data[e] <= stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read <= 1'b0;
    end else begin
      stage_read <= issue;
    end
    if (issue) begin
      stage_address <= read_start + read_beat;
    end
  end

  // Next beat
  logic        can_emit;
  logic        from_beat0;
  logic        needs_payload;
  logic        needs_mac;
  logic        mac_ready;
  logic [63:0]  payload;
  logic [127:0] mac_value;
  logic [63:0]  freshness;
  logic [12:0]  remaining;
  logic [3:0]   keep_bytes;
  logic         next_valid;
  logic [63:0]  next_data;
  logic [7:0]   next_keep;
  logic         next_last;
  logic [27:0]  next_user;
  logic         load;
  logic         advance;

  // A verify PDU leaves once its compare is known
  assign can_emit      = loaded & (shape_error | ~shape_direction | record_mac_done[head]);
  assign from_beat0    = (beat == 9'd0) & head_beat0_valid;
  assign needs_payload = ~shape_error & position[12] & ~from_beat0;
  assign needs_mac     = ~shape_error & ~shape_direction
                       & ($signed(position) + 13'sd7 >= $signed(13'(shape_fv)))
                       & ($signed(position) < $signed(13'(shape_fv) + 13'(shape_ml)));

  always_comb begin
    mac_ready = record_mac_done[head];
    for (int i = 0; i < THREADS; i++) begin
      if (mac_waiting[i] & (mac_waiting_record[i] == head)) begin
        mac_ready = 1'b1;
      end
    end
  end

  // The MAC stays in its thread's register until the tag unit copies it
  assign mac_value = record_mac_done[head] ? record_tag[head] : thread_mac[record_thread[head]];
  assign payload   = from_beat0 ? record_beat0[head] : fifo_data[fifo_read_pointer];
  assign freshness = record_freshness[head];

  assign next_valid = can_emit & (~needs_payload | (fifo_count != 3'd0)) & (~needs_mac | mac_ready);

  // Fill the lanes: payload, the low FV bytes of F, the first ML bytes of the MAC
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [12:0] offset;
      logic [12:0] fresh_byte;
      logic [12:0] mac_byte;
      offset     = position + 13'(k);
      fresh_byte = offset + 13'd8 - 13'(shape_fv);
      mac_byte   = offset - 13'(shape_fv);
      if (shape_error) begin
        next_data[8 * k +: 8] = 8'h00;
      end else if (offset[12]) begin
        next_data[8 * k +: 8] = payload[8 * k +: 8];
      end else if (~shape_direction & (offset < 13'(shape_fv))) begin
        next_data[8 * k +: 8] = freshness[63 - 8 * fresh_byte[2:0] -: 8];
      end else if (~shape_direction & (offset < 13'(shape_fv) + 13'(shape_ml))) begin
        next_data[8 * k +: 8] = mac_value[127 - 8 * mac_byte[3:0] -: 8];
      end else begin
        next_data[8 * k +: 8] = 8'h00;
      end
    end
  end

  always_comb begin
    remaining = 13'(shape_extra) - position;
    if (shape_error | remaining[12] | (remaining == 13'd0)) begin
      keep_bytes = 4'd0;
    end else if (remaining >= 13'd8) begin
      keep_bytes = 4'd8;
    end else begin
      keep_bytes = remaining[3:0];
    end
    next_keep = 8'((9'd1 << keep_bytes) - 9'd1);
  end

  assign next_last = beat == last_beat;
  assign next_user = {shape_error,
                      ~shape_error & (~shape_direction | (record_pass_fresh[head] & record_match[head])),
                      shape_direction,
                      record_context[head],
                      record_data_id[head]};

  // m_axis_tready enables the output register directly
  assign load    = ~m_axis_tvalid | m_axis_tready;
  assign advance = next_valid & load;
  assign pop     = advance & needs_payload;

  // Reset TLAST with TVALID and load it only with a beat, so that no control
  // output is unknown after reset while the beat registers behind it are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= next_valid;
      m_axis_tlast  <= next_valid & next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= next_data;
      m_axis_tkeep <= next_keep;
      m_axis_tuser <= next_user;
    end
  end

  // Step to the next PDU after its last beat
  assign emit        = advance & next_last;
  assign emit_index  = head;
  assign drain_index = head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= '0;
    end else if (emit) begin
      drained <= '0;
    end else if (pop) begin
      drained <= drained + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= '0;
      loaded <= 1'b0;
    end else if (emit) begin
      head   <= next_index(head);
      loaded <= 1'b0;
    end else if (~loaded & record_valid[head] & ~record_emitted[head] & record_looked_up[head]
                 & record_checked[head]) begin
      loaded <= 1'b1;
    end
  end

  // Keep the head's shape in local registers, off the record multiplexers
  always_ff @(posedge clk) begin
    if (~loaded) begin
      shape_error     <= head_error;
      shape_direction <= head_direction;
      shape_fv        <= head_fv;
      shape_ml        <= head_ml;
      shape_extra     <= 5'(head_bytes - 13'(head_length));
      beat      <= '0;
      last_beat <= (head_bytes == 13'd0) ? 9'd0 : 9'((head_bytes - 13'd1) >> 3);
      position  <= -13'(head_length);
    end else if (advance) begin
      beat     <= beat + 9'd1;
      position <= position + 13'd8;
    end
  end

endmodule
