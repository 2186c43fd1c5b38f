// SecOC reference model
`timescale 1ns/1ps
package secoc_ref_pkg;

  typedef logic [127:0] block_t;
  typedef logic [10:0][127:0] round_keys_t;
  typedef byte unsigned byte_queue_t[$];

  localparam int NUM_CONTEXTS = 512;
  localparam int NUM_SLOTS = 64;
  localparam int MAX_INPUT = 2048;
  localparam logic [63:0] COUNTER_TOP = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  // AES-128. The heavy functions carry a no_inline_task comment because Verilator
  // would otherwise copy them into every caller, which makes the build far slower.

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {SBOX[word[31:24]], SBOX[word[23:16]], SBOX[word[15:8]], SBOX[word[7:0]]};
  endfunction

  function automatic round_keys_t expand_key(block_t key);
    /*verilator no_inline_task*/
    logic [31:0] words [44];
    logic [7:0] rcon;
    logic [31:0] temp;
    round_keys_t round_keys;

    for (int i = 0; i < 4; i++)
      words[i] = key[127 - 32 * i -: 32];
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int r = 0; r <= 10; r++)
      round_keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    return round_keys;
  endfunction

  // State byte k (column k / 4, row k % 4) sits at bits 127 - 8k downwards
  function automatic block_t aes_encrypt(round_keys_t round_keys, block_t plain);
    /*verilator no_inline_task*/
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] a0, a1, a2, a3;
    block_t result;

    for (int k = 0; k < 16; k++)
      state[k] = plain[127 - 8 * k -: 8] ^ round_keys[0][127 - 8 * k -: 8];

    for (int round = 1; round <= 10; round++) begin
      // Substitute bytes and shift rows
      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 4; row++)
          shifted[4 * column + row] = SBOX[state[4 * ((column + row) % 4) + row]];

      // Mix columns, except in the last round
      if (round < 10) begin
        for (int column = 0; column < 4; column++) begin
          a0 = shifted[4 * column];
          a1 = shifted[4 * column + 1];
          a2 = shifted[4 * column + 2];
          a3 = shifted[4 * column + 3];
          state[4 * column]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          state[4 * column + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          state[4 * column + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          state[4 * column + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end else begin
        state = shifted;
      end

      // Add the round key
      for (int k = 0; k < 16; k++)
        state[k] = state[k] ^ round_keys[round][127 - 8 * k -: 8];
    end

    for (int k = 0; k < 16; k++)
      result[127 - 8 * k -: 8] = state[k];
    return result;
  endfunction

  // CMAC

  function automatic block_t dbl(block_t value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  function automatic block_t derive_k1(round_keys_t round_keys);
    return dbl(aes_encrypt(round_keys, 128'h0));
  endfunction

  function automatic block_t cmac(round_keys_t round_keys, block_t k1, byte_queue_t message);
    /*verilator no_inline_task*/
    int length;
    int blocks;
    block_t chain;
    block_t block;
    int index;

    length = message.size();
    blocks = (length + 15) / 16;
    if (blocks == 0)
      blocks = 1;
    chain = '0;
    for (int b = 0; b < blocks; b++) begin
      block = '0;
      for (int k = 0; k < 16; k++) begin
        index = 16 * b + k;
        if (index < length)
          block[127 - 8 * k -: 8] = message[index];
        else if (index == length)
          block[127 - 8 * k -: 8] = 8'h80;
      end
      if (b == blocks - 1)
        block ^= (length > 0 && length % 16 == 0) ? k1 : dbl(k1);
      chain = aes_encrypt(round_keys, chain ^ block);
    end
    return chain;
  endfunction

  // Context word fields

  function automatic int word_slot(logic [31:0] word);
    return int'(word[5:0]);
  endfunction

  function automatic int word_fv(logic [31:0] word);
    return int'(word[9:6]);
  endfunction

  function automatic int word_ml(logic [31:0] word);
    return int'(word[14:10]);
  endfunction

  function automatic logic [31:0] make_word(int slot, int fv, int ml, bit valid, logic [15:0] reserved = 16'h0);
    return {reserved, valid, 5'(ml), 4'(fv), 6'(slot)};
  endfunction

  // PDUs

  class pdu_item;
    bit                direction = '0;
    int                context_index = '0;
    logic [15:0]       data_id = '0;
    byte unsigned      data[$];
    longint            serial = '0;
    longint            ingress_first_cycle = '0;
    longint            ingress_last_cycle = '0;
    bit                ingress_complete = '0;
    int                expect_error = -1;
    int                expect_pass = -1;

    function logic [25:0] tuser();
      return {direction, 9'(context_index), data_id};
    endfunction
  endclass

  class pdu_result;
    bit                error = '0;
    bit                pass = '0;
    byte unsigned      data[$];
    bit                counter_written = '0;
    logic [63:0]       counter_after = '0;
    logic [127:0]      mac = '0;
    logic [64:0]       freshness = '0;
    string             reason = "";
  endclass

  // PDU as seen on the egress stream
  class egress_record;
    logic [7:0]        data[$];
    logic [27:0]       tuser = '0;
    int                beats = '0;
    longint            first_cycle = '0;
    longint            last_cycle = '0;
    longint            latency = '0;
    pdu_item           source = null;
  endclass

  // Slot state as the model sees it
  class slot_state;
    bit                installed = '0;
    block_t            key = '0;
    round_keys_t       round_keys = '0;
    block_t            k1 = '0;

    function void install(block_t new_key);
      key = new_key;
      round_keys = expand_key(new_key);
      k1 = derive_k1(round_keys);
      installed = 1;
    endfunction

    function slot_state copy();
      slot_state other = new;
      other.installed = installed;
      other.key = key;
      other.round_keys = round_keys;
      other.k1 = k1;
      return other;
    endfunction
  endclass

  // Configuration write whose landing time relative to PDUs is not known yet
  typedef enum int {EVENT_COUNTER, EVENT_WORD, EVENT_KEY} event_kind_t;

  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;

  class model_event;
    event_kind_t       kind = EVENT_COUNTER;
    int                index = '0;
    logic [63:0]       value = '0;
    slot_state         slot = null;
    longint            accept_cycle = NEVER;
    longint            response_cycle = NEVER;
    bit                responded = '0;
    logic [1:0]        response = '0;
  endclass

  function automatic byte_queue_t mac_message(logic [15:0] data_id, byte_queue_t payload, int payload_length,
                                              logic [63:0] freshness);
    /*verilator no_inline_task*/
    byte_queue_t message;
    message.push_back(data_id[15:8]);
    message.push_back(data_id[7:0]);
    for (int i = 0; i < payload_length; i++)
      message.push_back(payload[i]);
    for (int i = 7; i >= 0; i--)
      message.push_back(freshness[8 * i +: 8]);
    return message;
  endfunction

  // Evaluate one PDU against a context word, counter and slot
  function automatic pdu_result evaluate(pdu_item pdu, logic [31:0] word, logic [63:0] counter, slot_state slot);
    /*verilator no_inline_task*/
    pdu_result result = new;
    int fv = word_fv(word);
    int ml = word_ml(word);
    int length = pdu.data.size();
    int payload_length;
    logic [63:0] received;
    logic [64:0] freshness;
    logic [63:0] low, upper, modulus;
    byte_queue_t message;
    bit mac_equal;

    result.error = 0;
    result.pass = 0;
    result.counter_written = 0;
    result.counter_after = counter;
    result.mac = '0;
    result.freshness = '0;
    result.reason = "";

    // Check for errors before any MAC
    if (!word[15])
      result.reason = "context not valid";
    else if (fv > 8)
      result.reason = "FV above 8";
    else if (ml == 0 || ml > 16)
      result.reason = "ML out of range";
    else if (!slot.installed)
      result.reason = "slot not installed";
    else if (length > MAX_INPUT)
      result.reason = "PDU over 2048 bytes";
    else if (pdu.direction && length < fv + ml)
      result.reason = "verify PDU shorter than FV + ML";
    else if (!pdu.direction && counter == COUNTER_TOP)
      result.reason = "generate at counter top";
    if (result.reason != "") begin
      result.error = 1;
      return result;
    end

    if (!pdu.direction) begin
      freshness = {1'b0, counter} + 65'd1;
      message = mac_message(pdu.data_id, pdu.data, length, freshness[63:0]);
      result.mac = cmac(slot.round_keys, slot.k1, message);
      result.data = pdu.data;
      for (int i = fv - 1; i >= 0; i--)
        result.data.push_back(freshness[8 * i +: 8]);
      for (int i = 0; i < ml; i++)
        result.data.push_back(result.mac[127 - 8 * i -: 8]);
      result.pass = 1;
      result.freshness = freshness;
      result.counter_written = 1;
      result.counter_after = freshness[63:0];
      return result;
    end

    // Rebuild the freshness value
    payload_length = length - fv - ml;
    received = '0;
    for (int i = 0; i < fv; i++)
      received = {received[55:0], pdu.data[payload_length + i]};
    if (fv == 0) begin
      freshness = {1'b0, counter} + 65'd1;
    end else if (fv == 8) begin
      freshness = {1'b0, received};
    end else begin
      modulus = 64'd1 << (8 * fv);
      low = counter & (modulus - 1);
      upper = counter >> (8 * fv);
      if (received > low)
        freshness = ({1'b0, upper} << (8 * fv)) + {1'b0, received};
      else
        freshness = (({1'b0, upper} + 65'd1) << (8 * fv)) + {1'b0, received};
    end
    result.freshness = freshness;

    message = mac_message(pdu.data_id, pdu.data, payload_length, freshness[63:0]);
    result.mac = cmac(slot.round_keys, slot.k1, message);
    mac_equal = 1;
    for (int i = 0; i < ml; i++)
      if (pdu.data[payload_length + fv + i] != result.mac[127 - 8 * i -: 8])
        mac_equal = 0;
    result.pass = mac_equal && ({1'b0, counter} < freshness) && !freshness[64];
    for (int i = 0; i < payload_length; i++)
      result.data.push_back(pdu.data[i]);
    if (result.pass) begin
      result.counter_written = 1;
      result.counter_after = freshness[63:0];
    end
    return result;
  endfunction

  // Build a verify PDU that carries the given freshness value and a correct MAC
  function automatic pdu_item make_verify(int context_index, logic [15:0] data_id, byte_queue_t payload,
                                          logic [31:0] word, logic [63:0] freshness, slot_state slot);
    /*verilator no_inline_task*/
    pdu_item pdu = new;
    byte_queue_t message;
    block_t mac;
    int fv = word_fv(word);
    int ml = word_ml(word);

    pdu.direction = 1;
    pdu.context_index = context_index;
    pdu.data_id = data_id;
    pdu.data = payload;
    message = mac_message(data_id, payload, payload.size(), freshness);
    mac = cmac(slot.round_keys, slot.k1, message);
    for (int i = fv - 1; i >= 0 && i < 8; i--)
      pdu.data.push_back(freshness[8 * i +: 8]);
    for (int i = 0; i < ml && i < 16; i++)
      pdu.data.push_back(mac[127 - 8 * i -: 8]);
    return pdu;
  endfunction

  function automatic pdu_item make_generate(int context_index, logic [15:0] data_id, byte_queue_t payload);
    /*verilator no_inline_task*/
    pdu_item pdu = new;
    pdu.direction = 0;
    pdu.context_index = context_index;
    pdu.data_id = data_id;
    pdu.data = payload;
    return pdu;
  endfunction

  function automatic string hex_bytes(byte_queue_t data, int limit = 48);
    /*verilator no_inline_task*/
    string text = "";
    for (int i = 0; i < data.size() && i < limit; i++)
      text = {text, $sformatf("%02x", data[i])};
    if (data.size() > limit)
      text = {text, "..."};
    return text;
  endfunction

  // Known-answer self-test of AES and CMAC
  function automatic int self_test();
    /*verilator no_inline_task*/
    int failures = 0;
    round_keys_t round_keys;
    block_t k1;
    block_t value;
    byte_queue_t message;
    logic [511:0] long_message;
    int lengths [3] = '{16, 40, 64};
    block_t tags [3] = '{128'h070a16b46b4d4144f79bdd9dd04a287c, 128'hdfa66747de9ae63030ca32611497c827,
                         128'h51f0bebf7e3b9d92fc49741779363cfe};

    round_keys = expand_key(128'h000102030405060708090a0b0c0d0e0f);
    value = aes_encrypt(round_keys, 128'h00112233445566778899aabbccddeeff);
    if (value !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      $display("BENCH FAIL: model AES gives %032x", value);
      failures++;
    end

    round_keys = expand_key(128'h2b7e151628aed2a6abf7158809cf4f3c);
    k1 = derive_k1(round_keys);
    if (k1 !== 128'hfbeed618357133667c85e08f7236a8de || dbl(k1) !== 128'hf7ddac306ae266ccf90bc11ee46d513b) begin
      $display("BENCH FAIL: model subkeys K1 %032x K2 %032x", k1, dbl(k1));
      failures++;
    end

    long_message = {128'h6bc1bee22e409f96e93d7e117393172a, 128'hae2d8a571e03ac9c9eb76fac45af8e51,
                    128'h30c81c46a35ce411e5fbc1191a0a52ef, 128'hf69f2445df4f9b17ad2b417be66c3710};
    foreach (lengths[n]) begin
      message.delete();
      for (int i = 0; i < lengths[n]; i++)
        message.push_back(long_message[511 - 8 * i -: 8]);
      value = cmac(round_keys, k1, message);
      if (value !== tags[n]) begin
        $display("BENCH FAIL: model CMAC of %0d bytes gives %032x, standard %032x", lengths[n], value, tags[n]);
        failures++;
      end
    end
    return failures;
  endfunction

endpackage
