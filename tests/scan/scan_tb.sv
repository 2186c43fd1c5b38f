// Scan shift test of the secoc_cmac netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam real HALF_PERIOD = 20.0;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [25:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic [27:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic [15:0]  pt_in_side = '0;
  logic [255:0] pt_out_data;
  logic [15:0]  pt_out_side;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  secoc_cmac dut (.*);

  // SRAM arrays and enables
  logic [31:0] ctx_before [512];
  logic [31:0] fresh_lo_before [512];
  logic [31:0] fresh_hi_before [512];
  logic [31:0] stage_lo_before [512];
  logic [31:0] stage_hi_before [512];
  logic [63:0] key_lo_before [64];
  logic [63:0] key_hi_before [64];
  logic [63:0] sub_lo_before [64];
  logic [63:0] sub_hi_before [64];

  wire [12:0] memory_enables = {
    dut.\u_ctx.u_macro .A_MEN,
    dut.\u_fresh_lo.u_macro .A_MEN, dut.\u_fresh_lo.u_macro .B_MEN,
    dut.\u_fresh_hi.u_macro .A_MEN, dut.\u_fresh_hi.u_macro .B_MEN,
    dut.\u_stage_lo.u_macro .A_MEN, dut.\u_stage_lo.u_macro .B_MEN,
    dut.\u_stage_hi.u_macro .A_MEN, dut.\u_stage_hi.u_macro .B_MEN,
    dut.\u_key_lo.u_macro .A_MEN, dut.\u_key_hi.u_macro .A_MEN,
    dut.\u_sub_lo.u_macro .A_MEN, dut.\u_sub_hi.u_macro .A_MEN
  };

  int lengths [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH * 2 + 16];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int enable_faults;
  int changed_words;
  int cycles;
  int longest;
  int seed;

  // Fill every array with known words and keep a copy.
  task automatic preload();
    for (int word = 0; word < 512; word++) begin
      ctx_before[word] = $urandom;
      fresh_lo_before[word] = $urandom;
      fresh_hi_before[word] = $urandom;
      stage_lo_before[word] = $urandom;
      stage_hi_before[word] = $urandom;
      dut.\u_ctx.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = ctx_before[word];
      dut.\u_fresh_lo.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = fresh_lo_before[word];
      dut.\u_fresh_hi.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = fresh_hi_before[word];
      dut.\u_stage_lo.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = stage_lo_before[word];
      dut.\u_stage_hi.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = stage_hi_before[word];
    end
    for (int word = 0; word < 64; word++) begin
      key_lo_before[word] = {$urandom, $urandom};
      key_hi_before[word] = {$urandom, $urandom};
      sub_lo_before[word] = {$urandom, $urandom};
      sub_hi_before[word] = {$urandom, $urandom};
      dut.\u_key_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = key_lo_before[word];
      dut.\u_key_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = key_hi_before[word];
      dut.\u_sub_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = sub_lo_before[word];
      dut.\u_sub_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = sub_hi_before[word];
    end
  endtask

  // Count the words that differ from the copy.
  task automatic compare_arrays();
    changed_words = 0;
    for (int word = 0; word < 512; word++) begin
      changed_words += (dut.\u_ctx.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] !== ctx_before[word]);
      changed_words += (dut.\u_fresh_lo.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] !== fresh_lo_before[word]);
      changed_words += (dut.\u_fresh_hi.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] !== fresh_hi_before[word]);
      changed_words += (dut.\u_stage_lo.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] !== stage_lo_before[word]);
      changed_words += (dut.\u_stage_hi.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] !== stage_hi_before[word]);
    end
    for (int word = 0; word < 64; word++) begin
      changed_words += (dut.\u_key_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] !== key_lo_before[word]);
      changed_words += (dut.\u_key_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] !== key_hi_before[word]);
      changed_words += (dut.\u_sub_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] !== sub_lo_before[word]);
      changed_words += (dut.\u_sub_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] !== sub_hi_before[word]);
    end
  endtask

  initial begin
    int fault_chain;
    int failures;

    // Chain lengths from the stitch, and the planted faults of the self-test
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) $fatal(1, "chain %0d length %0d", chain, lengths[chain]);
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    if ($value$plusargs("fault_chain=%d", fault_chain)) begin
      lengths[fault_chain] += 1;
      $display("fault: chain %0d taken as %0d flops long", fault_chain, lengths[fault_chain]);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Shift pattern: random bits, each chain its own
    cycles = 2 * longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = $urandom & 1;
    end

    preload();
    if ($test$plusargs("fault_sram")) begin
      $display("fault: u_ctx A_MEN forced high during the shift");
      force dut.\u_ctx.u_macro .A_MEN = 1'b1;
    end
    $display("scan: %0d cycles through chains of %p flops", cycles, lengths);

    // Shift: drive with the clocks low, check what left the chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          else if (scan_out[chain] !== pattern[chain][cycle - lengths[chain]]) mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (memory_enables !== '0) enable_faults++;
      #(HALF_PERIOD / 2);
      clk = 1'b1;
      aclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      aclk = 1'b0;
      if (cycle % 500 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    // Report
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", chain, lengths[chain],
               cycles - lengths[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || unknowns[chain]) failures++;
    end
    compare_arrays();
    $display("SRAM enables not low in %0d of %0d shift cycles", enable_faults, cycles);
    $display("SRAM words changed by the shift: %0d", changed_words);
    if (enable_faults) failures++;
    if (changed_words) failures++;
    if (failures) $error("scan: %0d checks failed", failures);
    else $display("scan: all chains shift and every SRAM keeps its contents");
    $finish;
  end

endmodule
