// Ingress stream, staging writes and PDU descriptors
module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [25:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Staging, port A
  output logic         stage_write,
  output logic [8:0]   stage_address,
  output logic [63:0]  stage_data,
  input  logic         release_valid,
  input  logic [8:0]   release_beats,

  // Descriptor of the PDU whose last beat is taken
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         desc_direction,
  output logic [8:0]   desc_context,
  output logic [15:0]  desc_data_id,
  output logic [11:0]  desc_length,
  output logic         desc_oversize,
  output logic [2:0]   desc_short_beats,
  output logic [3:0]   desc_tail,
  output logic [8:0]   desc_start,
  output logic [8:0]   desc_staged,
  output logic [255:0] desc_window
);

  localparam int STAGE_BEATS = 512;
  localparam int MAX_BEATS   = 256;

  // Port registers, two entries
  logic [1:0]       entry_valid;
  logic [1:0][63:0] entry_data;
  logic [1:0][7:0]  entry_keep;
  logic [1:0]       entry_last;
  logic [1:0][25:0] entry_user;
  logic             write_select;
  logic             read_select;
  logic             ready_q;
  logic             incoming;

  // Head beat
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic [25:0] head_user;

  // PDU in progress
  logic            in_pdu;
  logic [9:0]      beat_count;
  logic [25:0]     first_user;
  logic [8:0]      first_start;
  logic [2:0][63:0] previous;
  logic [8:0]      write_pointer;
  logic [9:0]      used;

  logic        stage_this;
  logic        room;
  logic        consume;
  logic [25:0] pdu_user;
  logic [3:0]  tail;
  logic [1:0]  fill_next;

  assign incoming      = s_axis_tvalid & ready_q;
  assign s_axis_tready = ready_q;

  always_comb begin
    head_valid = entry_valid[read_select];
    head_data  = entry_data[read_select];
    head_keep  = entry_keep[read_select];
    head_last  = entry_last[read_select];
    head_user  = entry_user[read_select];
  end

  // Count the bytes of the last beat from its highest set TKEEP bit
  always_comb begin
    tail = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (head_keep[k]) begin
        tail = 4'(k + 1);
      end
    end
  end

  // Take the head beat when staging has room and, on a last beat, lookup has room
  assign stage_this = beat_count < 10'(MAX_BEATS);
  assign room       = used < 10'(STAGE_BEATS);
  assign consume    = head_valid & (~stage_this | room) & (~head_last | desc_ready);
  assign pdu_user   = in_pdu ? first_user : head_user;

  // Describe the PDU at its last beat
  assign desc_valid       = head_valid & head_last & (~stage_this | room);
  assign desc_direction   = pdu_user[25];
  assign desc_context     = pdu_user[24:16];
  assign desc_data_id     = pdu_user[15:0];
  assign desc_length      = {beat_count[8:0], 3'b000} + 12'(tail);
  assign desc_oversize    = (beat_count > 10'(MAX_BEATS))
                          | ((beat_count == 10'(MAX_BEATS)) & (tail != 4'd0));
  assign desc_short_beats = (beat_count < 10'd4) ? 3'(beat_count + 10'd1) : 3'd0;
  assign desc_tail        = tail;
  assign desc_start       = in_pdu ? first_start : write_pointer;
  assign desc_staged      = stage_this ? 9'(beat_count + 10'd1) : 9'(MAX_BEATS);
  assign desc_window      = {head_data, previous[0], previous[1], previous[2]};

  // Fill the two entries alternately
  assign fill_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(incoming) - 2'(consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (consume) begin
        entry_valid[read_select] <= 1'b0;
        read_select              <= ~read_select;
      end
      if (incoming) begin
        entry_valid[write_select] <= 1'b1;
        write_select              <= ~write_select;
      end
      ready_q <= enable & (fill_next < 2'd2);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (incoming & (write_select == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[e] <= s_axis_tdata;
      entry_keep[e] <= s_axis_tkeep;
      entry_last[e] <= s_axis_tlast;
      entry_user[e] <= s_axis_tuser;
    end
  end

  // Count beats and remember the first beat of each PDU
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pdu        <= 1'b0;
      beat_count    <= '0;
      write_pointer <= '0;
      used          <= '0;
    end else begin
      if (consume) begin
        in_pdu <= ~head_last;
        if (head_last) begin
          beat_count <= '0;
        end else if (beat_count != '1) begin
          beat_count <= beat_count + 1'b1;
        end
        if (stage_this) begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      used <= used + 10'(consume & stage_this) - (release_valid ? 10'(release_beats) : 10'd0);
    end
  end

  logic first_clk;
  logic previous_clk;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (consume & ~in_pdu),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (consume),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge first_clk) begin
    first_user  <= head_user;
    first_start <= write_pointer;
  end

  always_ff @(posedge previous_clk) begin
    previous <= {previous[1:0], head_data};
  end

  // Load the staging write registers
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (consume & stage_this),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= consume & stage_this;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_address <= write_pointer;
    stage_data    <= head_data;
  end

endmodule
