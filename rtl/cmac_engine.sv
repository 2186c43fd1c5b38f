// AES-128 CMAC engine
module cmac_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              wake,
  output logic [1:0]        ready,
  input  logic [1:0]        start,
  input  logic [1:0]        first,
  input  logic [1:0][127:0] block,
  input  logic [1:0][127:0] key,
  output logic [1:0]        done,
  output logic [1:0][127:0] mac
);

  localparam logic [3:0] LAST_ROUND = 4'd10;

  function automatic logic [7:0] xtime(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] round_constant(logic [3:0] round_number);
    case (round_number)
      4'd1:    return 8'h01;
      4'd2:    return 8'h02;
      4'd3:    return 8'h04;
      4'd4:    return 8'h08;
      4'd5:    return 8'h10;
      4'd6:    return 8'h20;
      4'd7:    return 8'h40;
      4'd8:    return 8'h80;
      4'd9:    return 8'h1b;
      4'd10:   return 8'h36;
      default: return 8'h00;
    endcase
  endfunction

  // Byte n of a 128-bit state (row n % 4, column n / 4)
  function automatic logic [7:0] state_byte(logic [127:0] value, int n);
    return value[127 - 8 * n -: 8];
  endfunction

  logic gated_clk;
  logic clock_enable;

  logic             slot;
  logic [1:0]       busy;
  logic [1:0][3:0]  round;

  logic [127:0]       substituted;
  logic [127:0]       state;
  logic [1:0][127:0]  cipher_key;
  logic [1:0][127:0]  round_key;
  logic [1:0][127:0]  chain;

  logic [1:0] launch;
  logic [1:0] finish;
  logic [1:0] busy_next;

  // Gate the clock while both threads are idle. Keep it running in reset,
  // so that the control registers also take their reset values on a clock
  // edge when the reset never falls, as in a simulation that starts at zero.
  assign clock_enable = wake | (|start) | (|busy) | (|done) | ~rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Stage 1 belongs to thread slot, stage 2 to the other thread
  logic stage1_busy;
  logic stage2_busy;

  assign stage1_busy = busy[slot];
  assign stage2_busy = busy[!slot];

  always_comb begin
    launch = start & ready;
    finish = '0;
    finish[!slot] = stage2_busy && round[!slot] == LAST_ROUND + 4'd1;
  end

  // Stage 1 input
  // Round 1 takes block ^ chain ^ K0, or block ^ key on the first block of a
  // message. The key term is formed beside the block select so that the
  // block sees only one XOR ahead of the S-boxes.
  logic [127:0] data_term;
  logic [127:0] key_term;
  logic [127:0] sbox_input;

  always_comb begin
    data_term = stage1_busy ? state : block[slot];

    if (stage1_busy)
      key_term = round_key[slot];
    else if (first[slot])
      key_term = key[slot];
    else
      key_term = round_key[slot] ^ chain[slot];

    sbox_input = data_term ^ key_term;
  end

  // SubBytes
  logic [127:0] sbox_output;

  for (genvar n = 0; n < 16; n++) begin : g_data_sbox
    aes_sbox u_sbox (
      .in_byte  (sbox_input[127 - 8 * n -: 8]),
      .out_byte (sbox_output[127 - 8 * n -: 8])
    );
  end

  // Key expansion, one round key per stage-1 cycle
  logic [127:0] expand_input;
  logic [31:0]  rotated_word;
  logic [31:0]  substituted_word;
  logic [31:0]  key_word_mix;
  logic [127:0] next_round_key;

  assign expand_input = (!stage1_busy && first[slot]) ? key[slot] : round_key[slot];
  assign rotated_word = {expand_input[23:0], expand_input[31:24]};

  for (genvar n = 0; n < 4; n++) begin : g_key_sbox
    aes_sbox u_sbox (
      .in_byte  (rotated_word[31 - 8 * n -: 8]),
      .out_byte (substituted_word[31 - 8 * n -: 8])
    );
  end

  always_comb begin
    key_word_mix = substituted_word ^ {round_constant(round[slot]), 24'h0};
    next_round_key[127:96] = expand_input[127:96] ^ key_word_mix;
    next_round_key[95:64]  = expand_input[95:64] ^ expand_input[127:96] ^ key_word_mix;
    next_round_key[63:32]  = expand_input[63:32] ^ expand_input[95:64]
                           ^ expand_input[127:96] ^ key_word_mix;
    next_round_key[31:0]   = expand_input[31:0] ^ expand_input[63:32]
                           ^ expand_input[95:64] ^ expand_input[127:96] ^ key_word_mix;
  end

  // Stage 2, ShiftRows then MixColumns or the last AddRoundKey
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] final_output;

  always_comb begin
    for (int column = 0; column < 4; column++)
      for (int row = 0; row < 4; row++)
        shifted[127 - 8 * (4 * column + row) -: 8] =
          state_byte(substituted, 4 * ((column + row) % 4) + row);

    for (int column = 0; column < 4; column++) begin : mix_column
      logic [7:0] a0, a1, a2, a3;
      a0 = state_byte(shifted, 4 * column);
      a1 = state_byte(shifted, 4 * column + 1);
      a2 = state_byte(shifted, 4 * column + 2);
      a3 = state_byte(shifted, 4 * column + 3);
      mixed[127 - 32 * column -: 32] = {
        xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3,
        xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0,
        xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1,
        xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2
      };
    end

    final_output = shifted ^ round_key[!slot];
  end

  // Pipeline registers, shared by the two threads
  always_ff @(posedge gated_clk) begin
    substituted <= sbox_output;
    state       <= mixed;
  end

  // Per-thread keys and chaining values
  // round_key is reloaded only when a block finishes. A reset in the middle of
  // a block leaves it part way through the schedule, so the next block of that
  // thread must be a first block.
  for (genvar t = 0; t < 2; t++) begin : g_thread_data
    always_ff @(posedge gated_clk) begin
      if (launch[t] && first[t])
        cipher_key[t] <= key[t];

      if (finish[t])
        round_key[t] <= cipher_key[t];
      else if (launch[t] || (slot == 1'(t) && busy[t]))
        round_key[t] <= next_round_key;

      if (finish[t])
        chain[t] <= final_output;
    end
  end

  assign mac = chain;

  // Thread control
  always_comb begin
    busy_next = (busy | launch) & ~finish;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot  <= 1'b0;
      busy  <= '0;
      round <= {2{4'd1}};
      ready <= 2'b01;
      done  <= '0;
    end else begin
      slot  <= !slot;
      busy  <= busy_next;
      done  <= finish;
      ready <= (slot ? 2'b01 : 2'b10) & ~busy_next;

      for (int t = 0; t < 2; t++)
        if (finish[t])
          round[t] <= 4'd1;
        else if (launch[t] || (slot == 1'(t) && busy[t]))
          round[t] <= round[t] + 4'd1;
    end
  end

endmodule
