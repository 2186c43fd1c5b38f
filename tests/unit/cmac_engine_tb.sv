// CMAC engine unit testbench

module cmac_engine_tb;

  localparam time CLOCK_PERIOD = 8ns;
  localparam int  BLOCK_CYCLES = 20;
  localparam int  RANDOM_MESSAGES = 40;
  localparam int  TIMEOUT_CYCLES = 200000;

  typedef logic [7:0] byte_queue_t [$];
  typedef logic [127:0] block_queue_t [$];

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              wake;
  logic [1:0]        ready;
  logic [1:0]        start = '0;
  logic [1:0]        first = '0;
  logic [1:0][127:0] block = '0;
  logic [1:0][127:0] key = '0;
  logic [1:0]        done;
  logic [1:0][127:0] mac;

  logic [1:0] wake_request = '0;
  logic       wake_always = 1'b1;

  assign wake = wake_always | (|wake_request);

  cmac_engine dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wake    (wake),
    .ready   (ready),
    .start   (start),
    .first   (first),
    .block   (block),
    .key     (key),
    .done    (done),
    .mac     (mac)
  );

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check_value(string what, logic [127:0] got, logic [127:0] expected);
    checks++;
    if (got !== expected)
      fail($sformatf("%s: got %032h, expected %032h", what, got, expected));
  endfunction

  // Reference AES with its own tables
  logic [7:0] reference_sbox [256];
  logic [7:0] times2 [256];
  logic [7:0] times3 [256];

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  task automatic build_reference_tables();
    for (int a = 0; a < 256; a++) begin
      logic [7:0] inverse;
      logic [7:0] value;
      inverse = '0;
      for (int b = 1; b < 256; b++)
        if (gf_multiply(8'(a), 8'(b)) == 8'h01) inverse = 8'(b);
      value = 8'h63;
      for (int i = 0; i < 5; i++)
        value ^= (inverse << i) | (inverse >> (8 - i));
      reference_sbox[a] = value;
      times2[a] = gf_multiply(8'(a), 8'h02);
      times3[a] = gf_multiply(8'(a), 8'h03);
    end
  endtask

  function automatic logic [7:0] byte_of(logic [127:0] value, int n);
    return value[127 - 8 * n -: 8];
  endfunction

  function automatic logic [127:0] reference_encrypt(logic [127:0] cipher_key, logic [127:0] plaintext);
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [7:0]   round_key [16];
    logic [7:0]   round_constant;
    logic [127:0] result;

    round_constant = 8'h01;
    for (int i = 0; i < 16; i++) begin
      round_key[i] = byte_of(cipher_key, i);
      state[i] = byte_of(plaintext, i) ^ round_key[i];
    end

    for (int round = 1; round <= 10; round++) begin
      // Next round key
      round_key[0] ^= reference_sbox[round_key[13]] ^ round_constant;
      round_key[1] ^= reference_sbox[round_key[14]];
      round_key[2] ^= reference_sbox[round_key[15]];
      round_key[3] ^= reference_sbox[round_key[12]];
      for (int i = 4; i < 16; i++) round_key[i] ^= round_key[i - 4];
      round_constant = times2[round_constant];

      // SubBytes and ShiftRows
      for (int i = 0; i < 16; i++)
        shifted[i] = reference_sbox[state[4 * ((i / 4 + i % 4) % 4) + i % 4]];

      // MixColumns and AddRoundKey
      for (int i = 0; i < 16; i++) begin
        int column = i - i % 4;
        int row = i % 4;
        if (round < 10)
          state[i] = times2[shifted[column + row]] ^ times3[shifted[column + (row + 1) % 4]]
                   ^ shifted[column + (row + 2) % 4] ^ shifted[column + (row + 3) % 4];
        else
          state[i] = shifted[i];
        state[i] ^= round_key[i];
      end
    end

    for (int i = 0; i < 16; i++) result[127 - 8 * i -: 8] = state[i];
    return result;
  endfunction

  function automatic logic [127:0] double_block(logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  // Split, pad and fold K1 or K2 into the last block
  function automatic block_queue_t cmac_blocks(byte_queue_t message, logic [127:0] subkey1,
                                               logic [127:0] subkey2);
    block_queue_t blocks;
    int count = (message.size() + 15) / 16;
    if (count == 0) count = 1;
    for (int i = 0; i < count; i++) begin
      logic [127:0] value = '0;
      int length = 0;
      for (int j = 0; j < 16 && 16 * i + j < message.size(); j++) begin
        value[127 - 8 * j -: 8] = message[16 * i + j];
        length++;
      end
      if (i == count - 1) begin
        if (length == 16)
          value ^= subkey1;
        else begin
          value[127 - 8 * length -: 8] = 8'h80;
          value ^= subkey2;
        end
      end
      blocks.push_back(value);
    end
    return blocks;
  endfunction

  function automatic logic [127:0] reference_cmac(logic [127:0] cipher_key, byte_queue_t message);
    logic [127:0] subkey1 = double_block(reference_encrypt(cipher_key, '0));
    logic [127:0] subkey2 = double_block(subkey1);
    block_queue_t blocks = cmac_blocks(message, subkey1, subkey2);
    logic [127:0] chain_value = '0;
    foreach (blocks[i])
      chain_value = reference_encrypt(cipher_key, blocks[i] ^ chain_value);
    return chain_value;
  endfunction

  // Vector file
  string        vector_names [$];
  string        vector_values [$];
  logic [127:0] example_tags [$];
  byte_queue_t  example_messages [$];
  bit           vector_file_ok = 1'b0;

  function automatic int hex_digit(byte character);
    int code = int'(character);
    if (character >= "0" && character <= "9") return code - int'("0");
    if (character >= "a" && character <= "f") return code - int'("a") + 10;
    if (character >= "A" && character <= "F") return code - int'("A") + 10;
    return -1;
  endfunction

  function automatic bit parse_bytes(string text, output byte_queue_t bytes);
    bytes = {};
    if (text == "-") return 1'b1;
    if (text.len() % 2 != 0) return 1'b0;
    for (int i = 0; i < text.len(); i += 2) begin
      int high = hex_digit(text.getc(i));
      int low = hex_digit(text.getc(i + 1));
      if (high < 0 || low < 0) return 1'b0;
      bytes.push_back(8'(16 * high + low));
    end
    return 1'b1;
  endfunction

  function automatic bit parse_block(string text, output logic [127:0] value);
    byte_queue_t bytes;
    value = '0;
    if (!parse_bytes(text, bytes) || bytes.size() != 16) return 1'b0;
    foreach (bytes[i]) value[127 - 8 * i -: 8] = bytes[i];
    return 1'b1;
  endfunction

  function automatic void split_words(string line, output string words [$]);
    string word = "";
    words = {};
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == " " || character == "\t" || character == "\n" || character == 8'h0d) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else
        word = $sformatf("%s%c", word, character);
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  task automatic read_vectors(string path);
    int    file;
    string line;
    string words [$];
    int    line_number = 0;
    vector_file_ok = 1'b1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      vector_file_ok = 1'b0;
      return;
    end
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_words(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      if (words[0] == "cmac_example" && words.size() == 3) begin
        logic [127:0] tag;
        byte_queue_t  message;
        if (!parse_block(words[1], tag) || !parse_bytes(words[2], message)) begin
          fail($sformatf("%s line %0d: bad hex", path, line_number));
          vector_file_ok = 1'b0;
        end
        example_tags.push_back(tag);
        example_messages.push_back(message);
      end else if (words.size() == 2) begin
        vector_names.push_back(words[0]);
        vector_values.push_back(words[1]);
      end else begin
        fail($sformatf("%s line %0d: cannot parse '%s'", path, line_number, line));
        vector_file_ok = 1'b0;
      end
    end
    $fclose(file);
    $display("read %0d values and %0d CMAC examples from %s",
             vector_names.size(), example_tags.size(), path);
  endtask

  function automatic logic [127:0] vector(string name);
    logic [127:0] value;
    foreach (vector_names[i])
      if (vector_names[i] == name) begin
        if (!parse_block(vector_values[i], value)) begin
          fail($sformatf("vector %s is not 16 bytes of hex", name));
          vector_file_ok = 1'b0;
        end
        return value;
      end
    fail($sformatf("vector %s missing", name));
    vector_file_ok = 1'b0;
    return '0;
  endfunction

  // Expected ready and done, cycle by cycle
  logic       model_slot;
  logic [1:0] model_busy;
  logic [1:0] model_done;
  int         model_age [2];
  int         start_cycle [2];
  logic [1:0] model_ready;

  always_comb
    for (int t = 0; t < 2; t++)
      model_ready[t] = model_slot == 1'(t) && !model_busy[t];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_slot = 1'b0;
      model_busy = '0;
      model_done = '0;
    end else if (wake || scan_en || (|start) || (|model_busy) || (|model_done)) begin
      for (int t = 0; t < 2; t++) begin
        model_done[t] = 1'b0;
        if (model_busy[t]) begin
          if (model_age[t] == BLOCK_CYCLES - 1) begin
            model_busy[t] = 1'b0;
            model_done[t] = 1'b1;
          end else
            model_age[t]++;
        end
        if (start[t]) begin
          if (!model_ready[t]) fail($sformatf("testbench started thread %0d when not ready", t));
          model_busy[t] = 1'b1;
          model_age[t] = 1;
        end
      end
      model_slot = !model_slot;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Compare handshakes and watch that mac holds between blocks
  logic [127:0] held_mac [2];
  bit           mac_seen [2] = '{1'b0, 1'b0};

  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (ready !== model_ready) fail($sformatf("ready %b, expected %b", ready, model_ready));
      if (done !== model_done) fail($sformatf("done %b, expected %b", done, model_done));
      for (int t = 0; t < 2; t++) begin
        if (done[t] === 1'b1) begin
          held_mac[t] = mac[t];
          mac_seen[t] = 1'b1;
        end else if (mac_seen[t] && mac[t] !== held_mac[t])
          fail($sformatf("mac[%0d] changed without done", t));
      end
    end
  end

  // Drive one block, from a falling edge to the falling edge of its done
  task automatic run_block(int t, logic [127:0] data, logic [127:0] cipher_key, bit first_block,
                           bit expect_immediate, output logic [127:0] result);
    wake_request[t] = 1'b1;
    if (expect_immediate) begin
      checks++;
      if (ready[t] !== 1'b1 || done[t] !== 1'b1)
        fail($sformatf("thread %0d cannot start in its done cycle (ready %b done %b)", t, ready[t], done[t]));
    end
    while (ready[t] !== 1'b1) @(negedge clk);

    start[t] = 1'b1;
    first[t] = first_block;
    block[t] = data;
    key[t]   = first_block ? cipher_key : 'x;
    start_cycle[t] = cycle;

    @(negedge clk);
    start[t] = 1'b0;
    first[t] = 1'bx;
    block[t] = 'x;
    key[t]   = 'x;
    wake_request[t] = 1'b0;

    repeat (BLOCK_CYCLES - 1) @(negedge clk);
    checks++;
    if (done[t] !== 1'b1)
      fail($sformatf("thread %0d: no done %0d cycles after start", t, BLOCK_CYCLES));
    else if (cycle - start_cycle[t] != BLOCK_CYCLES)
      fail($sformatf("thread %0d: block took %0d cycles", t, cycle - start_cycle[t]));
    result = mac[t];
  endtask

  // One message for a thread. A zero first subkey with a 16-byte message
  // gives a plain AES block.
  class message_job;
    string        name;
    logic [127:0] cipher_key;
    logic [127:0] subkey1;
    logic [127:0] subkey2;
    logic [127:0] tag;
    byte_queue_t  message;
    int           delay;
    int           gap;
    bit           back_to_back;
  endclass

  message_job job_queue [2][$];
  bit         driver_active [2] = '{1'b0, 1'b0};
  logic [127:0] last_tag [2];

  // Drive a whole message and compare every chaining value
  task automatic run_message(int t, message_job job);
    block_queue_t blocks;
    logic [127:0] chain_value;
    logic [127:0] result;
    blocks = cmac_blocks(job.message, job.subkey1, job.subkey2);
    chain_value = '0;
    repeat (job.delay) @(negedge clk);
    foreach (blocks[i]) begin
      if (i > 0) repeat (job.gap) @(negedge clk);
      run_block(t, blocks[i], job.cipher_key, i == 0, (i == 0) ? job.back_to_back : job.gap == 0,
                result);
      chain_value = reference_encrypt(job.cipher_key, blocks[i] ^ chain_value);
      check_value($sformatf("%s, block %0d on thread %0d", job.name, i, t), result, chain_value);
    end
    check_value($sformatf("%s, tag on thread %0d", job.name, t), result, job.tag);
    last_tag[t] = result;
  endtask

  for (genvar t = 0; t < 2; t++) begin : g_driver
    initial
      forever begin
        @(negedge clk);
        while (job_queue[t].size() > 0) begin
          driver_active[t] = 1'b1;
          run_message(t, job_queue[t].pop_front());
          driver_active[t] = 1'b0;
        end
      end
  end

  function automatic void add_job(int t, string name, logic [127:0] cipher_key, byte_queue_t message,
                                  logic [127:0] subkey1, logic [127:0] subkey2, logic [127:0] tag,
                                  int delay, int gap, bit back_to_back);
    message_job job = new();
    job.name = name;
    job.cipher_key = cipher_key;
    job.message = message;
    job.subkey1 = subkey1;
    job.subkey2 = subkey2;
    job.tag = tag;
    job.delay = delay;
    job.gap = gap;
    job.back_to_back = back_to_back;
    job_queue[t].push_back(job);
  endfunction

  function automatic byte_queue_t block_bytes(logic [127:0] value);
    byte_queue_t bytes;
    for (int i = 0; i < 16; i++) bytes.push_back(byte_of(value, i));
    return bytes;
  endfunction

  function automatic void add_aes_job(int t, string name, logic [127:0] cipher_key,
                                      logic [127:0] plaintext, logic [127:0] ciphertext);
    add_job(t, name, cipher_key, block_bytes(plaintext), '0, '0, ciphertext, 0, 0, 1'b0);
  endfunction

  // Queue the standard CMAC examples on one thread, back to back
  function automatic void add_examples(int t, int gap);
    foreach (example_messages[i])
      add_job(t, $sformatf("CMAC example, %0d bytes", example_messages[i].size()), vector("cmac_key"),
              example_messages[i], vector("cmac_k1"), vector("cmac_k2"), example_tags[i], 0, gap,
              i > 0);
  endfunction

  function automatic void add_random(int t, int index);
    logic [127:0] cipher_key = {$urandom, $urandom, $urandom, $urandom};
    byte_queue_t  message;
    logic [127:0] subkey1 = double_block(reference_encrypt(cipher_key, '0));
    repeat ($urandom_range(0, 100)) message.push_back(8'($urandom));
    add_job(t, $sformatf("random message %0d, %0d bytes", index, message.size()), cipher_key, message,
            subkey1, double_block(subkey1), reference_cmac(cipher_key, message),
            ($urandom_range(0, 3) == 0) ? $urandom_range(1, 6) : 0, $urandom_range(0, 4), 1'b0);
  endfunction

  task automatic wait_jobs();
    do @(negedge clk);
    while (job_queue[0].size() > 0 || job_queue[1].size() > 0 || driver_active[0] || driver_active[1]);
  endtask

  initial begin
    string path;
    logic [1:0] ready_before;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/aes_vectors.txt";
    build_reference_tables();
    read_vectors(path);
    if (!vector_file_ok || example_tags.size() != 4) begin
      fail($sformatf("vector file incomplete (%0d CMAC examples)", example_tags.size()));
      finish_bench();
    end

    // Check the reference model against the published values
    $display("reference model");
    check_value("reference AES", reference_encrypt(vector("aes_key"), vector("aes_plaintext")),
                vector("aes_ciphertext"));
    foreach (example_messages[i])
      check_value($sformatf("reference CMAC, %0d bytes", example_messages[i].size()),
                  reference_cmac(vector("cmac_key"), example_messages[i]), example_tags[i]);

    // Reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("AES example on both threads");
    add_aes_job(0, "AES example", vector("aes_key"), vector("aes_plaintext"), vector("aes_ciphertext"));
    wait_jobs();
    add_aes_job(1, "AES example", vector("aes_key"), vector("aes_plaintext"), vector("aes_ciphertext"));
    wait_jobs();

    $display("CMAC subkeys from the engine");
    add_aes_job(0, "L = AES(K, 0)", vector("cmac_key"), '0, vector("cmac_l"));
    wait_jobs();
    check_value("K1 from the engine", double_block(last_tag[0]), vector("cmac_k1"));
    check_value("K2 from the engine", double_block(double_block(last_tag[0])), vector("cmac_k2"));

    $display("CMAC examples back to back on each thread");
    add_examples(0, 0);
    wait_jobs();
    add_examples(1, 0);
    wait_jobs();

    $display("both threads interleaved, different keys");
    add_examples(0, 0);
    for (int i = 0; i < 3; i++) add_random(1, i);
    add_aes_job(1, "AES example", vector("aes_key"), vector("aes_plaintext"), vector("aes_ciphertext"));
    wait_jobs();

    $display("gaps between chained blocks, clock gated while idle");
    wake_always = 1'b0;
    for (int gap = 1; gap <= 7; gap += 3) begin
      add_examples(1, gap);
      wait_jobs();
    end
    add_examples(0, 2);
    add_examples(1, 5);
    wait_jobs();

    $display("gated clock holds the handshake while idle");
    repeat (2) @(negedge clk);
    ready_before = ready;
    repeat (6) @(negedge clk);
    checks++;
    if (ready !== ready_before) fail("ready moved while the clock was gated");
    scan_en = 1'b1;
    @(negedge clk);
    checks++;
    if (ready !== ~ready_before) fail("scan_en did not run the clock");
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);

    $display("random messages on both threads");
    for (int i = 0; i < RANDOM_MESSAGES; i++) begin
      add_random(0, i);
      add_random(1, i);
    end
    wait_jobs();
    wake_always = 1'b1;

    $display("reset during a block");
    while (ready[0] !== 1'b1) @(negedge clk);
    start[0] = 1'b1;
    first[0] = 1'b1;
    block[0] = {$urandom, $urandom, $urandom, $urandom};
    key[0] = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    start[0] = 1'b0;
    repeat (7) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    checks++;
    if (ready !== 2'b01 || done !== 2'b00) fail($sformatf("after reset ready %b done %b", ready, done));
    rst_n = 1'b1;
    add_aes_job(0, "AES example after reset", vector("aes_key"), vector("aes_plaintext"),
                vector("aes_ciphertext"));
    add_examples(0, 0);
    wait_jobs();

    finish_bench();
  end

  task automatic finish_bench();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    fail("time-out");
    finish_bench();
  end

endmodule
