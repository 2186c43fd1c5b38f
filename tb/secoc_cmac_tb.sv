// SecOC CMAC testbench
`timescale 1ns/1ps

// NUM_ENGINES sets the rate limit only and must match the block's own
// default. The block is instantiated without overrides, because the sign-off
// builds and mutates it as it stands.
module secoc_cmac_tb #(
  parameter int NUM_ENGINES = 2
);
  import secoc_ref_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;

  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_CTX_INDEX     = 12'h008;
  localparam logic [11:0] REG_CTX_WORD      = 12'h00C;
  localparam logic [11:0] REG_FRESH_LO      = 12'h010;
  localparam logic [11:0] REG_FRESH_HI      = 12'h014;
  localparam logic [11:0] REG_KEY_SLOT      = 12'h018;
  localparam logic [11:0] REG_KEY_CMD       = 12'h01C;
  localparam logic [11:0] REG_KEY_W0        = 12'h020;
  localparam logic [11:0] REG_SLOT_LO       = 12'h030;
  localparam logic [11:0] REG_SLOT_HI       = 12'h034;
  localparam logic [11:0] REG_CNT_GENERATED = 12'h040;
  localparam logic [11:0] REG_CNT_PASSED    = 12'h044;
  localparam logic [11:0] REG_CNT_FAILED    = 12'h048;
  localparam logic [11:0] REG_CNT_ERRORS    = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h5343_0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONTROL_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 512;
  localparam int CLEAR_LIMIT = 530;
  localparam int AXIL_LIMIT = 20000;
  localparam int INGRESS_LIMIT = 100000;
  localparam int EGRESS_SILENCE_LIMIT = 50000;
  localparam real RATE_LIMIT = 5.0 * 2 / NUM_ENGINES;
  localparam int HELD_ACCESS_BOUND = 64;
  localparam int HELD_PDUS = 11;
  localparam int RECORDS = 2 * NUM_ENGINES + 4;
  localparam int LENGTH_STREAM = 300;
  localparam int SETTLED_FIRST = 199;
  localparam int SETTLED_LAST = 279;
  int length_stream = LENGTH_STREAM;
  int settled_first = SETTLED_FIRST;
  int settled_last = SETTLED_LAST;
  localparam int STREAM_ALTERNATE = 0;
  localparam int STREAM_ALTERNATE_LENGTH = 1;
  localparam int STREAM_GENERATE = 2;
  localparam int STREAM_VERIFY = 3;
  localparam int STREAM_ALTERNATE_VERIFY_FIRST = 4;
  localparam int STREAM_ALTERNATE_LENGTH_VERIFY_FIRST = 5;
  localparam int UNIFORM_LONGEST = 768;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int WRITEBACK_FIRST = 16;
  localparam int WRITEBACK_SWEEP = 20;

  // Clocks, resets and test pins
  logic clk = 1'b0;

  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // Streams
  logic [63:0] s_axis_tdata = '0;

  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [25:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [27:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // Pass-through bus
  logic [255:0] pt_in_data = '0;

  logic [15:0] pt_in_side = '0;
  logic [255:0] pt_out_data;
  logic [15:0] pt_out_side;

  // Control port
  logic [11:0] s_axil_awaddr = '0;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  secoc_cmac dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .pt_in_data     (pt_in_data),
    .pt_in_side     (pt_in_side),
    .pt_out_data    (pt_out_data),
    .pt_out_side    (pt_out_side),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // Run state
  string test_name = "";
  int seed = 1;
  real period_ns = 8.0;
  longint cycle = 0;
  longint acycle = 0;
  int errors = 0;
  bit monitors_on = 1'b0;
  bit verbose = 1'b0;
  bit finishing = 1'b0;

  // Pass-through driver and checker
  logic [271:0] pt_sent [2];
  int pt_depth = 0;
  longint pt_checked = 0;

  // Reset watchers
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit ingress_ready_since_release = 1'b0;
  int core_epoch = 0;
  int control_low_edges = 0;
  int control_high_edges = 0;
  bit control_reset_seen = 1'b0;
  int control_epoch = 0;

  // AXI4-Lite master
  bit write_waiting_response = 1'b0;
  bit read_waiting_response = 1'b0;
  int address_skew_max = 0;
  int response_delay_max = 0;
  longint write_accept_count = 0;
  longint read_accept_count = 0;
  longint last_write_accept = 0;
  longint last_read_accept = 0;
  longint last_read_response = 0;
  longint last_write_response = 0;

  // Reset requests
  localparam int RESET_KEEP = 0;
  localparam int RESET_PULSE = 1;
  localparam int RESET_ASSERT = 2;
  localparam int RESET_RELEASE = 3;

  class reset_request;
    int                core_action = '0;
    int                core_cycles = '0;
    int                control_action = '0;
    int                control_cycles = '0;
    bit                direct = '0;
    longint            assert_cycle = '0;
    bit                done = '0;
  endclass

  reset_request reset_requests[$];
  longint last_reset_assert = 0;

  // Control port requests
  class axil_request;
    logic [11:0]       address = '0;
    logic [31:0]       data = '0;
    logic [3:0]        strobe = '0;
    model_event        tracked = null;
    logic [1:0]        response = '0;
    bit                completed = '0;
    bit                done = '0;
  endclass

  axil_request write_requests[$];
  axil_request read_requests[$];

  // Reference state
  logic [31:0] model_word [NUM_CONTEXTS];
  logic [63:0] model_counter [NUM_CONTEXTS];
  bit model_counter_known [NUM_CONTEXTS];
  slot_state model_slot [NUM_SLOTS];
  logic [31:0] sender_word [NUM_CONTEXTS];
  logic [63:0] sender_counter [NUM_CONTEXTS];
  slot_state sender_slot [NUM_SLOTS];
  bit context_used [NUM_CONTEXTS];
  model_event pending[$];
  longint model_generated = 0;
  longint model_passed = 0;
  longint model_failed = 0;
  longint model_errors = 0;
  int writes_between_pdus = 0;

  // Counter values a context may hold after PDUs were lost in a core reset
  class counter_choice;
    logic [63:0] values[$];
  endclass

  counter_choice uncertain_counter [NUM_CONTEXTS];

  // What software rewrites after a core reset
  block_t recovery_key [NUM_SLOTS];
  bit recovery_slot [NUM_SLOTS];
  logic [31:0] recovery_word [NUM_CONTEXTS];

  // Counter history of one watched context, for reads taken during traffic
  int watch_context = -1;
  logic [63:0] history_value[$];
  longint history_ingress[$];
  longint history_first_egress[$];

  // Statistics reads taken during traffic, and the PDUs around them
  bit log_statistics = 1'b0;
  longint statistics_base [4];
  int statistics_kind[$];
  longint statistics_ingress[$];
  longint statistics_egress[$];
  int read_kind[$];
  logic [31:0] read_value[$];
  longint read_accept[$];
  longint read_response[$];

  // Scoreboard
  pdu_item ingress_queue[$];
  pdu_item sent_queue[$];
  egress_record egress_current = null;
  egress_record last_egress = null;
  longint pdu_serial = 0;
  longint egress_count = 0;
  longint last_egress_beat = 0;
  bit ingress_busy = 1'b0;
  bit log_egress = 1'b0;
  longint egress_log[$];
  bit egress_stalled = 1'b0;
  bit egress_previous_reset = 1'b1;
  logic [100:0] egress_held = '0;

  // Ingress driver
  int gap_percent = 0;
  bit ingress_junk = 1'b0;

  // Egress ready and monitor
  localparam int READY_HELD = 3;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  longint held_egress_base = 0;

  // Command cut by a reset
  localparam int COMMAND_COUNTER_WRITE = 0;
  localparam int COMMAND_COUNTER_READ = 1;
  localparam int COMMAND_WORD_WRITE = 2;
  localparam int COMMAND_KEY_INSTALL = 3;
  bit command_done = 1'b0;
  bit command_completed = 1'b0;
  logic [1:0] command_response = 2'b00;
  logic [31:0] command_data = '0;
  longint command_finish = 0;

  // Bench procedures sit in a class because Verilator compiles a class method once,
  // where it copies a module task into every caller.
  class bench;

    static function void fail(string message);
      errors++;
      if (errors <= 200)
        $display("BENCH FAIL: [cycle %0d] %s", cycle, message);
    endfunction

    static function void note(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    static function string reg_name(logic [11:0] address);
      case ({address[11:2], 2'b00})
        REG_ID:            return "ID";
        REG_STATUS:        return "STATUS";
        REG_CTX_INDEX:     return "CTX_INDEX";
        REG_CTX_WORD:      return "CTX_WORD";
        REG_FRESH_LO:      return "FRESH_LO";
        REG_FRESH_HI:      return "FRESH_HI";
        REG_KEY_SLOT:      return "KEY_SLOT";
        REG_KEY_CMD:       return "KEY_CMD";
        12'h020:           return "KEY_W0";
        12'h024:           return "KEY_W1";
        12'h028:           return "KEY_W2";
        12'h02C:           return "KEY_W3";
        REG_SLOT_LO:       return "SLOT_LO";
        REG_SLOT_HI:       return "SLOT_HI";
        REG_CNT_GENERATED: return "CNT_GENERATED";
        REG_CNT_PASSED:    return "CNT_PASSED";
        REG_CNT_FAILED:    return "CNT_FAILED";
        REG_CNT_ERRORS:    return "CNT_ERRORS";
        default:           return $sformatf("0x%03x", address);
      endcase
    endfunction

    // Queue a request for its server and wait for the response
    static task axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output bit completed, input model_event tracked = null);
      axil_request request;
      request = new;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.tracked = tracked;
      write_requests.push_back(request);
      while (!request.done)
        @(negedge clk);
      response = request.response;
      completed = request.completed;
    endtask

    static task axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit completed);
      axil_request request;
      request = new;
      request.address = address;
      read_requests.push_back(request);
      while (!request.done)
        @(negedge clk);
      data = request.data;
      response = request.response;
      completed = request.completed;
    endtask

    static task reg_write(input logic [11:0] address, input logic [31:0] data, input model_event tracked = null);
      logic [1:0] response;
      bit completed;
      axil_write(address, data, 4'hF, response, completed, tracked);
      if (completed && response !== OKAY)
        fail($sformatf("write of %h to %s: response %b, expected OKAY", data, reg_name(address), response));
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit completed;
      axil_read(address, data, response, completed);
      if (completed && response !== OKAY)
        fail($sformatf("read of %s: response %b, expected OKAY", reg_name(address), response));
    endtask

    static task expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected);
      logic [1:0] response;
      bit completed;
      axil_write(address, data, strobe, response, completed);
      if (completed && response !== expected)
        fail($sformatf("write of %h to %s with WSTRB %b: response %b, expected %b", data, reg_name(address), strobe,
                       response, expected));
    endtask

    static task expect_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected,
                               input bit check_data = 1'b1);
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      axil_read(address, data, response, completed);
      if (completed && (response !== expected || (check_data && data !== expected_data)))
        fail($sformatf("read of %s: %h response %b, expected %h response %b", reg_name(address), data, response,
                       expected_data, expected));
    endtask

    static function void model_core_reset();
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        model_word[i] = '0;
        sender_word[i] = '0;
      end
      for (int i = 0; i < NUM_SLOTS; i++) begin
        model_slot[i] = new;
        sender_slot[i] = model_slot[i];
      end
      model_generated = 0;
      model_passed = 0;
      model_failed = 0;
      model_errors = 0;
    endfunction

    static function void remove_event(model_event target);
      for (int i = 0; i < pending.size(); i++)
        if (pending[i] == target) begin
          pending.delete(i);
          return;
        end
    endfunction

    static function void apply_event(model_event target);
      case (target.kind)
        EVENT_COUNTER: begin
          model_counter[target.index] = target.value;
          model_counter_known[target.index] = 1'b1;
          uncertain_counter[target.index] = null;
        end
        EVENT_WORD: model_word[target.index] = target.value[31:0];
        EVENT_KEY: model_slot[target.index] = target.slot;
      endcase
      remove_event(target);
    endfunction

    // A write that landed just before a PDU which entered while the write was still open
    static function void apply_landed(model_event target, pdu_item pdu);
      if (pdu.ingress_first_cycle < target.response_cycle) begin
        writes_between_pdus++;
        if (verbose)
          note($sformatf("write of kind %0d to %0d landed just before PDU #%0d, which entered before its response",
                         target.kind, target.index, pdu.serial));
      end
      apply_event(target);
    endfunction

    // Apply the writes that have completed; drop refused ones
    static function void settle_events();
      model_event list[$];
      list = pending;
      foreach (list[i]) begin
        if (list[i].responded && list[i].response === OKAY)
          apply_event(list[i]);
        else if (list[i].responded)
          remove_event(list[i]);
      end
    endfunction

    static function void sync_sender();

      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        sender_word[i] = model_word[i];
        sender_counter[i] = model_counter[i];
      end
      for (int i = 0; i < NUM_SLOTS; i++)
        sender_slot[i] = model_slot[i];
      foreach (pending[i]) begin
        case (pending[i].kind)
          EVENT_COUNTER: sender_counter[pending[i].index] = pending[i].value;
          EVENT_WORD: sender_word[pending[i].index] = pending[i].value[31:0];
          EVENT_KEY: sender_slot[pending[i].index] = pending[i].slot;
        endcase
      end
    endfunction

    static function bit result_matches(pdu_result expected, egress_record observed);

      if (expected.error !== observed.tuser[27] || expected.pass !== observed.tuser[26])
        return 1'b0;
      if (expected.data.size() != observed.data.size())
        return 1'b0;
      foreach (expected.data[i])
        if (observed.data[i] !== expected.data[i])
          return 1'b0;
      return 1'b1;
    endfunction

    // An event accepted after the PDU had left cannot have come first; one answered
    // before the PDU's first beat must have.
    static function bit prefix_allowed(model_event list[$], int applied, pdu_item pdu, longint now);
      for (int i = 0; i < list.size(); i++) begin
        if (i < applied && now < list[i].accept_cycle)
          return 1'b0;
        if (i >= applied && list[i].responded && list[i].response === OKAY && pdu.ingress_first_cycle >= list[i].response_cycle)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static function string describe(pdu_result result);

      return $sformatf("error %0d pass %0d %0d bytes %s", result.error, result.pass, result.data.size(),
                       hex_bytes(result.data));
    endfunction

    static function string describe_observed(egress_record observed);

      byte_queue_t bytes;
      foreach (observed.data[i])
        bytes.push_back(observed.data[i]);
      return $sformatf("error %b pass %b %0d bytes %s", observed.tuser[27], observed.tuser[26], observed.data.size(),
                       hex_bytes(bytes));
    endfunction

    static function string describe_pdu(pdu_item pdu);

      return $sformatf("PDU #%0d (%s, context %0d, data ID %04x, %0d bytes in, word %08x, counter %016x)", pdu.serial,
                       pdu.direction ? "verify" : "generate", pdu.context_index, pdu.data_id, pdu.data.size(),
                       model_word[pdu.context_index], model_counter[pdu.context_index]);
    endfunction

    static function void judge(pdu_item pdu, egress_record observed);

      int index;
      model_event counter_events[$];
      model_event word_events[$];
      model_event key_events[$];
      model_event best_key_events[$];
      pdu_result result;
      pdu_result first_result;
      pdu_result best_result;
      logic [31:0] word;
      logic [63:0] counter;
      slot_state slot;
      int best_cost;
      int best_counter;
      int best_word;
      int best_key;
      int allowed;
      int kind;

      index = pdu.context_index;
      foreach (pending[i]) begin
        if (pending[i].kind == EVENT_COUNTER && pending[i].index == index)
          counter_events.push_back(pending[i]);
        if (pending[i].kind == EVENT_WORD && pending[i].index == index)
          word_events.push_back(pending[i]);
      end

      // Try every order the interface allows, fewest late writes first
      first_result = null;
      best_result = null;
      best_cost = 1 << 30;
      allowed = 0;
      for (int nc = 0; nc <= counter_events.size(); nc++) begin
        for (int nw = 0; nw <= word_events.size(); nw++) begin
          if (prefix_allowed(counter_events, nc, pdu, observed.last_cycle) &&
              prefix_allowed(word_events, nw, pdu, observed.last_cycle)) begin
            word = nw > 0 ? word_events[nw - 1].value[31:0] : model_word[index];
            counter = nc > 0 ? counter_events[nc - 1].value : model_counter[index];
            key_events.delete();
            foreach (pending[i])
              if (pending[i].kind == EVENT_KEY && pending[i].index == word_slot(word))
                key_events.push_back(pending[i]);
            for (int nk = 0; nk <= key_events.size(); nk++) begin
              if (prefix_allowed(key_events, nk, pdu, observed.last_cycle)) begin
                slot = nk > 0 ? key_events[nk - 1].slot : model_slot[word_slot(word)];
                result = evaluate(pdu, word, counter, slot);
                allowed++;
                if (first_result == null)
                  first_result = result;
                if (result_matches(result, observed) && nc + nw + nk < best_cost) begin
                  best_cost = nc + nw + nk;
                  best_result = result;
                  best_counter = nc;
                  best_word = nw;
                  best_key = nk;
                  best_key_events = key_events;
                end
              end
            end
          end
        end
      end

      if (best_result == null) begin
        if (first_result == null) begin
          fail($sformatf("%s: no outcome allowed by the pending configuration writes", describe_pdu(pdu)));
          return;
        end
        fail($sformatf("%s: egress %s; expected %s%s", describe_pdu(pdu), describe_observed(observed),
                       describe(first_result), allowed > 1 ? $sformatf(" (or %0d other allowed outcomes)", allowed - 1) : ""));
        best_result = first_result;
        best_counter = 0;
        best_word = 0;
        best_key = 0;
      end

      // Commit the chosen order
      for (int i = 0; i < best_counter; i++)
        apply_landed(counter_events[i], pdu);
      for (int i = 0; i < best_word; i++)
        apply_landed(word_events[i], pdu);
      for (int i = 0; i < best_key; i++)
        apply_landed(best_key_events[i], pdu);
      if (best_result.counter_written) begin
        model_counter[index] = best_result.counter_after;
        model_counter_known[index] = 1'b1;
      end
      if (index == watch_context) begin
        history_value.push_back(model_counter[index]);
        history_ingress.push_back(pdu.ingress_first_cycle);
        history_first_egress.push_back(observed.first_cycle);
      end

      // Count the PDU in its statistics register
      if (best_result.error)
        kind = 3;
      else if (!pdu.direction)
        kind = 0;
      else if (best_result.pass)
        kind = 1;
      else
        kind = 2;
      case (kind)
        0: model_generated++;
        1: model_passed++;
        2: model_failed++;
        default: model_errors++;
      endcase
      if (log_statistics) begin
        statistics_kind.push_back(kind);
        statistics_ingress.push_back(pdu.ingress_first_cycle);
        statistics_egress.push_back(observed.last_cycle);
      end
    endfunction

    // Collect one egress beat; a beat with TLAST closes the PDU
    static function void take_egress_beat();
      int count;
      last_egress_beat = cycle;
      if (egress_current == null) begin
        egress_current = new;
        egress_current.tuser = m_axis_tuser;
        egress_current.first_cycle = cycle;
        egress_current.beats = 0;
      end else if (m_axis_tuser !== egress_current.tuser) begin
        fail($sformatf("egress TUSER changed within a PDU: %h then %h", egress_current.tuser, m_axis_tuser));
      end
      egress_current.beats++;
      if (m_axis_tlast !== 1'b1) begin
        if (m_axis_tkeep !== 8'hFF)
          fail($sformatf("egress beat before the last with TKEEP %h", m_axis_tkeep));
        for (int k = 0; k < 8; k++)
          egress_current.data.push_back(m_axis_tdata[8 * k +: 8]);
        if (egress_current.beats > 300)
          fail("egress PDU of more than 300 beats without TLAST");
      end else begin
        count = 0;
        while (count < 8 && m_axis_tkeep[count] === 1'b1)
          count++;
        if (m_axis_tkeep !== 8'((9'd1 << count) - 9'd1))
          fail($sformatf("last egress beat TKEEP %h not contiguous from bit 0", m_axis_tkeep));
        for (int k = 0; k < 8; k++)
          if (k < count)
            egress_current.data.push_back(m_axis_tdata[8 * k +: 8]);
          else if (m_axis_tdata[8 * k +: 8] !== 8'h00)
            fail($sformatf("last egress beat byte %0d beyond n = %0d is %h, not 0", k, count, m_axis_tdata[8 * k +: 8]));
        egress_current.last_cycle = cycle;
        finish_egress(egress_current);
        egress_current = null;
      end
    endfunction

    // Checks of one whole egress PDU
    static function void finish_egress(egress_record observed);
      pdu_item pdu;
      bit error;
      error = observed.tuser[27];
      if (error && observed.tuser[26] !== 1'b0)
        fail("errored egress PDU with pass = 1");
      if (error && (observed.beats != 1 || observed.data.size() != 0))
        fail($sformatf("errored egress PDU of %0d beats and %0d bytes; must be one beat with TKEEP 0", observed.beats,
                       observed.data.size()));
      if (observed.data.size() == 0 && observed.beats != 1)
        fail("empty egress PDU of more than one beat");
      if (sent_queue.size() == 0) begin
        fail($sformatf("egress PDU (TUSER %h) with no ingress PDU outstanding", observed.tuser));
        return;
      end
      pdu = sent_queue.pop_front();
      observed.source = pdu;
      if (verbose)
        note($sformatf("egress PDU for #%0d TUSER %h, %0d bytes", pdu.serial, observed.tuser, observed.data.size()));
      observed.latency = observed.last_cycle - pdu.ingress_last_cycle;
      if (observed.tuser[25:0] !== pdu.tuser())
        fail($sformatf("%s: egress TUSER %h, expected direction, context and data ID %h (order or TUSER wrong)",
                       describe_pdu(pdu), observed.tuser, pdu.tuser()));
      else
        judge(pdu, observed);
      if (pdu.expect_error >= 0 && observed.tuser[27] !== pdu.expect_error[0])
        fail($sformatf("%s: error %b, the test expects %0d", describe_pdu(pdu), observed.tuser[27], pdu.expect_error));
      if (pdu.expect_pass >= 0 && observed.tuser[26] !== pdu.expect_pass[0])
        fail($sformatf("%s: pass %b, the test expects %0d", describe_pdu(pdu), observed.tuser[26], pdu.expect_pass));
      egress_count++;
      last_egress = observed;
      if (log_egress)
        egress_log.push_back(observed.last_cycle);
    endfunction


    // Stimulus helpers
    static function block_t random_block();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    static function byte_queue_t random_bytes(int length);

      byte_queue_t data;
      for (int i = 0; i < length; i++)
        data.push_back(8'($urandom));
      return data;
    endfunction

    // Queue a PDU and advance the sender's view of its context
    static function void queue_pdu(pdu_item pdu);
      pdu_result result;
      logic [31:0] word;
      word = sender_word[pdu.context_index];
      result = evaluate(pdu, word, sender_counter[pdu.context_index], sender_slot[word_slot(word)]);
      if (result.counter_written)
        sender_counter[pdu.context_index] = result.counter_after;
      ingress_queue.push_back(pdu);
    endfunction

    static function pdu_item build_generate(int index, int length);

      byte_queue_t payload;
      payload = random_bytes(length);
      return make_generate(index, 16'($urandom), payload);
    endfunction

    // Verify PDU whose freshness is the sender's counter plus step (0 replays the
    // counter itself); corrupt flips one bit of the MAC.
    static function pdu_item build_verify(int index, int payload_length, logic [63:0] step = 1, bit corrupt = 1'b0);
      byte_queue_t payload;
      logic [31:0] word;
      logic [63:0] freshness;
      pdu_item pdu;
      int fv;
      int ml;
      int position;
      word = sender_word[index];
      fv = word_fv(word);
      ml = word_ml(word);
      payload = random_bytes(payload_length);
      freshness = sender_counter[index] + ((fv == 0 && step != 0) ? 64'd1 : step);
      pdu = make_verify(index, 16'($urandom), payload, word, freshness, sender_slot[word_slot(word)]);
      if (corrupt && ml > 0 && ml <= 16) begin
        position = payload_length + (fv > 8 ? 8 : fv) + $urandom_range(ml - 1);
        pdu.data[position] = pdu.data[position] ^ (8'd1 << $urandom_range(7));
      end
      return pdu;
    endfunction

    // Freshness step that a truncated value of FV bytes can carry
    static function logic [63:0] random_step(int fv);
      if (fv == 0)
        return 64'd1;
      if (fv == 1)
        return 64'($urandom_range(255, 1));
      if ($urandom_range(3) == 0)
        return 64'($urandom_range(300, 1));
      return 64'($urandom_range(3, 1));
    endfunction

    // Software sequences
    static task write_word(int index, logic [31:0] word);
      model_event tracked;
      tracked = new;
      tracked.kind = EVENT_WORD;
      tracked.index = index;
      tracked.value = {32'h0, word};
      reg_write(REG_CTX_INDEX, index);
      pending.push_back(tracked);
      reg_write(REG_CTX_WORD, word, tracked);
      sender_word[index] = word;
      context_used[index] = 1'b1;
    endtask

    static task write_counter(int index, logic [63:0] value);
      model_event tracked;
      tracked = new;
      tracked.kind = EVENT_COUNTER;
      tracked.index = index;
      tracked.value = value;
      reg_write(REG_CTX_INDEX, index);
      reg_write(REG_FRESH_LO, value[31:0]);
      pending.push_back(tracked);
      reg_write(REG_FRESH_HI, value[63:32], tracked);
      sender_counter[index] = value;
      context_used[index] = 1'b1;
    endtask

    static task setup_context(int index, logic [31:0] word, logic [63:0] counter);
      write_word(index, word);
      write_counter(index, counter);
    endtask

    static task read_counter(input int index, output logic [63:0] value, output longint request_cycle,
                                output longint response_cycle);
      logic [31:0] low;
      logic [31:0] high;
      reg_write(REG_CTX_INDEX, index);
      reg_read(REG_FRESH_LO, low);
      request_cycle = last_read_accept;
      response_cycle = last_read_response;
      reg_read(REG_FRESH_HI, high);
      value = {high, low};
    endtask

    static task stage_key(int slot, block_t key);
      reg_write(REG_KEY_SLOT, slot);
      for (int i = 0; i < 4; i++)
        reg_write(REG_KEY_W0 + 12'(4 * i), key[127 - 32 * i -: 32]);
    endtask

    static task install_key(int slot, block_t key);
      model_event tracked;
      tracked = new;
      tracked.kind = EVENT_KEY;
      tracked.index = slot;
      tracked.slot = new;
      tracked.slot.install(key);
      stage_key(slot, key);
      pending.push_back(tracked);
      reg_write(REG_KEY_CMD, 32'h1, tracked);
      sender_slot[slot] = tracked.slot;
    endtask

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Wait until every queued PDU has left, then settle the model
    static task quiesce(int limit = 400000);
      longint start;
      start = cycle;
      while ((ingress_queue.size() > 0 || ingress_busy || sent_queue.size() > 0 || egress_current != null)
             && cycle - start < limit)
        @(posedge clk);
      if (cycle - start >= limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d queued, %0d awaiting egress", limit,
                       ingress_queue.size(), sent_queue.size()));
        finish_run();
      end
      repeat (4) @(posedge clk);
      settle_events();
      sync_sender();
    endtask

    // Poll STATUS until the core is out of reset and has cleared its table
    static task wait_core_ready();
      logic [31:0] status;
      longint start;
      start = cycle;
      status = '0;
      while (cycle - start < 8000 && status[0] !== 1'b1)
        reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS.core ready not set %0d cycles after reset (STATUS %h)", cycle - start, status));
      else if (status[31:1] !== '0 && status[31:2] !== '0)
        fail($sformatf("STATUS %h has bits other than 0 and 1 set", status));
    endtask

    // Hand a reset request to the reset driver and wait until it is carried out
    static task drive_resets(int core_action, int core_cycles, int control_action, int control_cycles,
                             bit direct = 1'b0);
      reset_request request;
      request = new;
      request.direct = direct;
      request.core_action = core_action;
      request.core_cycles = core_cycles;
      request.control_action = control_action;
      request.control_cycles = control_cycles;
      @(posedge clk);
      reset_requests.push_back(request);
      while (!request.done)
        @(posedge clk);
      last_reset_assert = request.assert_cycle;
    endtask

    static task core_reset_pulse(int length);
      note($sformatf("core reset for %0d cycles", length));
      drive_resets(RESET_PULSE, length, RESET_KEEP, 0);
      core_reset_flush();
    endtask

    static task control_reset_pulse(int length);
      note($sformatf("control reset for %0d aclk cycles", length));
      drive_resets(RESET_KEEP, 0, RESET_PULSE, length);
    endtask

    static task both_reset_pulse(int core_length, int control_length, bit direct = 1'b0);
      note($sformatf("core reset for %0d cycles with control reset for %0d aclk cycles%s", core_length, control_length,
                     direct ? " in test mode" : ""));
      drive_resets(RESET_PULSE, core_length, RESET_PULSE, control_length, direct);
      core_reset_flush();
    endtask

    // After a core reset: PDUs in flight are lost, so each counter may have moved
    // by any prefix of its lost PDUs.
    static function void core_reset_flush();
      int index;
      logic [31:0] word;
      logic [63:0] counter;
      pdu_result result;
      bit touched [NUM_CONTEXTS];

      settle_events();
      foreach (touched[i])
        touched[i] = 1'b0;
      foreach (sent_queue[i]) begin
        index = sent_queue[i].context_index;
        if (!touched[index]) begin
          touched[index] = 1'b1;
          if (uncertain_counter[index] == null) begin
            uncertain_counter[index] = new;
            uncertain_counter[index].values.push_back(model_counter[index]);
          end
        end
        word = model_word[index];
        counter = uncertain_counter[index].values[$];
        result = evaluate(sent_queue[i], word, counter, model_slot[word_slot(word)]);
        if (result.counter_written)
          uncertain_counter[index].values.push_back(result.counter_after);
      end
      if (sent_queue.size() > 0)
        note($sformatf("%0d PDUs lost in the core reset", sent_queue.size()));
      sent_queue.delete();
      egress_current = null;
      model_core_reset();
      sync_sender();
    endfunction

    // Read every used counter and compare; an uncertain one must hold an allowed value
    static task check_counters();
      for (int i = 0; i < NUM_CONTEXTS; i++)
        if (context_used[i])
          check_counter(i);
    endtask

    // Read one counter; an uncertain one must hold an allowed value
    static task check_counter(int i);
      logic [63:0] value;
      longint request_cycle;
      longint response_cycle;
      bit found;

      read_counter(i, value, request_cycle, response_cycle);
      if (uncertain_counter[i] != null) begin
        found = 1'b0;
        for (int k = 0; k < uncertain_counter[i].values.size(); k++)
          if (uncertain_counter[i].values[k] === value)
            found = 1'b1;
        if (!found)
          fail($sformatf("context %0d counter %016x after a reset; allowed %0d values from %016x to %016x", i, value,
                         uncertain_counter[i].values.size(), uncertain_counter[i].values[0],
                         uncertain_counter[i].values[$]));
        uncertain_counter[i] = null;
        model_counter[i] = value;
        model_counter_known[i] = 1'b1;
      end else if (!model_counter_known[i]) begin
        model_counter[i] = value;
        model_counter_known[i] = 1'b1;
      end else if (value !== model_counter[i]) begin
        fail($sformatf("context %0d counter reads %016x, model %016x", i, value, model_counter[i]));
        model_counter[i] = value;
      end
      sender_counter[i] = model_counter[i];
    endtask

    static task check_words();
      logic [31:0] value;
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        if (context_used[i]) begin
          reg_write(REG_CTX_INDEX, i);
          reg_read(REG_CTX_WORD, value);
          if (value !== model_word[i])
            fail($sformatf("context %0d word reads %08x, model %08x", i, value, model_word[i]));
        end
      end
    endtask

    static task check_statistics();
      logic [31:0] value;
      reg_read(REG_CNT_GENERATED, value);
      if (value !== 32'(model_generated))
        fail($sformatf("CNT_GENERATED %0d, model %0d", value, model_generated));
      reg_read(REG_CNT_PASSED, value);
      if (value !== 32'(model_passed))
        fail($sformatf("CNT_PASSED %0d, model %0d", value, model_passed));
      reg_read(REG_CNT_FAILED, value);
      if (value !== 32'(model_failed))
        fail($sformatf("CNT_FAILED %0d, model %0d", value, model_failed));
      reg_read(REG_CNT_ERRORS, value);
      if (value !== 32'(model_errors))
        fail($sformatf("CNT_ERRORS %0d, model %0d", value, model_errors));
    endtask

    // Statistics reads during traffic
    static function void start_statistics_log();
      statistics_base = '{model_generated, model_passed, model_failed, model_errors};
      statistics_kind.delete();
      statistics_ingress.delete();
      statistics_egress.delete();
      read_kind.delete();
      read_value.delete();
      read_accept.delete();
      read_response.delete();
      log_statistics = 1'b1;
    endfunction

    static task read_statistics(int count);
      int kind;
      logic [31:0] value;
      for (int r = 0; r < count; r++) begin
        wait_cycles($urandom_range(80, 20));
        kind = $urandom_range(3);
        reg_read(REG_CNT_GENERATED + 12'(4 * kind), value);
        read_kind.push_back(kind);
        read_value.push_back(value);
        read_accept.push_back(last_read_accept);
        read_response.push_back(last_read_response);
      end
    endtask

    // A read counts every PDU of its kind that left before the read was taken, and
    // none that entered after its response
    static function void check_statistics_reads();
      longint low;
      longint high;
      int matched;
      log_statistics = 1'b0;
      matched = 0;
      foreach (read_kind[r]) begin
        low = statistics_base[read_kind[r]];
        high = low;
        foreach (statistics_kind[p]) begin
          if (statistics_kind[p] == read_kind[r]) begin
            if (statistics_egress[p] < read_accept[r])
              low++;
            if (statistics_ingress[p] <= read_response[r])
              high++;
          end
        end
        if (longint'(read_value[r]) < low || longint'(read_value[r]) > high)
          fail($sformatf("%s read during traffic returned %0d; the PDUs around the read allow %0d to %0d",
                         reg_name(REG_CNT_GENERATED + 12'(4 * read_kind[r])), read_value[r], low, high));
        else
          matched++;
        if (verbose)
          note($sformatf("%s read %0d, allowed %0d to %0d", reg_name(REG_CNT_GENERATED + 12'(4 * read_kind[r])),
                         read_value[r], low, high));
      end
      note($sformatf("%0d of %0d statistics reads during traffic inside their window", matched, read_kind.size()));
    endfunction

    static task check_slots();
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] expected;
      for (int i = 0; i < NUM_SLOTS; i++)
        expected[i] = model_slot[i].installed;
      reg_read(REG_SLOT_LO, low);
      reg_read(REG_SLOT_HI, high);
      if ({high, low} !== expected)
        fail($sformatf("SLOT_HI/LO read %016x, model %016x", {high, low}, expected));
    endtask

    static task final_checks();
      quiesce();
      note("final checks: counters, context words, slots and statistics");
      check_counters();
      check_words();
      check_slots();
      check_statistics();
    endtask

    static task finish_run();
      if (finishing)
        return;
      finishing = 1'b1;
      note($sformatf("%0d PDUs sent, %0d egress PDUs checked, %0d pass-through cycles checked", pdu_serial,
                     egress_count, pt_checked));
      if (writes_between_pdus > 0)
        note($sformatf("%0d configuration writes landed between PDUs that were already in flight", writes_between_pdus));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d checks failed in test %s", errors, test_name);
      $finish;
    endtask

    // Bring the block up from both resets at their minimum lengths
    static task bring_up();
      logic [31:0] value;
      // Judge the streams only once the first reset has acted: before it the
      // outputs show the registers' start state, which no rule covers
      drive_resets(RESET_PULSE, CORE_RESET_CYCLES, RESET_PULSE, CONTROL_RESET_CYCLES);
      monitors_on = 1'b1;
      core_reset_flush();
      wait_core_ready();
      reg_read(REG_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
      note("block ready");
    endtask

    static task install_random_keys(int first, int count);
      for (int i = first; i < first + count; i++)
        install_key(i, random_block());
    endtask

    // Sustained one-block traffic, throughput and latency
    static task test_workload();
      int contexts[$];
      int verify_context[$];
      pdu_item pdu;
      int index;
      int fv;
      int ml;
      int limit;
      real cycles_per_block;
      longint latency;
      longint worst_latency;

      bring_up();
      install_random_keys(0, 4);
      for (int i = 0; i < 32; i++) begin
        index = (7 + 15 * i) % NUM_CONTEXTS;
        contexts.push_back(index);
        if (i % 2 == 0) begin
          fv = (i % 8 == 0) ? 8 : $urandom_range(8);
          ml = (i % 8 == 0) ? 16 : $urandom_range(16, 1);
        end else begin
          fv = $urandom_range(2);
          ml = $urandom_range(4, 1);
        end
        setup_context(index, make_word(i % 4, fv, ml, 1'b1), {32'h0, $urandom});
      end
      quiesce();

      // Stream one-block PDUs over the contexts in turn
      note("sustained one-block PDUs on 32 contexts");
      gap_percent = 0;
      ready_mode = READY_ALWAYS;
      egress_log.delete();
      log_egress = 1'b1;
      for (int n = 0; n < 320; n++) begin
        index = contexts[n % 32];
        if (n % 2 == 0) begin
          pdu = build_generate(index, $urandom_range(6));
        end else begin
          limit = 8 - word_fv(sender_word[index]) - word_ml(sender_word[index]);
          pdu = build_verify(index, $urandom_range(limit > 6 ? 6 : limit), 1);
          pdu.expect_pass = 1;
        end
        queue_pdu(pdu);
      end
      quiesce();
      log_egress = 1'b0;
      if (egress_log.size() != 320) begin
        fail($sformatf("%0d egress PDUs logged, expected 320", egress_log.size()));
        cycles_per_block = 1.0e9;
      end else begin
        cycles_per_block = real'(egress_log[319] - egress_log[79]) / 240.0;
      end
      note($sformatf("steady state over PDUs 80 to 319: %0d cycles for 240 PDUs", egress_log[319] - egress_log[79]));
      $display("FIGURE cycles_per_block %0.2f", cycles_per_block);

      // Measure latency into an idle block
      setup_context(480, make_word(1, 8, 16, 1'b1), 64'h0000_0000_0000_1000);
      setup_context(481, make_word(2, 0, 1, 1'b1), 64'h0000_0000_0000_2000);
      setup_context(482, make_word(3, 4, 8, 1'b1), 64'h0000_0000_00ff_fffe);
      setup_context(483, make_word(0, 2, 4, 1'b1), 64'h0000_0000_0000_00fe);
      setup_context(484, make_word(0, 1, 3, 1'b1), 64'h0000_0000_0000_0042);
      quiesce();
      worst_latency = 0;
      for (int n = 0; n < 12; n++) begin
        int choice;
        choice = n % 6;
        case (choice)
          0: pdu = build_generate(480, 6);
          1: pdu = build_generate(481, 0);
          2: pdu = build_generate(482, 3);
          3: pdu = build_verify(483, 2, 1);
          4: pdu = build_verify(484, 0, 1);
          default: pdu = build_generate(480, n % 7);
        endcase
        wait_cycles(40);
        queue_pdu(pdu);
        quiesce();
        latency = last_egress.latency;
        note($sformatf("latency %0d cycles: %s, %0d bytes in, %0d bytes out", latency,
                       pdu.direction ? "verify" : "generate", pdu.data.size(), last_egress.data.size()));
        if (latency > worst_latency)
          worst_latency = latency;
      end
      $display("FIGURE latency_cycles %0d", worst_latency);

      if (cycles_per_block > 5.0)
        fail($sformatf("cycles_per_block %0.2f misses the goal of 5.0", cycles_per_block));
      if (worst_latency > 30)
        fail($sformatf("latency_cycles %0d misses the goal of 30", worst_latency));
      final_checks();
    endtask

    // Random traffic in both directions
    static task random_traffic(int count, int contexts[$], int max_length);
      pdu_item pdu;
      int index;
      int fv;
      int ml;
      int room;
      int kind;
      for (int n = 0; n < count; n++) begin
        index = contexts[$urandom_range(contexts.size() - 1)];
        fv = word_fv(sender_word[index]);
        ml = word_ml(sender_word[index]);
        kind = $urandom_range(99);
        if (kind < 45) begin
          pdu = build_generate(index, $urandom_range(max_length));
        end else if (fv <= 8 && ml >= 1 && ml <= 16 && fv + ml <= max_length) begin
          room = max_length - fv - ml;
          if (kind < 85)
            pdu = build_verify(index, $urandom_range(room), random_step(fv));
          else if (kind < 93)
            pdu = build_verify(index, $urandom_range(room), random_step(fv), 1'b1);
          else
            pdu = build_verify(index, $urandom_range(room), 0);
        end else begin
          pdu = build_verify(index, $urandom_range(8), 1);
        end
        queue_pdu(pdu);
      end
    endtask

    static task test_random_traffic();
      int contexts[$];
      int index;
      int fv;
      int ml;
      logic [63:0] counter;

      bring_up();
      install_random_keys(0, 8);
      for (int i = 0; i < 24; i++) begin
        index = $urandom_range(NUM_CONTEXTS - 1);
        while (context_used[index])
          index = $urandom_range(NUM_CONTEXTS - 1);
        fv = $urandom_range(8);
        ml = $urandom_range(16, 1);
        case ($urandom_range(5))
          0: counter = 64'hFFFF_FFFF_FFFF_FF00 | 64'($urandom_range(255));
          1: counter = {32'h0, 32'hFFFF_FFF0 | 32'($urandom_range(15))};
          default: counter = {$urandom, $urandom};
        endcase
        if (i == 22)
          fv = 11;
        if (i == 23)
          ml = 0;
        setup_context(index, make_word($urandom_range(7), fv, ml, 1'b1, 16'($urandom)), counter);
        contexts.push_back(index);
      end
      quiesce();

      note("random traffic, gaps and backpressure");
      gap_percent = 25;
      ingress_junk = 1'b1;
      ready_mode = READY_RANDOM;
      ready_percent = 65;
      random_traffic(350, contexts, 64);
      quiesce();
      note("random traffic, full rate, statistics read during it");
      gap_percent = 0;
      ready_mode = READY_ALWAYS;
      start_statistics_log();
      random_traffic(150, contexts, 64);
      read_statistics(12);
      quiesce();
      check_statistics_reads();
      final_checks();
    endtask

    // Multi-block PDUs, the CMAC standard's examples and the known-answer file
    static task standard_examples();
      logic [511:0] stream;
      int lengths [3];
      block_t tags [3];
      byte_queue_t payload;
      logic [15:0] data_id;
      logic [63:0] freshness;
      pdu_item pdu;
      int index;
      int size;
      logic [63:0] value;
      longint request_cycle;
      longint response_cycle;
      bit good;

      lengths = '{16, 40, 64};
      tags = '{128'h070a16b46b4d4144f79bdd9dd04a287c, 128'hdfa66747de9ae63030ca32611497c827,
               128'h51f0bebf7e3b9d92fc49741779363cfe};
      stream = {128'h6bc1bee22e409f96e93d7e117393172a, 128'hae2d8a571e03ac9c9eb76fac45af8e51,
                128'h30c81c46a35ce411e5fbc1191a0a52ef, 128'hf69f2445df4f9b17ad2b417be66c3710};
      install_key(9, 128'h2b7e151628aed2a6abf7158809cf4f3c);
      for (int fv = 0; fv <= 8; fv++)
        write_word(200 + fv, make_word(9, fv, 16, 1'b1));
      quiesce();

      foreach (lengths[m]) begin
        size = lengths[m];
        data_id = stream[511 -: 16];
        payload.delete();
        for (int i = 2; i < size - 8; i++)
          payload.push_back(stream[511 - 8 * i -: 8]);
        for (int i = 0; i < 8; i++)
          freshness[63 - 8 * i -: 8] = stream[511 - 8 * (size - 8 + i) -: 8];
        note($sformatf("CMAC standard example of %0d bytes, FV 0 to 8", size));
        for (int fv = 0; fv <= 8; fv++) begin
          index = 200 + fv;

          // Generate and compare with the standard's tag
          write_counter(index, freshness - 64'd1);
          pdu = make_generate(index, data_id, payload);
          pdu.expect_error = 0;
          queue_pdu(pdu);
          quiesce();
          good = (last_egress.data.size() == payload.size() + fv + 16);
          for (int i = 0; good && i < fv; i++)
            good = (last_egress.data[payload.size() + i] === freshness[8 * (fv - 1 - i) +: 8]);
          for (int i = 0; good && i < 16; i++)
            good = (last_egress.data[payload.size() + fv + i] === tags[m][127 - 8 * i -: 8]);
          if (!good)
            fail($sformatf("standard example of %0d bytes, FV %0d: generated PDU %s does not carry tag %032x",
                           size, fv, describe_observed(last_egress), tags[m]));

          // Verify the standard's tag; the counter must move to F
          write_counter(index, freshness - 64'd1);
          pdu = make_generate(index, data_id, payload);
          pdu.direction = 1'b1;
          for (int i = fv - 1; i >= 0; i--)
            pdu.data.push_back(freshness[8 * i +: 8]);
          for (int i = 0; i < 16; i++)
            pdu.data.push_back(tags[m][127 - 8 * i -: 8]);
          pdu.expect_error = 0;
          pdu.expect_pass = 1;
          queue_pdu(pdu);
          quiesce();
          read_counter(index, value, request_cycle, response_cycle);
          if (value !== freshness)
            fail($sformatf("standard example of %0d bytes, FV %0d: counter %016x after verify, expected %016x",
                           size, fv, value, freshness));
        end
      end
    endtask

    static task known_answers();
      int file;
      string line;
      string lines[$];
      int fields;
      int rows;
      logic [3:0] direction;
      logic [11:0] index;
      logic [15:0] data_id;
      logic [127:0] key;
      logic [31:0] word;
      logic [63:0] counter_before;
      logic [15:0] in_length;
      logic [511:0] in_bytes;
      logic [15:0] out_length;
      logic [703:0] out_bytes;
      logic [3:0] error;
      logic [3:0] pass;
      logic [63:0] counter_after;

      file = $fopen("tests/cases/pdu_vectors.txt", "r");
      if (file == 0) begin
        fail("known-answer file tests/cases/pdu_vectors.txt cannot be opened");
        return;
      end
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) != 0 && line.len() >= 2 && line[0] != "#")
          lines.push_back(line);
      end
      $fclose(file);
      rows = 0;
      foreach (lines[n]) begin
        fields = $sscanf(lines[n], "%h %h %h %h %h %h %h %h %h %h %h %h %h", direction, index, data_id, key, word,
                         counter_before, in_length, in_bytes, out_length, out_bytes, error, pass, counter_after);
        if (fields != 13)
          fail($sformatf("known-answer line not read (%0d fields): %s", fields, lines[n]));
        else
          known_answer_row(++rows, direction[0], index, data_id, key, word, counter_before, in_length, in_bytes,
                           out_length, out_bytes, error[0], pass[0], counter_after);
      end
      if (rows == 0)
        fail("known-answer file holds no rows");
      note($sformatf("%0d known-answer rows checked", rows));
    endtask

    static task known_answer_row(int rows, logic direction, logic [11:0] index, logic [15:0] data_id,
                               logic [127:0] key, logic [31:0] word, logic [63:0] counter_before,
                               logic [15:0] in_length, logic [511:0] in_bytes, logic [15:0] out_length,
                               logic [703:0] out_bytes, logic error, logic pass, logic [63:0] counter_after);
      pdu_item pdu;
      pdu_result result;
      slot_state slot;
      logic [63:0] value;
      longint request_cycle;
      longint response_cycle;
      bit good;

      pdu = new;
      pdu.direction = direction;
      pdu.context_index = int'(index);
      pdu.data_id = data_id;
      for (int i = 0; i < int'(in_length); i++)
        pdu.data.push_back(in_bytes[511 - 8 * i -: 8]);
      pdu.expect_error = int'(error);
      pdu.expect_pass = int'(pass);

      // Check the model against the row
      slot = new;
      slot.install(key);
      result = evaluate(pdu, word, counter_before, slot);
      good = (result.error == error && result.pass == pass && result.data.size() == int'(out_length) &&
              (result.counter_written ? result.counter_after : counter_before) === counter_after);
      for (int i = 0; good && i < int'(out_length); i++)
        good = (result.data[i] == out_bytes[703 - 8 * i -: 8]);
      if (!good)
        fail($sformatf("model disagrees with known-answer row %0d: %s", rows, describe(result)));

      // Run the row through the block
      if (!model_slot[word_slot(word)].installed || model_slot[word_slot(word)].key !== key)
        install_key(word_slot(word), key);
      setup_context(int'(index), word, counter_before);
      quiesce();
      queue_pdu(pdu);
      quiesce();
      good = (last_egress.source == pdu && last_egress.tuser[27] === error && last_egress.tuser[26] === pass &&
              last_egress.data.size() == int'(out_length));
      for (int i = 0; good && i < int'(out_length); i++)
        good = (last_egress.data[i] === out_bytes[703 - 8 * i -: 8]);
      if (!good)
        fail($sformatf("known-answer row %0d: egress %s, file expects error %0d pass %0d %0d bytes", rows,
                       describe_observed(last_egress), error, pass, out_length));
      read_counter(int'(index), value, request_cycle, response_cycle);
      if (value !== counter_after)
        fail($sformatf("known-answer row %0d: counter %016x, file expects %016x", rows, value, counter_after));
    endtask

    static task test_multi_block();
      int contexts[$];
      int index;

      bring_up();
      standard_examples();

      install_random_keys(0, 4);
      for (int i = 0; i < 8; i++) begin
        index = 20 + 37 * i;
        setup_context(index, make_word(i % 4, i % 9, 16 - i, 1'b1), {$urandom, $urandom});
        contexts.push_back(index);
      end
      quiesce();
      note("multi-block PDUs of up to 300 bytes");
      gap_percent = 10;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      random_traffic(90, contexts, 300);
      quiesce();
      gap_percent = 0;
      ready_mode = READY_ALWAYS;

      note("known-answer PDUs");
      known_answers();
      final_checks();
    endtask

    // PDUs of one context back to back, counter access during traffic
    static task test_same_context();
      pdu_item pdu;
      logic [63:0] read_values[$];
      longint read_request[$];
      longint read_response[$];
      int low_bound;
      int high_bound;
      bit found;
      logic [63:0] value;
      longint request_cycle;
      longint response_cycle;
      int index;

      bring_up();
      install_random_keys(1, 3);
      setup_context(60, make_word(1, 2, 6, 1'b1), 64'h0000_0000_0000_fff0);
      setup_context(61, make_word(2, 0, 16, 1'b1), 64'h0000_0000_0000_0100);
      setup_context(62, make_word(3, 8, 16, 1'b1), 64'h0000_0001_ffff_fff8);
      setup_context(63, make_word(3, 8, 16, 1'b1), 64'h0000_0000_0000_0010);
      quiesce();

      // Chain PDUs on one context
      note("generate and verify chains on one context");
      for (int n = 0; n < 80; n++) begin
        if (n == 40) begin
          quiesce();
          gap_percent = 20;
          ready_mode = READY_RANDOM;
          ready_percent = 70;
        end
        index = (n % 20 < 12) ? 60 : 61;
        if ($urandom_range(1))
          pdu = build_generate(index, $urandom_range(20));
        else begin
          pdu = build_verify(index, $urandom_range(20), index == 60 ? random_step(2) : 1);
          pdu.expect_pass = 1;
        end
        queue_pdu(pdu);
      end
      quiesce();
      gap_percent = 0;
      ready_mode = READY_ALWAYS;

      // Read the counter while the context is busy
      note("counter reads during traffic on the same context");
      watch_context = 62;
      history_value.delete();
      history_ingress.delete();
      history_first_egress.delete();
      history_value.push_back(model_counter[62]);
      history_ingress.push_back(-1);
      history_first_egress.push_back(-1);
      for (int n = 0; n < 60; n++)
        queue_pdu(build_generate(62, $urandom_range(12)));
      for (int r = 0; r < 8; r++) begin
        wait_cycles($urandom_range(60, 20));
        read_counter(62, value, request_cycle, response_cycle);
        read_values.push_back(value);
        read_request.push_back(request_cycle);
        read_response.push_back(response_cycle);
      end
      quiesce();
      foreach (read_values[r]) begin
        low_bound = 0;
        high_bound = 0;
        for (int k = 1; k < history_value.size(); k++) begin
          if (history_first_egress[k] < read_request[r])
            low_bound = k;
          if (history_ingress[k] <= read_response[r])
            high_bound = k;
        end
        found = 1'b0;
        for (int k = low_bound; k <= high_bound; k++)
          if (history_value[k] === read_values[r])
            found = 1'b1;
        if (!found)
          fail($sformatf("counter read during traffic returned %016x; allowed the values after PDUs %0d to %0d (%016x to %016x)",
                         read_values[r], low_bound, high_bound, history_value[low_bound], history_value[high_bound]));
        else
          note($sformatf("counter read %016x within the allowed PDUs %0d to %0d", read_values[r], low_bound, high_bound));
      end
      watch_context = -1;

      // Write the counter while the context is busy
      note("counter writes during traffic on the same context");
      for (int iteration = 0; iteration < 6; iteration++) begin
        for (int n = 0; n < 16; n++)
          queue_pdu(build_generate(63, $urandom_range(16)));
        wait_cycles($urandom_range(20 + 15 * iteration));
        write_counter(63, {4'(iteration + 1), 28'h0, $urandom});
        for (int n = 0; n < 4; n++)
          queue_pdu(build_generate(63, $urandom_range(16)));
        quiesce();
        for (int n = 0; n < 4; n++) begin
          pdu = build_verify(63, $urandom_range(16), 1);
          pdu.expect_pass = 1;
          queue_pdu(pdu);
        end
        quiesce();
        read_counter(63, value, request_cycle, response_cycle);
        if (value !== model_counter[63])
          fail($sformatf("counter of context 63 reads %016x after a write during traffic, model %016x", value,
                         model_counter[63]));
      end

      // Change the context word while busy
      note("context word writes during traffic on the same context");
      for (int iteration = 0; iteration < 3; iteration++) begin
        for (int n = 0; n < 16; n++)
          queue_pdu(build_generate(63, $urandom_range(16)));
        wait_cycles($urandom_range(60, 10));
        write_word(63, make_word(3, 8 - iteration, 12 + iteration, 1'b1, 16'(iteration)));
        for (int n = 0; n < 4; n++)
          queue_pdu(build_generate(63, $urandom_range(16)));
        quiesce();
      end

      counter_read_behind_pdu();
      counter_write_against_writeback();
      final_checks();
    endtask

    // Reads of a counter placed from the last ingress beat of a long PDU of its
    // context to its retirement. Once the PDU's first egress beat has left, the
    // PDU is past lookup, so the read must wait for it and return its counter.
    static task counter_read_behind_pdu();
      int delays [9] = '{0, 4, 8, 16, 32, 64, 128, 256, 400};
      pdu_item pdu;
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [63:0] value;
      longint request_cycle;
      longint response_cycle;
      int exact;

      note("counter reads between a PDU's last ingress beat and its retirement");
      setup_context(64, make_word(1, 8, 16, 1'b1), 64'h0000_0000_0000_7000);
      quiesce();
      exact = 0;
      foreach (delays[i]) begin
        old_value = model_counter[64];
        pdu = build_generate(64, 512);
        queue_pdu(pdu);
        while (!pdu.ingress_complete)
          @(posedge clk);
        wait_cycles(delays[i]);
        read_counter(64, value, request_cycle, response_cycle);
        quiesce();
        new_value = model_counter[64];

        // Judge the read by the PDU's first egress beat
        if (last_egress.first_cycle < request_cycle) begin
          if (value !== new_value)
            fail($sformatf("counter read taken %0d cycles after the first egress beat of PDU #%0d returned %016x, expected %016x as that PDU left it",
                           request_cycle - last_egress.first_cycle, pdu.serial, value, new_value));
          else if (request_cycle + 20 < last_egress.last_cycle)
            exact++;
        end else if (value !== old_value && value !== new_value) begin
          fail($sformatf("counter read taken before the first egress beat of PDU #%0d returned %016x, expected %016x or %016x",
                         pdu.serial, value, old_value, new_value));
        end
        note($sformatf("read taken %0d cycles after the last ingress beat and %0d after the first egress beat: %016x",
                       request_cycle - pdu.ingress_last_cycle, request_cycle - last_egress.first_cycle, value));
      end
      if (exact < 4)
        fail($sformatf("only %0d counter reads fell between a first egress beat and the PDU's MAC", exact));
    endtask

    // Control counter writes swept over every cycle of another context's
    // write-back, so that the two meet on port B of the counter memory in each
    // relative cycle. Both counters must hold their own values afterwards.
    static task counter_write_against_writeback();
      model_event tracked;
      axil_request request;
      pdu_item pdu;
      logic [63:0] value;
      logic [63:0] readback;
      longint request_cycle;
      longint response_cycle;
      int pdu_delay;
      int write_delay;

      note("counter writes swept over the write-back of another context");
      setup_context(65, make_word(2, 4, 8, 1'b1), 64'h0000_0000_0000_0100);
      setup_context(66, make_word(2, 4, 8, 1'b1), 64'h0000_0000_0000_0200);
      quiesce();
      for (int step = 0; step < WRITEBACK_SWEEP; step++) begin
        value = {16'h0065, 16'(step), $urandom};
        reg_write(REG_CTX_INDEX, 65);
        reg_write(REG_FRESH_LO, value[31:0]);
        pdu = build_generate(66, 4);
        tracked = new;
        tracked.kind = EVENT_COUNTER;
        tracked.index = 65;
        tracked.value = value;
        request = new;
        request.address = REG_FRESH_HI;
        request.data = value[63:32];
        request.strobe = 4'hF;
        request.tracked = tracked;

        // Step the write by two cycles (one aclk cycle) and the PDU by one
        pdu_delay = step % 2;
        write_delay = WRITEBACK_FIRST + step - step % 2;
        @(posedge aclk);
        @(negedge clk);
        for (int c = 0; c <= write_delay || c <= pdu_delay; c++) begin
          if (c == pdu_delay)
            queue_pdu(pdu);
          if (c == write_delay) begin
            pending.push_back(tracked);
            write_requests.push_back(request);
          end
          @(negedge clk);
        end
        while (!request.done)
          @(negedge clk);
        if (request.response !== OKAY)
          fail($sformatf("counter write at sweep step %0d: response %b", step, request.response));
        sender_counter[65] = value;
        quiesce();

        read_counter(65, readback, request_cycle, response_cycle);
        if (readback !== value)
          fail($sformatf("counter of context 65 reads %016x after a write of %016x that met the write-back of context 66 (sweep step %0d)",
                         readback, value, step));
        read_counter(66, readback, request_cycle, response_cycle);
        if (readback !== model_counter[66])
          fail($sformatf("counter of context 66 reads %016x after its write-back met a control write (sweep step %0d), model %016x",
                         readback, step, model_counter[66]));
        if (verbose)
          note($sformatf("sweep step %0d: PDU from cycle %0d, write accepted in cycle %0d", step, pdu.ingress_first_cycle,
                         tracked.accept_cycle));
      end
    endtask

    // Failing verify PDUs
    static task queue_expect(pdu_item pdu, int expect_error, int expect_pass);
      pdu.expect_error = expect_error;
      pdu.expect_pass = expect_pass;
      queue_pdu(pdu);
    endtask

    // Verify PDU for an explicit freshness value
    static function pdu_item verify_with(int index, int payload_length, logic [63:0] freshness);
      byte_queue_t payload;
      logic [31:0] word;
      word = sender_word[index];
      payload = random_bytes(payload_length);
      return make_verify(index, 16'($urandom), payload, word, freshness, sender_slot[word_slot(word)]);
    endfunction

    static task test_verify_failures();
      bring_up();
      install_random_keys(3, 2);
      setup_context(10, make_word(3, 8, 16, 1'b1), 64'd1000);
      setup_context(11, make_word(4, 3, 1, 1'b1), 64'h0000_0000_0012_3456);
      setup_context(12, make_word(3, 1, 8, 1'b1), 64'h0000_0000_0000_01fe);
      setup_context(13, make_word(4, 0, 4, 1'b1), 64'hFFFF_FFFF_FFFF_FFFE);
      setup_context(14, make_word(3, 8, 16, 1'b1), 64'hFFFF_FFFF_FFFF_FFFE);
      setup_context(15, make_word(4, 2, 10, 1'b1), 64'hFFFF_FFFF_FFFF_FF00);
      setup_context(16, make_word(3, 1, 12, 1'b1), 64'hFFFF_FFFF_FFFF_FFF0);
      setup_context(17, make_word(4, 0, 16, 1'b1), 64'd77);
      quiesce();
      gap_percent = 15;
      ready_mode = READY_RANDOM;
      ready_percent = 60;

      note("bad MACs, replays and recovery on the same context");
      queue_expect(build_verify(10, 5, 1), 0, 1);
      for (int n = 0; n < 6; n++) begin
        queue_expect(build_verify(10, $urandom_range(24), 1, 1'b1), 0, 0);
        queue_expect(build_verify(10, $urandom_range(24), 1), 0, 1);
      end
      queue_expect(build_verify(10, 4, 0), 0, 0);
      queue_expect(verify_with(10, 4, sender_counter[10] - 64'd5), 0, 0);
      queue_expect(build_verify(10, 4, 3), 0, 1);
      for (int n = 0; n < 8; n++)
        queue_expect(build_verify(11, $urandom_range(10), 1, 1'b1), 0, 0);
      queue_expect(build_verify(11, 3, 1), 0, 1);
      for (int n = 0; n < 4; n++)
        queue_expect(build_verify(17, $urandom_range(30), 1, 1'b1), 0, 0);
      queue_expect(build_verify(17, 9, 1), 0, 1);

      note("lost PDUs across the truncation boundary");
      queue_expect(verify_with(12, 6, 64'h200), 0, 1);
      queue_expect(verify_with(12, 3, 64'h2ff), 0, 1);
      queue_expect(verify_with(12, 3, 64'h305), 0, 1);
      queue_expect(verify_with(12, 3, 64'h305), 0, 0);
      queue_expect(verify_with(12, 3, 64'h306), 0, 1);

      note("top of the counter range");
      queue_expect(build_generate(13, 5), 0, 1);
      queue_expect(build_generate(13, 5), 1, 0);
      queue_expect(verify_with(13, 2, 64'h0), 0, 0);
      queue_expect(build_generate(13, 0), 1, 0);
      queue_expect(verify_with(14, 7, 64'hFFFF_FFFF_FFFF_FFFF), 0, 1);
      queue_expect(verify_with(14, 7, 64'hFFFF_FFFF_FFFF_FFFF), 0, 0);
      queue_expect(verify_with(14, 7, 64'h0), 0, 0);
      queue_expect(build_generate(14, 1), 1, 0);
      queue_expect(verify_with(15, 4, 64'h0000_0000_0000_0005), 0, 0);
      queue_expect(verify_with(15, 4, 64'hFFFF_FFFF_FFFF_FFF5), 0, 1);
      queue_expect(verify_with(16, 4, 64'hFFFF_FFFF_FFFF_FFF5), 0, 1);
      queue_expect(verify_with(16, 4, 64'h0000_0000_0000_0001), 0, 0);
      queue_expect(verify_with(16, 4, 64'hFFFF_FFFF_FFFF_FFFF), 0, 1);
      queue_expect(verify_with(16, 4, 64'hFFFF_FFFF_FFFF_FFFF), 0, 0);
      quiesce();

      note("failures mixed into random traffic");
      gap_percent = 0;
      ready_mode = READY_ALWAYS;
      setup_context(13, make_word(4, 0, 4, 1'b1), 64'd5000);
      setup_context(14, make_word(3, 8, 16, 1'b1), 64'd5000);
      setup_context(15, make_word(4, 2, 10, 1'b1), 64'h0000_0000_0000_FFF0);
      setup_context(16, make_word(3, 1, 12, 1'b1), 64'd5000);
      quiesce();
      for (int n = 0; n < 120; n++)
        queue_pdu(build_verify(10 + n % 8, $urandom_range(20), n % 3 == 0 ? 64'd0 : random_step(word_fv(sender_word[10 + n % 8])),
                               n % 4 == 1));
      final_checks();
    endtask

    // Refused PDUs and key installs during traffic
    static task test_errors();
      pdu_item pdu;
      pdu_item last_streamed;
      block_t key;
      longint answered;

      bring_up();
      install_random_keys(0, 4);
      setup_context(301, make_word(0, 4, 8, 1'b1), 64'd100);
      write_counter(300, 64'd50);
      quiesce();

      note("context never written after reset");
      queue_expect(build_generate(300, 8), 1, 0);
      queue_expect(build_verify(300, 8, 1), 1, 0);
      queue_expect(build_generate(299, 0), 1, 0);
      queue_expect(build_generate(301, 8), 0, 1);
      quiesce();
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready();
      check_counters();
      queue_expect(build_generate(301, 8), 1, 0);
      queue_expect(build_verify(301, 8, 1), 1, 0);
      quiesce();
      install_random_keys(0, 4);
      setup_context(301, make_word(0, 4, 8, 1'b1), 64'd100);

      note("invalid FV and ML");
      for (int fv = 9; fv <= 15; fv++) begin
        write_word(302, make_word(1, fv, 8, 1'b1));
        write_counter(302, 64'd10);
        quiesce();
        queue_expect(build_generate(302, fv), 1, 0);
        queue_expect(build_verify(302, 30, 1), 1, 0);
        quiesce();
      end
      for (int ml = 0; ml <= 31; ml = (ml == 0) ? 17 : ml + 2) begin
        write_word(303, make_word(2, 3, ml, 1'b1, 16'hBEEF));
        write_counter(303, 64'd10);
        quiesce();
        queue_expect(build_generate(303, 4), 1, 0);
        queue_expect(build_verify(303, 40, 1), 1, 0);
        quiesce();
      end

      note("slot never installed");
      setup_context(304, make_word(63, 2, 8, 1'b1), 64'd10);
      setup_context(305, make_word(40, 0, 16, 1'b1), 64'd10);
      quiesce();
      queue_expect(build_generate(304, 4), 1, 0);
      queue_expect(build_verify(305, 4, 1), 1, 0);

      note("short verify PDUs and zero-length outputs");
      setup_context(306, make_word(1, 3, 5, 1'b1), 64'd1000);
      setup_context(307, make_word(2, 0, 1, 1'b1), 64'd1000);
      quiesce();
      pdu = build_verify(306, 0, 1);
      void'(pdu.data.pop_back());
      queue_expect(pdu, 1, 0);
      pdu = build_verify(307, 0, 1);
      void'(pdu.data.pop_back());
      queue_expect(pdu, 1, 0);
      queue_expect(build_verify(306, 0, 1), 0, 1);
      queue_expect(build_verify(306, 0, 1, 1'b1), 0, 0);
      queue_expect(build_verify(307, 0, 1), 0, 1);
      queue_expect(build_generate(306, 0), 0, 1);
      queue_expect(build_generate(307, 0), 0, 1);
      queue_expect(build_verify(306, 1, 1), 0, 1);

      note("oversize PDUs");
      setup_context(308, make_word(3, 8, 16, 1'b1), 64'd1);
      quiesce();
      queue_expect(build_generate(308, 2049), 1, 0);
      queue_expect(build_generate(308, 7), 0, 1);
      queue_expect(build_generate(308, 2056), 1, 0);
      queue_expect(build_verify(308, 2049 - 24, 1), 1, 0);
      queue_expect(build_verify(308, 2048 - 24, 1), 0, 1);
      queue_expect(build_generate(308, 2048), 0, 1);
      queue_expect(build_generate(308, 2300), 1, 0);
      queue_expect(build_verify(308, 3, 1), 0, 1);

      note("generate at the top of the counter");
      setup_context(309, make_word(0, 8, 16, 1'b1), 64'hFFFF_FFFF_FFFF_FFFF);
      quiesce();
      queue_expect(build_generate(309, 3), 1, 0);
      queue_expect(build_generate(309, 0), 1, 0);
      quiesce();

      note("key installs during traffic on the slot");
      setup_context(310, make_word(20, 8, 16, 1'b1), 64'd0);
      setup_context(311, make_word(20, 1, 16, 1'b1), 64'd0);
      install_key(20, random_block());
      quiesce();
      gap_percent = 10;
      for (int iteration = 0; iteration < 5; iteration++) begin
        for (int n = 0; n < 24; n++)
          queue_pdu(build_generate(n % 3 == 0 ? 311 : 310, $urandom_range(iteration == 4 ? 200 : 24)));
        wait_cycles($urandom_range(30 + 20 * iteration));
        key = random_block();
        install_key(20, key);
        for (int n = 0; n < 6; n++)
          queue_pdu(build_generate(n % 2 ? 311 : 310, $urandom_range(24)));
        quiesce();
        for (int n = 0; n < 4; n++)
          queue_expect(build_verify(n % 2 ? 311 : 310, $urandom_range(24), 1), 0, 1);
        quiesce();
      end
      gap_percent = 0;

      // The install waits only for PDUs of its own slot. A long PDU of slot 21 heads
      // the queue, so the short ones behind it cannot retire either, and every
      // record holds a PDU of slot 21 until the long one leaves.
      note("key install on an idle slot while every PDU in flight uses another slot");
      for (int i = 0; i < 8; i++)
        setup_context(320 + i, make_word(21, i % 9, 16 - i, 1'b1), {$urandom, 32'h0});
      setup_context(328, make_word(22, 4, 8, 1'b1), 64'd0);
      install_key(21, random_block());
      install_key(22, random_block());
      quiesce();
      egress_log.delete();
      log_egress = 1'b1;
      queue_pdu(build_generate(320, 2048));
      for (int n = 0; n < 12; n++)
        queue_pdu(build_generate(321 + n % 7, $urandom_range(6)));
      wait_cycles(400);
      install_key(22, random_block());
      answered = last_write_response;
      quiesce();
      log_egress = 1'b0;
      note($sformatf("install on slot 22 answered at cycle %0d, long PDU of slot 21 left at cycle %0d", answered,
                     egress_log[0]));
      if (answered >= egress_log[0])
        fail($sformatf("key install on idle slot 22 answered at cycle %0d, only after the long PDU of slot 21 left at cycle %0d",
                       answered, egress_log[0]));

      // A stream of one-block PDUs on slot 21 must not hold the install either
      note("key install on an idle slot while another slot streams");
      for (int n = 0; n < 200; n++) begin
        last_streamed = build_generate(320 + n % 8, $urandom_range(6));
        queue_pdu(last_streamed);
      end
      wait_cycles(100);
      install_key(22, random_block());
      answered = last_write_response;
      quiesce();
      note($sformatf("install on slot 22 answered at cycle %0d, last PDU of slot 21 taken at cycle %0d", answered,
                     last_streamed.ingress_first_cycle));
      if (answered >= last_streamed.ingress_first_cycle)
        fail($sformatf("key install on idle slot 22 answered at cycle %0d, only after the stream on slot 21 ended (last PDU taken at cycle %0d)",
                       answered, last_streamed.ingress_first_cycle));
      for (int n = 0; n < 4; n++)
        queue_expect(build_verify(328, $urandom_range(24), 1), 0, 1);
      final_checks();
    endtask

    // Egress backpressure and long PDUs
    static function int message_blocks(pdu_item pdu);
      int payload_length;
      payload_length = pdu.data.size();
      if (pdu.direction)
        payload_length -= word_fv(sender_word[pdu.context_index]) + word_ml(sender_word[pdu.context_index]);
      return (2 + payload_length + 8 + 15) / 16;
    endfunction

    static task test_backpressure();
      int contexts[$];
      pdu_item first;
      pdu_item pdu;
      int blocks;
      int length;
      int index;
      real rate;

      bring_up();
      install_random_keys(0, 4);
      for (int i = 0; i < 6; i++) begin
        setup_context(100 + i, make_word(i % 4, 2 * (i % 5), 4 + 2 * i, 1'b1), {$urandom, $urandom} >> 2);
        contexts.push_back(100 + i);
      end
      quiesce();

      note("long PDUs at full rate");
      blocks = 0;
      for (int n = 0; n < 10; n++) begin
        length = (n == 0) ? 2048 : $urandom_range(2048, 1000);
        if (n % 3 == 2)
          pdu = build_verify(contexts[n % 6], length - word_fv(sender_word[contexts[n % 6]]) - word_ml(sender_word[contexts[n % 6]]), 1);
        else
          pdu = build_generate(contexts[n % 6], length);
        blocks += message_blocks(pdu);
        if (n == 0)
          first = pdu;
        queue_pdu(pdu);
      end
      quiesce();
      rate = real'(last_egress.last_cycle - first.ingress_first_cycle) / real'(blocks);
      note($sformatf("%0d blocks in %0d cycles", blocks, last_egress.last_cycle - first.ingress_first_cycle));
      $display("FIGURE long_pdu_cycles_per_block %0.2f", rate);

      // Measure from the sixth PDU on, once the engines are full
      note("PDUs of up to 768 bytes at full rate");
      egress_log.delete();
      log_egress = 1'b1;
      blocks = 0;
      // Step the lengths by a fixed stride rather than drawing them, so that
      // the stream is the same whatever the earlier parts of the run took
      for (int n = 0; n < 40; n++) begin
        index = contexts[n % 6];
        length = 9 + (389 * n + 157) % 736;
        if (n % 2)
          pdu = build_verify(index, length, 1);
        else
          pdu = build_generate(index, length);
        if (n >= 6)
          blocks += message_blocks(pdu);
        queue_pdu(pdu);
      end
      quiesce();
      log_egress = 1'b0;
      rate = real'(egress_log[39] - egress_log[5]) / real'(blocks);
      note($sformatf("%0d blocks in %0d cycles", blocks, egress_log[39] - egress_log[5]));
      $display("FIGURE multi_block_cycles_per_block %0.2f", rate);
      if (rate > 5.0)
        note($sformatf("%0.2f cycles per block misses the interface's 5 for PDUs of up to 768 bytes; reported, not failed",
                       rate));

      note("long stalls with long and short PDUs");
      ready_mode = READY_STALLS;
      ready_percent = 70;
      gap_percent = 10;
      for (int n = 0; n < 60; n++) begin
        length = (n % 10 == 0) ? $urandom_range(2020, 1000) : $urandom_range(40);
        if (n % 2)
          pdu = build_verify(contexts[n % 6], length, 1);
        else
          pdu = build_generate(contexts[n % 6], length);
        queue_pdu(pdu);
      end
      quiesce();

      note("random TREADY");
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      random_traffic(120, contexts, 48);
      quiesce();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;

      held_egress_accesses();

      note("key installs beside three long PDUs, with one thread free");
      for (int shorter_index = 0; shorter_index < 4; shorter_index++)
        install_beside_long_pdus(shorter_index);

      note("key installs while a long PDU of their own slot computes");
      for (int position = 0; position < RECORDS; position++)
        install_behind_own_pdu(position);
      final_checks();
    endtask

    // A key install of slot 10 while an 800-byte PDU of that slot computes its
    // 51 blocks. The install must wait for the PDU, and the PDU must keep the
    // old key and K1 in every block. After a core reset the records are taken
    // in turn from the first, so the one-block PDUs sent ahead put the long
    // PDU into another record in each round.
    static task install_behind_own_pdu(int position);
      pdu_item long_pdu;
      model_event tracked;
      block_t key;
      int blocks;
      longint finish_bound;

      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready();
      install_key(3, random_block());
      install_key(10, random_block());
      for (int i = 0; i < position; i++)
        setup_context(360 + i, make_word(3, 2, 4, 1'b1), 64'h100 * (i + 1));
      setup_context(368, make_word(10, 2, 4, 1'b1), 64'hA00);
      quiesce();

      // Send the one-block PDUs and the long PDU back to back
      for (int n = 0; n < position; n++)
        queue_pdu(build_generate(360 + n, 4));
      long_pdu = build_generate(368, 800);
      blocks = message_blocks(long_pdu);
      queue_pdu(long_pdu);
      while (!long_pdu.ingress_complete)
        @(posedge clk);
      finish_bound = long_pdu.ingress_last_cycle + 20 * blocks;

      // Offer the install a few blocks into the long PDU
      wait_cycles(100);
      key = random_block();
      stage_key(10, key);
      tracked = new;
      tracked.kind = EVENT_KEY;
      tracked.index = 10;
      tracked.slot = new;
      tracked.slot.install(key);
      pending.push_back(tracked);
      reg_write(REG_KEY_CMD, 32'h1, tracked);
      sender_slot[10] = tracked.slot;
      note($sformatf("install of slot 10 behind its 800-byte PDU, after %0d one-block PDUs: answered %0d cycles after the PDU's last ingress beat",
                     position, last_write_response - long_pdu.ingress_last_cycle));
      if (last_write_accept >= finish_bound)
        fail($sformatf("stimulus: install of slot 10 taken %0d cycles after the last ingress beat of its 800-byte PDU, which may have finished by then",
                       last_write_accept - long_pdu.ingress_last_cycle));
      else if (last_write_response < finish_bound)
        fail($sformatf("install of slot 10 answered %0d cycles after the last ingress beat of an 800-byte PDU of its slot, which needs at least %0d to finish (%0d one-block PDUs ahead)",
                       last_write_response - long_pdu.ingress_last_cycle, 20 * blocks, position));
      quiesce();

      // Later PDUs of slot 10 use the new key
      queue_expect(build_generate(368, 20), 0, 1);
      queue_expect(build_verify(368, 20, 1), 0, 1);
      quiesce();
    endtask

    // Key installs while three PDUs of 800 bytes compute and one thread is
    // free. A 400-byte PDU at position shorter_index takes the fourth thread
    // and finishes first, which leaves threads 0, 3, 1 and 2 free in the four
    // runs. The install uses slot 9, which no PDU in flight uses, so it waits
    // for none of them.
    static task install_beside_long_pdus(int shorter_index);
      pdu_item pdus [4];
      model_event tracked;
      block_t key;
      longint offered;
      int answered;
      int left_before;

      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready();
      install_key(3, random_block());
      for (int i = 0; i < 4; i++)
        setup_context(352 + i, make_word(3, 2, 4, 1'b1), 64'h100 * (i + 1));
      quiesce();
      left_before = egress_count;

      // Send the four PDUs back to back
      for (int n = 0; n < 4; n++) begin
        pdus[n] = build_generate(352 + n, n == shorter_index ? 400 : 800);
        queue_pdu(pdus[n]);
      end
      while (!pdus[3].ingress_complete)
        @(posedge clk);

      // Offer the install once the 400-byte PDU has finished its 26 blocks
      wait_cycles(int'(pdus[shorter_index].ingress_last_cycle + 560 - cycle));
      if (egress_count - left_before > (shorter_index == 0 ? 1 : 0))
        fail($sformatf("stimulus: %0d PDUs left before the install beside the 800-byte PDUs was offered",
                       egress_count - left_before));
      key = random_block();
      stage_key(9, key);
      tracked = new;
      tracked.kind = EVENT_KEY;
      tracked.index = 9;
      tracked.slot = new;
      tracked.slot.install(key);
      pending.push_back(tracked);
      offered = cycle;
      reg_write(REG_KEY_CMD, 32'h1, tracked);
      answered = int'(cycle - offered);
      sender_slot[9] = tracked.slot;
      note($sformatf("install beside three 800-byte PDUs, 400-byte PDU %0d: answered %0d cycles after it was offered",
                     shorter_index, answered));
      if (answered > HELD_ACCESS_BOUND)
        fail($sformatf("install of slot 9 beside three 800-byte PDUs (400-byte PDU %0d) answered after %0d cycles, bound %0d",
                       shorter_index, answered, HELD_ACCESS_BOUND));
      quiesce();

      // Later PDUs of slot 9 use the new key
      setup_context(356, make_word(9, 2, 4, 1'b1), 64'h900);
      queue_expect(build_generate(356, 20), 0, 1);
      quiesce();
    endtask

    // Fill the block behind a held egress with one-beat generate PDUs on
    // contexts 0 to HELD_PDUS - 1, three more than the eight records hold, so
    // that a lookup waits for a record
    static task fill_held_block();
      ready_mode = READY_HELD;
      for (int n = 0; n < HELD_PDUS; n++)
        queue_pdu(build_generate(n, 3));
      wait_cycles(400);
      if (sent_queue.size() != HELD_PDUS || ingress_queue.size() != 0 || egress_count != held_egress_base)
        fail($sformatf("stimulus: %0d PDUs taken and %0d left before the held accesses, expected %0d and 0",
                       sent_queue.size(), egress_count - held_egress_base, HELD_PDUS));
    endtask

    // Offer one access and wait at most HELD_ACCESS_BOUND cycles for its
    // response. On a time-out the egress is let go so that the access can finish,
    // and the block is filled again for the next access.
    static task held_access(axil_request request, bit read, string what);
      longint offered;
      offered = cycle;
      if (read)
        read_requests.push_back(request);
      else
        write_requests.push_back(request);
      while (!request.done && cycle - offered < HELD_ACCESS_BOUND)
        @(negedge clk);
      if (request.done) begin
        note($sformatf("%s answered %0d cycles after it was offered", what, cycle - offered));
        return;
      end
      fail($sformatf("%s not answered within %0d clk cycles while the egress is held with %0d PDUs in the block",
                     what, HELD_ACCESS_BOUND, HELD_PDUS));
      ready_mode = READY_ALWAYS;
      offered = cycle;
      while (!request.done)
        @(negedge clk);
      note($sformatf("%s answered %0d cycles after the egress was let go", what, cycle - offered));
      quiesce();
      held_egress_base = egress_count;
      fill_held_block();
    endtask

    static function axil_request access_request(logic [11:0] address, logic [31:0] data = '0,
                                                model_event tracked = null);
      axil_request request;
      request = new;
      request.address = address;
      request.data = data;
      request.strobe = 4'hF;
      request.tracked = tracked;
      return request;
    endfunction

    static function void check_response(axil_request request, string what, bit read = 1'b0,
                                        logic [31:0] expected = '0);
      if (request.completed && request.response !== OKAY)
        fail($sformatf("%s: response %b, expected OKAY", what, request.response));
      else if (request.completed && read && request.data !== expected)
        fail($sformatf("%s returned %h, expected %h", what, request.data, expected));
    endfunction

    // Core accesses of an idle context while PDUs of other contexts wait for a
    // held egress. Each must be answered within the bound, and the PDUs must then
    // leave as the model gives them.
    static task held_egress_accesses();
      axil_request request;
      model_event tracked;
      logic [31:0] word;
      logic [63:0] counter;
      block_t key;

      note($sformatf("core accesses of an idle context while %0d PDUs wait for a held egress", HELD_PDUS));
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready();
      install_key(3, random_block());
      for (int i = 0; i < HELD_PDUS; i++)
        setup_context(i, make_word(3, 2, 8, 1'b1), 64'h100 * (i + 1));
      setup_context(201, make_word(3, 2, 8, 1'b1), 64'h0000_0201_0000_0a00);
      quiesce();
      start_statistics_log();
      held_egress_base = egress_count;
      fill_held_block();

      request = access_request(REG_CTX_INDEX, 201);
      held_access(request, 1'b0, "CTX_INDEX write of 201");
      check_response(request, "CTX_INDEX write of 201");

      request = access_request(REG_CTX_WORD);
      held_access(request, 1'b1, "CTX_WORD read of context 201");
      check_response(request, "CTX_WORD read of context 201", 1'b1, model_word[201]);

      // Write a new word on slot 9, installed below, and read it back
      word = make_word(9, 5, 12, 1'b1, 16'h0201);
      tracked = new;
      tracked.kind = EVENT_WORD;
      tracked.index = 201;
      tracked.value = {32'h0, word};
      pending.push_back(tracked);
      request = access_request(REG_CTX_WORD, word, tracked);
      held_access(request, 1'b0, "CTX_WORD write of context 201");
      check_response(request, "CTX_WORD write of context 201");
      sender_word[201] = word;
      settle_events();
      request = access_request(REG_CTX_WORD);
      held_access(request, 1'b1, "CTX_WORD read of context 201 after its write");
      check_response(request, "CTX_WORD read of context 201 after its write", 1'b1, word);

      // Read the counter and its captured high word
      request = access_request(REG_FRESH_LO);
      held_access(request, 1'b1, "FRESH_LO read of context 201");
      check_response(request, "FRESH_LO read of context 201", 1'b1, model_counter[201][31:0]);
      request = access_request(REG_FRESH_HI);
      held_access(request, 1'b1, "FRESH_HI read after the FRESH_LO read of context 201");
      check_response(request, "FRESH_HI read after the FRESH_LO read of context 201", 1'b1, model_counter[201][63:32]);

      // Write the counter
      counter = 64'h0000_0202_0000_7ff0;
      request = access_request(REG_FRESH_LO, counter[31:0]);
      held_access(request, 1'b0, "FRESH_LO write");
      check_response(request, "FRESH_LO write");
      tracked = new;
      tracked.kind = EVENT_COUNTER;
      tracked.index = 201;
      tracked.value = counter;
      pending.push_back(tracked);
      request = access_request(REG_FRESH_HI, counter[63:32], tracked);
      held_access(request, 1'b0, "FRESH_HI write of context 201");
      check_response(request, "FRESH_HI write of context 201");
      sender_counter[201] = counter;
      settle_events();

      // Install a key on a slot that no PDU in flight uses
      key = random_block();
      stage_key(9, key);
      tracked = new;
      tracked.kind = EVENT_KEY;
      tracked.index = 9;
      tracked.slot = new;
      tracked.slot.install(key);
      pending.push_back(tracked);
      request = access_request(REG_KEY_CMD, 32'h1, tracked);
      held_access(request, 1'b0, "key install of slot 9");
      check_response(request, "key install of slot 9");
      sender_slot[9] = tracked.slot;
      settle_events();

      // Read statistics and slots. The statistics read is judged once the PDUs have left.
      request = access_request(REG_CNT_GENERATED);
      held_access(request, 1'b1, "CNT_GENERATED read");
      check_response(request, "CNT_GENERATED read");
      read_kind.push_back(0);
      read_value.push_back(request.data);
      read_accept.push_back(last_read_accept);
      read_response.push_back(last_read_response);
      request = access_request(REG_SLOT_LO);
      held_access(request, 1'b1, "SLOT_LO read");
      check_response(request, "SLOT_LO read", 1'b1, 32'h0000_0208);

      // Let the egress go and judge every PDU
      ready_mode = READY_ALWAYS;
      quiesce();
      check_statistics_reads();
      check_statistics();
      for (int i = 0; i < HELD_PDUS; i++)
        check_counter(i);
      check_counter(201);

      // Later PDUs of context 201 use the written word, counter and key
      queue_expect(build_generate(201, 9), 0, 1);
      queue_expect(build_verify(201, 20, 1), 0, 1);
      queue_expect(build_generate(201, 30), 0, 1);
      quiesce();
      if (last_egress.data.size() != 30 + 5 + 12)
        fail($sformatf("generate PDU of context 201 left with %0d bytes; the written word (FV 5, ML 12) gives 47",
                       last_egress.data.size()));
      check_counter(201);
      if (model_counter[201] !== counter + 64'd3)
        fail($sformatf("counter of context 201 is %016x after three PDUs, expected %016x from the written %016x",
                       model_counter[201], counter + 64'd3, counter));
    endtask

    // Stream PDUs at full rate over contexts in turn; cycles per block between the
    // last egress beats of PDUs first and last (counted from 0, -1 for the
    // stream's last), over the blocks of the PDUs after first up to last. A verify
    // PDU carries FV + ML bytes more than its payload, and a payload that would
    // take it past 768 bytes, the longest that the rate limit covers, is cut back.
    static task stream_rate(int contexts[$], int count, int shortest, int longest, int kind, output real rate,
                            input int first = 5, input int last = -1);
      pdu_item pdu;
      int blocks;
      int length;
      int index;
      bit verify;
      if (last < 0)
        last = count - 1;
      egress_log.delete();
      log_egress = 1'b1;
      blocks = 0;
      for (int n = 0; n < count; n++) begin
        index = contexts[n % contexts.size()];
        length = $urandom_range(longest, shortest);
        if (kind == STREAM_ALTERNATE_VERIFY_FIRST || kind == STREAM_ALTERNATE_LENGTH_VERIFY_FIRST)
          verify = n % 2 == 0;
        else
          verify = kind == STREAM_VERIFY || (kind != STREAM_GENERATE && n % 2 == 1);
        if (verify && (kind == STREAM_ALTERNATE_LENGTH || kind == STREAM_ALTERNATE_LENGTH_VERIFY_FIRST))
          pdu = build_verify(index, length - fv_ml(index), 1);
        else if (verify)
          pdu = build_verify(index, verify_payload(index, length), 1);
        else
          pdu = build_generate(index, length);
        if (n > first && n <= last)
          blocks += message_blocks(pdu);
        queue_pdu(pdu);
      end
      quiesce();
      log_egress = 1'b0;
      if (egress_log.size() != count) begin
        fail($sformatf("%0d egress PDUs logged in a rate stream of %0d", egress_log.size(), count));
        rate = 1.0e9;
        return;
      end
      rate = real'(egress_log[last] - egress_log[first]) / real'(blocks);
      note($sformatf("%0d blocks in %0d cycles, PDUs %0d to %0d", blocks, egress_log[last] - egress_log[first],
                     first + 1, last + 1));

      // Report the spread of the window's groups of one PDU per thread, and of
      // its pairs of groups: a settled stream's last egress beats repeat with a
      // period of one or two groups, so its pairs of groups all take the same
      if (last - first >= 4 * NUM_ENGINES) begin
        longint shortest[2];
        longint longest[2];
        for (int span = 0; span < 2; span++) begin
          int pdus;
          pdus = 2 * NUM_ENGINES * (span + 1);
          shortest[span] = egress_log[first + pdus] - egress_log[first];
          longest[span] = shortest[span];
          for (int n = first + 1; n + pdus <= last; n++) begin
            longint taken;
            taken = egress_log[n + pdus] - egress_log[n];
            if (taken < shortest[span])
              shortest[span] = taken;
            if (taken > longest[span])
              longest[span] = taken;
          end
        end
        note($sformatf("groups of %0d PDUs take %0d to %0d cycles, pairs of groups %0d to %0d", 2 * NUM_ENGINES,
                       shortest[0], longest[0], shortest[1], longest[1]));
      end
    endtask

    static function int fv_ml(int index);
      return word_fv(sender_word[index]) + word_ml(sender_word[index]);
    endfunction

    static function int verify_payload(int index, int payload);
      return payload + fv_ml(index) > UNIFORM_LONGEST ? UNIFORM_LONGEST - fv_ml(index) : payload;
    endfunction

    static function string stream_name(int kind);
      case (kind)
        STREAM_GENERATE: return "generate";
        STREAM_VERIFY: return "verify";
        STREAM_ALTERNATE_LENGTH: return "alternating, one PDU length";
        STREAM_ALTERNATE_VERIFY_FIRST: return "alternating, one payload, verify first";
        STREAM_ALTERNATE_LENGTH_VERIFY_FIRST: return "alternating, one PDU length, verify first";
        default: return "alternating, one payload";
      endcase
    endfunction

    // One settled stream for each length, failing each above the limit. The
    // window spans a multiple of the thread count, because the threads take
    // their first PDUs together and then finish them in groups.
    static task length_rates(int contexts[$], int lengths[$], string context_set, int kind, inout real worst,
                             inout string worst_stream, inout int over, inout int streams);
      real rate;
      int generate_blocks;
      int verify_blocks;
      string blocks;
      string unit;
      string stream;
      unit = "payload";
      if (kind == STREAM_ALTERNATE_LENGTH || kind == STREAM_ALTERNATE_LENGTH_VERIFY_FIRST)
        unit = "PDUs";
      if ((settled_last - settled_first) % (2 * NUM_ENGINES) != 0 || settled_last >= length_stream)
        fail($sformatf("rate window of PDUs %0d to %0d is not a multiple of %0d threads inside a stream of %0d",
                       settled_first + 1, settled_last + 1, 2 * NUM_ENGINES, length_stream));
      foreach (lengths[i]) begin
        generate_blocks = (2 + lengths[i] + 8 + 15) / 16;
        if (kind == STREAM_ALTERNATE_LENGTH || kind == STREAM_ALTERNATE_LENGTH_VERIFY_FIRST)
          verify_blocks = (2 + lengths[i] - fv_ml(contexts[0]) + 8 + 15) / 16;
        else
          verify_blocks = (2 + verify_payload(contexts[0], lengths[i]) + 8 + 15) / 16;
        if (kind == STREAM_VERIFY)
          generate_blocks = verify_blocks;
        if (generate_blocks == 1 && verify_blocks == 1)
          blocks = "1 block";
        else if (kind == STREAM_GENERATE || kind == STREAM_VERIFY || verify_blocks == generate_blocks)
          blocks = $sformatf("%0d blocks", generate_blocks);
        else
          blocks = $sformatf("%0d and %0d blocks", generate_blocks, verify_blocks);
        stream = $sformatf("%s, %s of %0d bytes (%s), %s", stream_name(kind), unit, lengths[i], blocks, context_set);
        stream_rate(contexts, length_stream, lengths[i], lengths[i], kind, rate, settled_first, settled_last);
        note($sformatf("%s: %0.3f cycles per block", stream, rate));
        streams++;
        if (rate > RATE_LIMIT) begin
          over++;
          fail($sformatf("%s runs at %0.3f cycles per block, above the limit of %0.1f", stream, rate, RATE_LIMIT));
        end
        if (rate > worst) begin
          worst = rate;
          worst_stream = stream;
        end
      end
    endtask

    // Multi-block rates on distinct contexts
    static task test_rates();
      int contexts[$];
      int narrow_contexts[$];
      int wide_contexts[$];
      int lengths[$];
      int wide_lengths[$];
      int sweep_kind;
      int sweep_first;
      int sweep_last;
      string sweep_set;
      real rate;
      real worst;
      string worst_stream;
      int over;
      int streams;

      bring_up();
      install_random_keys(0, 4);
      for (int i = 0; i < 12; i++) begin
        setup_context(200 + i, make_word(i % 4, (3 * i) % 9, 1 + (5 * i) % 16, 1'b1), {$urandom, $urandom} >> 2);
        contexts.push_back(200 + i);
      end
      quiesce();
      gap_percent = 0;
      ready_mode = READY_ALWAYS;
      note($sformatf("%0d engines, limit %0.1f cycles per block", NUM_ENGINES, RATE_LIMIT));

      note("PDUs of 9 to 744 bytes on distinct contexts at full rate");
      stream_rate(contexts, 40, 9, 744, STREAM_ALTERNATE_LENGTH, rate);
      $display("FIGURE mixed_distinct_cycles_per_block %0.2f", rate);

      // Set up contexts of one FV and ML each
      for (int i = 0; i < 12; i++) begin
        setup_context(212 + i, make_word(i % 4, 8, 16, 1'b1), {$urandom, $urandom} >> 2);
        wide_contexts.push_back(212 + i);
        setup_context(224 + i, make_word(i % 4, 4, 8, 1'b1), {$urandom, $urandom} >> 2);
        narrow_contexts.push_back(224 + i);
      end
      quiesce();
      worst = 0.0;
      worst_stream = "";
      over = 0;
      streams = 0;

      // Measure only the lengths that the plusargs give, for a sweep
      if ($value$plusargs("rate_first=%d", sweep_first)) begin
        if (!$value$plusargs("rate_last=%d", sweep_last))
          sweep_last = sweep_first;
        if (!$value$plusargs("rate_kind=%d", sweep_kind))
          sweep_kind = STREAM_ALTERNATE;
        if (!$value$plusargs("rate_set=%s", sweep_set))
          sweep_set = "narrow";
        void'($value$plusargs("rate_stream=%d", length_stream));
        void'($value$plusargs("rate_window_first=%d", settled_first));
        void'($value$plusargs("rate_window_last=%d", settled_last));
        for (int length = sweep_first; length <= sweep_last; length++)
          lengths.push_back(length);
        if (sweep_set == "wide")
          length_rates(wide_contexts, lengths, "contexts 212 to 223 (FV 8, ML 16)", sweep_kind, worst, worst_stream,
                       over, streams);
        else
          length_rates(narrow_contexts, lengths, "contexts 224 to 235 (FV 4, ML 8)", sweep_kind, worst, worst_stream,
                       over, streams);
        $display("FIGURE uniform_worst_cycles_per_block %0.3f", worst);
        final_checks();
        return;
      end

      // Measure every payload of two to four blocks, then longer ones
      note("PDUs of one length on distinct contexts at full rate");
      for (int length = 7; length <= 54; length++)
        lengths.push_back(length);
      lengths = {lengths, 100, 288, 300, 547, 750, 768};
      for (int length = 17; length <= 22; length++)
        wide_lengths.push_back(length);
      wide_lengths.push_back(768);
      length_rates(narrow_contexts, lengths, "contexts 224 to 235 (FV 4, ML 8)", STREAM_ALTERNATE, worst,
                   worst_stream, over, streams);
      length_rates(wide_contexts, wide_lengths, "contexts 212 to 223 (FV 8, ML 16)", STREAM_ALTERNATE, worst,
                   worst_stream, over, streams);

      // Measure streams of one kind, and of one PDU length
      length_rates(narrow_contexts, '{6, 23, 100, 392, 748}, "contexts 224 to 235 (FV 4, ML 8)", STREAM_GENERATE,
                   worst, worst_stream, over, streams);
      length_rates(wide_contexts, '{752}, "contexts 212 to 223 (FV 8, ML 16)", STREAM_GENERATE, worst, worst_stream,
                   over, streams);
      length_rates(narrow_contexts, '{684, 748}, "contexts 224 to 235 (FV 4, ML 8)", STREAM_VERIFY, worst,
                   worst_stream, over, streams);
      length_rates(wide_contexts, '{680, 706}, "contexts 212 to 223 (FV 8, ML 16)", STREAM_VERIFY, worst,
                   worst_stream, over, streams);
      length_rates(narrow_contexts, '{738}, "contexts 224 to 235 (FV 4, ML 8)", STREAM_ALTERNATE_LENGTH, worst,
                   worst_stream, over, streams);
      length_rates(wide_contexts, '{743}, "contexts 212 to 223 (FV 8, ML 16)", STREAM_ALTERNATE_LENGTH, worst,
                   worst_stream, over, streams);

      // Measure alternating streams that start with a verify PDU
      length_rates(narrow_contexts, '{689, 727, 768}, "contexts 224 to 235 (FV 4, ML 8)", STREAM_ALTERNATE_VERIFY_FIRST,
                   worst, worst_stream, over, streams);
      length_rates(wide_contexts, '{768}, "contexts 212 to 223 (FV 8, ML 16)", STREAM_ALTERNATE_VERIFY_FIRST, worst,
                   worst_stream, over, streams);
      length_rates(narrow_contexts, '{426, 738}, "contexts 224 to 235 (FV 4, ML 8)",
                   STREAM_ALTERNATE_LENGTH_VERIFY_FIRST, worst, worst_stream, over, streams);
      length_rates(wide_contexts, '{25, 743}, "contexts 212 to 223 (FV 8, ML 16)", STREAM_ALTERNATE_LENGTH_VERIFY_FIRST,
                   worst, worst_stream, over, streams);
      $display("FIGURE uniform_worst_cycles_per_block %0.3f", worst);
      note($sformatf("worst single length: %s; %0d of %0d streams above the limit", worst_stream, over, streams));
      final_checks();
    endtask

    // Resets
    static task recover_core();
      wait_core_ready();
      check_counters();
      for (int i = 0; i < NUM_SLOTS; i++)
        if (recovery_slot[i])
          install_key(i, recovery_key[i]);
      for (int i = 0; i < NUM_CONTEXTS; i++)
        if (context_used[i] && recovery_word[i][15])
          write_word(i, recovery_word[i]);
      quiesce();
    endtask

    static task reset_setup(int contexts[$]);
      for (int i = 0; i < 6; i++) begin
        recovery_slot[i] = 1'b1;
        recovery_key[i] = random_block();
        install_key(i, recovery_key[i]);
      end
      foreach (contexts[i]) begin
        recovery_word[contexts[i]] = make_word(i % 6, (3 * i) % 9, 1 + (5 * i) % 16, 1'b1);
        setup_context(contexts[i], recovery_word[contexts[i]], {$urandom, $urandom} >> 1);
      end
      quiesce();
    endtask

    // Offer an AXI access and an ingress beat in the first cycle after a core reset
    static task after_core_reset_offers();
      logic [31:0] value;
      pdu_item pdu;
      ingress_queue.delete();
      pdu = build_generate(499, 5);
      pdu.expect_error = 1;
      ingress_queue.push_back(pdu);
      reg_write(REG_CTX_INDEX, 498);
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("STATUS %h right after a core reset release; core ready must be 0 during the table clear", value));
      write_word(498, make_word(0, 2, 2, 1'b0, 16'hA5A5));
      reg_read(REG_CTX_WORD, value);
      if (value !== make_word(0, 2, 2, 1'b0, 16'hA5A5))
        fail($sformatf("context word written during the table clear reads %h", value));
    endtask

    static task both_release_orders(int order);
      case (order)
        0: both_reset_pulse(CORE_RESET_CYCLES, CONTROL_RESET_CYCLES);
        1: both_reset_pulse(CORE_RESET_CYCLES + 3, CONTROL_RESET_CYCLES);
        default: both_reset_pulse(CORE_RESET_CYCLES, CONTROL_RESET_CYCLES + 2);
      endcase
    endtask

    static task traffic_resets(int contexts[$]);
      logic [31:0] value;
      for (int round = 0; round < 3; round++) begin
        // Reset the core in mid-traffic
        gap_percent = 10;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        random_traffic(60, contexts, 80);
        wait_cycles($urandom_range(400, 60));
        fork
          core_reset_pulse(CORE_RESET_CYCLES);
          begin
            wait (rst_n === 1'b0);
            ingress_queue.delete();
          end
        join
        after_core_reset_offers();
        recover_core();

        // Reset the control port; traffic must not notice
        random_traffic(60, contexts, 80);
        wait_cycles($urandom_range(200, 20));
        fork
          control_reset_pulse(CONTROL_RESET_CYCLES);
          begin
            reg_read(REG_CNT_GENERATED, value);
          end
        join
        reg_read(REG_CTX_INDEX, value);
        if (value !== 32'h0)
          fail($sformatf("CTX_INDEX %h after a control reset, expected 0", value));
        reg_read(REG_KEY_SLOT, value);
        if (value !== 32'h0)
          fail($sformatf("KEY_SLOT %h after a control reset, expected 0", value));
        reg_read(REG_FRESH_HI, value);
        if (value !== 32'h0)
          fail($sformatf("FRESH_HI %h after a control reset, expected 0", value));
        quiesce();
        check_counters();

        // Reset both
        random_traffic(60, contexts, 80);
        wait_cycles($urandom_range(300, 30));
        fork
          both_release_orders(round);
          begin
            wait (rst_n === 1'b0);
            ingress_queue.delete();
          end
        join
        after_core_reset_offers();
        recover_core();
      end
      gap_percent = 0;
      ready_mode = READY_ALWAYS;
    endtask

    // Core registers while the core is held in reset
    static task accesses_in_reset();
      logic [63:0] previous_counter;
      logic [63:0] value;
      longint request_cycle;
      longint response_cycle;
      read_counter(402, previous_counter, request_cycle, response_cycle);
      reg_write(REG_CTX_INDEX, 402);
      reg_write(REG_FRESH_LO, 32'h1111_2222);
      reg_write(REG_KEY_SLOT, 7);
      note("core register accesses during a long core reset");
      drive_resets(RESET_ASSERT, 0, RESET_KEEP, 0);
      wait_cycles(12);
      expect_write(REG_CTX_WORD, make_word(0, 1, 1, 1'b1), 4'hF, SLVERR);
      expect_write(REG_FRESH_HI, 32'h3333_4444, 4'hF, SLVERR);
      expect_write(REG_KEY_CMD, 32'h1, 4'hF, SLVERR);
      expect_read(REG_FRESH_LO, 32'h0, SLVERR, 1'b0);
      expect_read(REG_SLOT_LO, 32'h0, SLVERR, 1'b0);
      expect_read(REG_CNT_ERRORS, 32'h0, SLVERR, 1'b0);
      expect_read(REG_ID, ID_VALUE, OKAY);
      expect_read(REG_STATUS, 32'h0, OKAY);
      expect_read(REG_CTX_INDEX, 32'd402, OKAY);
      wait_cycles(8);
      drive_resets(RESET_RELEASE, 0, RESET_KEEP, 0);
      core_reset_flush();

      // Read during the table clear, clear of the synchronizer delay
      wait_cycles(16);
      expect_read(REG_CTX_WORD, 32'h0, OKAY);
      wait_core_ready();
      read_counter(402, value, request_cycle, response_cycle);
      if (value !== previous_counter)
        fail($sformatf("counter of context 402 %016x after a refused write in reset, expected %016x", value, previous_counter));
      check_slots();
      recover_core();
    endtask

    static task launch_command(int command, logic [31:0] value);
      logic [1:0] response;
      bit completed;
      logic [31:0] data;
      case (command)
        COMMAND_COUNTER_WRITE: axil_write(REG_FRESH_HI, value, 4'hF, response, completed);
        COMMAND_COUNTER_READ:  axil_read(REG_FRESH_LO, data, response, completed);
        COMMAND_WORD_WRITE:    axil_write(REG_CTX_WORD, value, 4'hF, response, completed);
        default:               axil_write(REG_KEY_CMD, 32'h1, 4'hF, response, completed);
      endcase
      command_completed = completed;
      command_response = response;
      command_data = data;
      command_finish = cycle;
      command_done = 1'b1;
    endtask

    static function string command_name(int command);
      case (command)
        COMMAND_COUNTER_WRITE: return "counter write";
        COMMAND_COUNTER_READ:  return "counter read";
        COMMAND_WORD_WRITE:    return "context write";
        default:               return "key install";
      endcase
    endfunction

    static task prepare_command(int command, logic [63:0] counter_value, block_t key);
      case (command)
        COMMAND_COUNTER_WRITE: begin
          reg_write(REG_CTX_INDEX, 400);
          reg_write(REG_FRESH_LO, counter_value[31:0]);
        end
        COMMAND_COUNTER_READ, COMMAND_WORD_WRITE: reg_write(REG_CTX_INDEX, 400);
        default: stage_key(30, key);
      endcase
    endtask

    // Idle core: wait until STATUS shows no command pending
    static task wait_core_idle();
      logic [31:0] status;
      for (int i = 0; i < 200; i++) begin
        reg_read(REG_STATUS, status);
        if (status[1] === 1'b0)
          return;
      end
      fail("STATUS shows a command pending for 200 reads");
    endtask

    static task cut_command(int command, bit core, int offset);
      logic [63:0] old_counter;
      logic [63:0] new_counter;
      logic [63:0] value;
      logic [63:0] neighbour;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] word;
      logic [31:0] flags;
      block_t old_key;
      block_t new_key;
      longint request_cycle;
      longint response_cycle;
      longint accepts;
      longint reset_cycle;
      pdu_item pdu;
      model_event tracked;
      bit installed;

      tracked = null;
      installed = 1'b0;
      if (verbose)
        note($sformatf("%s cut by a %s reset at offset %0d", command_name(command), core ? "core" : "control", offset));
      old_counter = model_counter[400];
      new_counter = {$urandom, $urandom};
      old_word = model_word[400];
      new_word = make_word(30, $urandom_range(8), $urandom_range(16, 1), 1'b1, 16'($urandom));
      old_key = model_slot[30].key;
      new_key = random_block();
      prepare_command(command, new_counter, new_key);

      accepts = (command == COMMAND_COUNTER_READ) ? read_accept_count : write_accept_count;
      command_done = 1'b0;
      fork
        launch_command(command, command == COMMAND_COUNTER_WRITE ? new_counter[63:32] : new_word);
      join_none
      while (((command == COMMAND_COUNTER_READ) ? read_accept_count : write_accept_count) == accepts && !command_done)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      if (core) begin
        drive_resets(RESET_PULSE, CORE_RESET_CYCLES, RESET_KEEP, 0);
        core_reset_flush();
      end else begin
        drive_resets(RESET_KEEP, 0, RESET_PULSE, CONTROL_RESET_CYCLES);
      end
      reset_cycle = last_reset_assert;
      while (!command_done)
        @(posedge clk);

      if (core) begin
        wait_core_ready();
      end else begin
        wait_core_idle();
      end

      case (command)
        COMMAND_COUNTER_WRITE: begin
          read_counter(400, value, request_cycle, response_cycle);
          if (command_completed && command_response === OKAY && value !== new_counter)
            fail($sformatf("counter write answered OKAY, cut by a %s reset at offset %0d: counter %016x, expected %016x",
                           core ? "core" : "control", offset, value, new_counter));
          else if (value !== old_counter && value !== new_counter)
            fail($sformatf("counter write cut by a %s reset at offset %0d: counter %016x, neither old %016x nor new %016x",
                           core ? "core" : "control", offset, value, old_counter, new_counter));
          if (!core && command_completed && command_response !== OKAY)
            fail($sformatf("counter write cut by a control reset answered %b", command_response));
          model_counter[400] = value;
          sync_sender();
          read_counter(401, neighbour, request_cycle, response_cycle);
          if (neighbour !== model_counter[401])
            fail($sformatf("counter write to context 400 cut by a reset changed context 401: %016x, expected %016x",
                           neighbour, model_counter[401]));
        end
        COMMAND_COUNTER_READ: begin
          if (command_completed && command_response === OKAY && command_data !== old_counter[31:0])
            fail($sformatf("counter read cut by a %s reset at offset %0d returned %h, expected %h",
                           core ? "core" : "control", offset, command_data, old_counter[31:0]));
          if (!core && command_completed && command_response !== OKAY)
            fail($sformatf("counter read cut by a control reset answered %b", command_response));
          read_counter(400, value, request_cycle, response_cycle);
          if (value !== old_counter)
            fail($sformatf("counter changed by a read cut by a reset: %016x, expected %016x", value, old_counter));
        end
        COMMAND_WORD_WRITE: begin
          reg_write(REG_CTX_INDEX, 400);
          reg_read(REG_CTX_WORD, word);
          if (core) begin
            if (!(word === 32'h0 || (word === new_word && command_completed && command_response === OKAY)))
              fail($sformatf("context write cut by a core reset at offset %0d (response %b): word %h, expected 0%s",
                             offset, command_response, word, command_completed && command_response === OKAY ?
                             $sformatf(" or %h", new_word) : ""));
          end else begin
            if (word !== old_word && word !== new_word)
              fail($sformatf("context write cut by a control reset at offset %0d: word %h, neither %h nor %h", offset,
                             word, old_word, new_word));
            if (command_completed && command_response === OKAY && word !== new_word)
              fail($sformatf("context write answered OKAY before a control reset but word reads %h", word));
          end
          model_word[400] = word;
          sync_sender();
        end
        default: begin
          reg_read(REG_SLOT_LO, flags);
          installed = flags[30];
          if (core) begin
            if (installed && !(command_completed && command_response === OKAY))
              fail($sformatf("key install cut by a core reset at offset %0d left slot 30 installed (response %b)", offset,
                             command_response));
            if (installed) begin
              model_slot[30] = new;
              model_slot[30].install(new_key);
            end
          end else begin
            if (!installed)
              fail($sformatf("key install cut by a control reset at offset %0d left slot 30 not installed", offset));
            tracked = new;
            tracked.kind = EVENT_KEY;
            tracked.index = 30;
            tracked.slot = new;
            tracked.slot.install(new_key);
            tracked.accept_cycle = reset_cycle;
            pending.push_back(tracked);
          end
          sync_sender();
        end
      endcase

      // Send a PDU of the slot: refused until a new install, else under the old or new key
      if (command == COMMAND_KEY_INSTALL) begin
        if (core)
          write_word(400, recovery_word[400]);
        queue_expect(build_generate(400, 4), core && !installed, !(core && !installed));
        quiesce();
        if (tracked != null)
          remove_event(tracked);
        sync_sender();
      end

      // Restore the working state
      if (core) begin
        recover_core();
        if (command == COMMAND_KEY_INSTALL) begin
          queue_expect(build_generate(400, 4), 0, 1);
          quiesce();
        end
      end else if (command == COMMAND_WORD_WRITE) begin
        write_word(400, recovery_word[400]);
        quiesce();
      end
    endtask

    static task measure_command(int command, output int length);
      logic [63:0] counter_value;
      counter_value = {$urandom, $urandom};
      prepare_command(command, counter_value, recovery_key[30]);
      launch_command(command, command == COMMAND_COUNTER_WRITE ? counter_value[63:32] : recovery_word[400]);
      length = int'(command_finish - ((command == COMMAND_COUNTER_READ) ? last_read_accept : last_write_accept));
      if (command == COMMAND_COUNTER_WRITE) begin
        model_counter[400] = counter_value;
        sync_sender();
      end
      note($sformatf("%s takes %0d cycles from acceptance to response", command_name(command), length));
    endtask

    // Five PDUs sent after engine 1 has fallen idle, whose last egress beats
    // must leave in the cycles that the block timing rules give. Start from a
    // core reset, because the thread that holds an engine's turn depends on
    // everything the engine ran before.
    static task timing_after_idle();
      int lengths [5] = '{8, 2, 8, 8, 104};
      int fv [5] = '{3, 6, 0, 3, 6};
      int ml [5] = '{5, 10, 15, 4, 9};
      longint ingress_offsets [5] = '{0, 1, 2, 5, 22};
      longint egress_offsets [5] = '{48, 52, 56, 59, 194};
      pdu_item warm [3];
      pdu_item pdus [5];
      longint start;
      int matched;

      note("five PDUs timed to the cycle after engine 1 fell idle");
      core_reset_pulse(CORE_RESET_CYCLES);
      recover_core();
      for (int i = 0; i < 3; i++)
        setup_context(320 + i, make_word(i, 2, 4, 1'b1), 64'h100 * (i + 1));
      for (int i = 0; i < 5; i++)
        setup_context(323 + i, make_word(i % 4, fv[i], ml[i], 1'b1), 64'h1000 * (i + 1));
      quiesce();

      // Run the third of three one-block PDUs on thread 2, then let engine 1 stop
      for (int n = 0; n < 3; n++) begin
        warm[n] = build_generate(320 + n, n + 1);
        queue_pdu(warm[n]);
      end
      quiesce();
      wait_cycles(20);
      for (int n = 1; n < 3; n++)
        if (warm[n].ingress_last_cycle != warm[0].ingress_last_cycle + n)
          fail($sformatf("one-block PDU %0d taken %0d cycles after the first; the case needs back-to-back beats", n,
                         warm[n].ingress_last_cycle - warm[0].ingress_last_cycle));

      // Send five PDUs back to back and time their last egress beats
      egress_log.delete();
      log_egress = 1'b1;
      for (int n = 0; n < 5; n++) begin
        pdus[n] = build_generate(323 + n, lengths[n]);
        queue_pdu(pdus[n]);
      end
      quiesce();
      log_egress = 1'b0;
      start = pdus[0].ingress_last_cycle;
      for (int n = 1; n < 5; n++)
        if (pdus[n].ingress_last_cycle - start != ingress_offsets[n])
          fail($sformatf("PDU %0d of the timing case: last ingress beat at +%0d, the timeline assumes +%0d", n,
                         pdus[n].ingress_last_cycle - start, ingress_offsets[n]));
      if (egress_log.size() != 5) begin
        fail($sformatf("%0d egress PDUs logged in the timing case, expected 5", egress_log.size()));
        return;
      end
      matched = 0;
      for (int n = 0; n < 5; n++) begin
        if (egress_log[n] - start != egress_offsets[n])
          fail($sformatf("PDU %0d of the timing case (%0d bytes): last egress beat at +%0d, the block timing gives +%0d",
                         n, lengths[n], egress_log[n] - start, egress_offsets[n]));
        else
          matched++;
      end
      note($sformatf("%0d of 5 last egress beats in the timing case at their cycle", matched));
    endtask

    // Seven PDUs, two of whose next blocks on engine 1 are selected with
    // equal slack in the same cycle, sent with fixed gaps after a core reset
    // and after one-block PDUs on threads 0 to warm_count - 1. Returns the last
    // ingress and last egress beat of each, counted from the last ingress beat
    // of the first.
    static task turn_stimulus(int warm_count, output longint offsets[$]);
      int lengths [7] = '{59, 47, 27, 92, 21, 76, 54};
      int gaps [7] = '{0, 12, 4, 8, 4, 2, 14};
      int fv [7] = '{5, 6, 8, 0, 0, 1, 3};
      int ml [7] = '{15, 12, 3, 14, 10, 4, 14};
      longint warm_offsets [4] = '{0, 1, 2, 5};
      pdu_item warm [4];
      pdu_item pdus [7];
      longint start;

      core_reset_pulse(CORE_RESET_CYCLES);
      recover_core();
      for (int i = 0; i < 4; i++)
        setup_context(340 + i, make_word(i, 2, 4, 1'b1), 64'h100 * (i + 1));
      for (int i = 0; i < 7; i++)
        setup_context(344 + i, make_word(i % 4, fv[i], ml[i], 1'b1), 64'h1000 * (i + 1));
      quiesce();

      // Let the engines fall idle after the one-block PDUs
      // Ingress takes the fourth of them 5 cycles after the first. The case
      // assumes these cycles, which place the PDUs on threads 0 to 3 in turn.
      if (warm_count > 0) begin
        for (int n = 0; n < warm_count; n++) begin
          warm[n] = build_generate(340 + n, n + 1);
          queue_pdu(warm[n]);
        end
        quiesce();
        wait_cycles(20);
        for (int n = 1; n < warm_count; n++)
          if (warm[n].ingress_last_cycle - warm[0].ingress_last_cycle != warm_offsets[n])
            fail($sformatf("one-block PDU %0d of %0d taken %0d cycles after the first; the turn case assumes %0d",
                           n, warm_count, warm[n].ingress_last_cycle - warm[0].ingress_last_cycle, warm_offsets[n]));
      end

      // Send the seven PDUs with their gaps
      egress_log.delete();
      log_egress = 1'b1;
      for (int n = 0; n < 7; n++) begin
        if (n > 0) begin
          while (!pdus[n - 1].ingress_complete)
            @(posedge clk);
          wait_cycles(gaps[n]);
        end
        pdus[n] = build_generate(344 + n, lengths[n]);
        queue_pdu(pdus[n]);
      end
      quiesce();
      log_egress = 1'b0;

      // Collect the offsets
      offsets.delete();
      if (egress_log.size() != 7) begin
        fail($sformatf("%0d egress PDUs logged in the turn case, expected 7", egress_log.size()));
        return;
      end
      start = pdus[0].ingress_last_cycle;
      for (int n = 0; n < 7; n++)
        offsets.push_back(pdus[n].ingress_last_cycle - start);
      for (int n = 0; n < 7; n++)
        offsets.push_back(egress_log[n] - start);
    endtask

    static function string describe_offsets(longint offsets[$]);
      string text;
      if (offsets.size() != 14)
        return "incomplete";
      text = "ingress";
      for (int n = 0; n < 7; n++)
        text = {text, $sformatf(" +%0d", offsets[n])};
      text = {text, ", egress"};
      for (int n = 7; n < 14; n++)
        text = {text, $sformatf(" +%0d", offsets[n])};
      return text;
    endfunction

    // A core reset gives the turn of engine 1 to thread 2, and so does an idle
    // engine 1 whose thread 3 finished last. The recovery's key installs run
    // on engine 0, so the same PDUs must leave in the same cycles from both
    // starts. From an idle engine 1 whose thread 2 finished last, the turn is
    // with thread 3 and the tie goes the other way, so the cycles must differ.
    static task turn_after_reset_and_idle();
      longint after_reset[$];
      longint after_thread_3[$];
      longint after_thread_2[$];

      note("seven PDUs tied on engine 1, after a core reset and after engine 1 fell idle");
      turn_stimulus(0, after_reset);
      turn_stimulus(4, after_thread_3);
      turn_stimulus(3, after_thread_2);
      note($sformatf("after the core reset: %s", describe_offsets(after_reset)));
      note($sformatf("after thread 3 finished last: %s", describe_offsets(after_thread_3)));
      note($sformatf("after thread 2 finished last: %s", describe_offsets(after_thread_2)));
      if (describe_offsets(after_thread_3) != describe_offsets(after_reset))
        fail($sformatf("turn case after thread 3 finished last on idle engine 1 (%s) differs from the one after a core reset (%s), though both leave the turn with thread 2",
                       describe_offsets(after_thread_3), describe_offsets(after_reset)));
      if (describe_offsets(after_thread_2) == describe_offsets(after_reset))
        fail("turn case after thread 2 finished last on idle engine 1 matches the one after a core reset, though the turn is then with thread 3; the PDUs no longer tie on engine 1 (stimulus fault)");
    endtask

    static task test_resets();
      int contexts[$];
      int length;
      int sweeps;

      bring_up();
      for (int i = 0; i < 8; i++)
        contexts.push_back(402 + 11 * i);
      reset_setup(contexts);

      note("resets in mid-traffic, alone and together");
      traffic_resets(contexts);

      note("both resets in test mode, where the pins act directly");
      random_traffic(60, contexts, 80);
      wait_cycles($urandom_range(300, 30));
      fork
        both_reset_pulse(CORE_RESET_CYCLES, CONTROL_RESET_CYCLES, 1'b1);
        begin
          wait (rst_n === 1'b0);
          ingress_queue.delete();
        end
      join
      recover_core();

      accesses_in_reset();

      // Sweep a reset across the transfer of each command
      recovery_slot[30] = 1'b1;
      recovery_key[30] = random_block();
      install_key(30, recovery_key[30]);
      recovery_word[400] = make_word(30, 8, 16, 1'b1);
      recovery_word[401] = make_word(30, 2, 4, 1'b1);
      setup_context(400, recovery_word[400], 64'h0123_4567_89ab_cdef);
      setup_context(401, recovery_word[401], 64'h7777_0000_ffff_0000);
      quiesce();
      sweeps = 0;
      for (int command = 0; command < 4; command++) begin
        measure_command(command, length);
        if (length > 60)
          length = 60;
        note($sformatf("sweeping core and control resets over the %s", command_name(command)));
        for (int offset = 0; offset <= length + 1; offset++) begin
          cut_command(command, 1'b1, offset);
          sweeps++;
        end
        for (int offset = 0; offset <= length + 1; offset += 2) begin
          cut_command(command, 1'b0, offset);
          sweeps++;
        end
      end
      note($sformatf("%0d commands cut by resets", sweeps));

      timing_after_idle();
      turn_after_reset_and_idle();

      note("traffic after the resets");
      install_key(30, recovery_key[30]);
      random_traffic(80, contexts, 64);
      final_checks();
    endtask

    // Random start state, then resets at minimum length
    static task test_random_start();
      int contexts[$];
      logic [31:0] value;

      note("running from the start state with both resets held from time 0");
      wait_cycles(20);
      note($sformatf("before reset: m_axis_tdata %h m_axis_tuser %h s_axil_rdata %h", m_axis_tdata, m_axis_tuser,
                     s_axil_rdata));
      drive_resets(RESET_PULSE, CORE_RESET_CYCLES, RESET_PULSE, CONTROL_RESET_CYCLES);
      monitors_on = 1'b1;
      core_reset_flush();
      wait_core_ready();
      reg_read(REG_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h", value));
      check_slots();
      check_statistics();

      install_random_keys(0, 4);
      for (int i = 0; i < 10; i++) begin
        contexts.push_back(5 + 50 * i);
        setup_context(5 + 50 * i, make_word(i % 4, i % 9, 16 - i, 1'b1), {$urandom, $urandom});
      end
      quiesce();
      gap_percent = 15;
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      random_traffic(150, contexts, 64);
      final_checks();
    endtask

    // Register access rules
    static task test_registers();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] written;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [8];
      logic [3:0] strobes [6];
      logic [63:0] counter;
      longint request_cycle;
      longint response_cycle;
      bit pending_seen;
      block_t key;
      model_event tracked;
      longint accepts;
      longint install_time;

      bring_up();
      note("ID and STATUS");
      expect_read(REG_ID, ID_VALUE, OKAY);
      expect_read(REG_STATUS, 32'h1, OKAY);

      note("read-only and unmapped addresses");
      read_only = '{REG_ID, REG_STATUS, REG_SLOT_LO, REG_SLOT_HI, REG_CNT_GENERATED, REG_CNT_PASSED, REG_CNT_FAILED,
                    REG_CNT_ERRORS};
      foreach (read_only[i])
        expect_write(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      expect_read(REG_ID, ID_VALUE, OKAY);
      expect_read(REG_SLOT_LO, 32'h0, OKAY);
      expect_read(REG_SLOT_HI, 32'h0, OKAY);
      expect_read(REG_CNT_ERRORS, 32'h0, OKAY);
      unmapped = '{12'h038, 12'h03C, 12'h050, 12'h054, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      reg_write(REG_CTX_INDEX, 32'h55);
      foreach (unmapped[i]) begin
        expect_read(unmapped[i], 32'h0, SLVERR);
        expect_write(unmapped[i], 32'h1, 4'hF, SLVERR);
      end
      expect_read(REG_CTX_INDEX, 32'h55, OKAY);

      note("read-write registers");
      reg_write(REG_CTX_INDEX, 32'h1A5);
      expect_read(REG_CTX_INDEX, 32'h1A5, OKAY);
      reg_write(REG_CTX_INDEX, 32'hFFFF_FFFF);
      expect_read(REG_CTX_INDEX, 32'h1FF, OKAY);
      reg_write(REG_KEY_SLOT, 32'h2A);
      expect_read(REG_KEY_SLOT, 32'h2A, OKAY);
      reg_write(REG_KEY_SLOT, 32'hFFFF_FFFF);
      expect_read(REG_KEY_SLOT, 32'h3F, OKAY);
      for (int i = 0; i < 6; i++) begin
        written = $urandom;
        write_word(i * 97, written);
        reg_read(REG_CTX_WORD, value);
        if (value !== written)
          fail($sformatf("CTX_WORD of context %0d reads %h, written %h", i * 97, value, written));
      end
      quiesce();

      note("write-only registers read as 0");
      key = 128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff;
      stage_key(5, key);
      expect_read(REG_KEY_CMD, 32'h0, OKAY);
      for (int i = 0; i < 4; i++)
        expect_read(REG_KEY_W0 + 12'(4 * i), 32'h0, OKAY);

      note("counter access through FRESH_LO and FRESH_HI");
      write_counter(77, 64'h0123_4567_89ab_cdef);
      read_counter(77, counter, request_cycle, response_cycle);
      if (counter !== 64'h0123_4567_89ab_cdef)
        fail($sformatf("counter of context 77 reads %016x", counter));
      write_counter(78, 64'hfedc_ba98_7654_3210);
      read_counter(78, counter, request_cycle, response_cycle);
      reg_write(REG_CTX_INDEX, 77);
      expect_read(REG_FRESH_HI, 32'hfedc_ba98, OKAY);
      reg_write(REG_FRESH_LO, 32'h5555_aaaa);
      expect_read(REG_FRESH_LO, 32'h89ab_cdef, OKAY);
      expect_read(REG_FRESH_HI, 32'h0123_4567, OKAY);

      note("WSTRB other than 1111");
      strobes = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1000, 4'b0110};
      foreach (strobes[i]) begin
        expect_write(REG_CTX_INDEX, 32'h33, strobes[i], SLVERR);
        expect_write(REG_KEY_SLOT, 32'h11, strobes[i], SLVERR);
        expect_write(REG_CTX_WORD, 32'h1234_5678, strobes[i], SLVERR);
        expect_write(REG_FRESH_LO, 32'hdead_beef, strobes[i], SLVERR);
        expect_write(REG_FRESH_HI, 32'hdead_beef, strobes[i], SLVERR);
        expect_write(REG_KEY_W0 + 12'h4, 32'hdead_beef, strobes[i], SLVERR);
        expect_write(REG_KEY_CMD, 32'h1, strobes[i], SLVERR);
      end
      expect_read(REG_CTX_INDEX, 32'd77, OKAY);
      expect_read(REG_KEY_SLOT, 32'd5, OKAY);
      expect_read(REG_CTX_WORD, model_word[77], OKAY);
      read_counter(77, counter, request_cycle, response_cycle);
      if (counter !== 64'h0123_4567_89ab_cdef)
        fail($sformatf("counter of context 77 reads %016x after refused writes", counter));
      reg_write(REG_FRESH_HI, 32'h0000_0042);
      model_event_counter(77, 64'h0000_0042_5555_aaaa);
      read_counter(77, counter, request_cycle, response_cycle);
      if (counter !== 64'h0000_0042_5555_aaaa)
        fail($sformatf("counter of context 77 reads %016x; FRESH_LO staged 5555aaaa before the refused writes", counter));
      expect_read(REG_SLOT_LO, 32'h0, OKAY);

      note("address bits 1:0 are ignored");
      reg_write(REG_CTX_INDEX + 12'h3, 32'h0AB);
      expect_read(REG_CTX_INDEX + 12'h2, 32'h0AB, OKAY);
      expect_read(REG_ID + 12'h1, ID_VALUE, OKAY);

      // Install the key staged before the refused KEY_W1 writes
      note("key installs, KEY_CMD of 0 and STATUS.pending");
      reg_write(REG_KEY_SLOT, 5);
      reg_write(REG_KEY_CMD, 32'h0);
      reg_write(REG_KEY_CMD, 32'hFFFF_FFFE);
      expect_read(REG_SLOT_LO, 32'h0, OKAY);
      pending_seen = 1'b0;
      tracked = new;
      tracked.kind = EVENT_KEY;
      tracked.index = 5;
      tracked.slot = new;
      tracked.slot.install(key);
      pending.push_back(tracked);
      accepts = write_accept_count;
      fork
        reg_write(REG_KEY_CMD, 32'h1, tracked);
        begin
          while (write_accept_count == accepts)
            @(posedge aclk);
          while (write_waiting_response) begin
            reg_read(REG_STATUS, status);
            if (status[1] === 1'b1 && write_waiting_response)
              pending_seen = 1'b1;
          end
        end
      join
      expect_read(REG_STATUS, 32'h1, OKAY);
      install_time = tracked.response_cycle - tracked.accept_cycle;
      note($sformatf("key install answered %0d cycles after acceptance", install_time));
      if (!pending_seen && install_time >= 24)
        fail($sformatf("STATUS bit 1 never read as 1 during a key install of %0d cycles", install_time));
      setup_context(94, make_word(5, 3, 9, 1'b1), 64'd7);
      install_key(40, random_block());
      install_key(63, random_block());
      quiesce();
      queue_expect(build_generate(94, 11), 0, 1);
      quiesce();
      check_slots();

      note("reads and writes outstanding together");
      address_skew_max = 3;
      response_delay_max = 4;
      reg_write(REG_CTX_INDEX, 77);
      for (int i = 0; i < 40; i++) begin
        written = $urandom;
        fork
          begin
            if (i % 2)
              reg_write(REG_CTX_WORD, written);
            else
              reg_write(REG_KEY_W0 + 12'(4 * (i % 4)), written);
          end
          begin
            if (i % 3 == 0)
              expect_read(REG_ID, ID_VALUE, OKAY);
            else if (i % 3 == 1)
              expect_read(REG_CTX_INDEX, 32'd77, OKAY);
            else
              expect_read(REG_SLOT_HI, 32'h8000_0100, OKAY);
          end
        join
        if (i % 2) begin
          model_word[77] = written;
          sync_sender();
          expect_read(REG_CTX_WORD, written, OKAY);
        end
      end
      address_skew_max = 0;
      response_delay_max = 0;

      note("statistics registers");
      setup_context(90, make_word(40, 2, 8, 1'b1), 64'd10);
      setup_context(91, make_word(62, 2, 8, 1'b1), 64'd10);
      quiesce();
      for (int i = 0; i < 5; i++) begin
        queue_expect(build_generate(90, i), 0, 1);
        queue_expect(build_verify(90, i, 1), 0, 1);
        queue_expect(build_verify(90, i, 1, 1'b1), 0, 0);
        queue_expect(build_generate(91, i), 1, 0);
      end
      queue_expect(build_generate(90, 3), 0, 1);
      quiesce();
      check_statistics();

      note("control reset clears the staged values");
      read_counter(77, counter, request_cycle, response_cycle);
      reg_write(REG_CTX_INDEX, 91);
      reg_write(REG_FRESH_LO, 32'hcafe_f00d);
      stage_key(12, random_block());
      control_reset_pulse(CONTROL_RESET_CYCLES);
      expect_read(REG_CTX_INDEX, 32'h0, OKAY);
      expect_read(REG_KEY_SLOT, 32'h0, OKAY);
      expect_read(REG_FRESH_HI, 32'h0, OKAY);
      reg_write(REG_CTX_INDEX, 92);
      model_event_counter(92, 64'h0000_0042_0000_0000);
      reg_write(REG_FRESH_HI, 32'h0000_0042);
      read_counter(92, counter, request_cycle, response_cycle);
      if (counter !== 64'h0000_0042_0000_0000)
        fail($sformatf("counter %016x after a control reset; the staged low word must be cleared", counter));
      reg_write(REG_KEY_SLOT, 12);
      model_slot[12] = new;
      model_slot[12].install(128'h0);
      reg_write(REG_KEY_CMD, 32'h1);
      setup_context(93, make_word(12, 8, 16, 1'b1), 64'd1);
      quiesce();
      queue_expect(build_generate(93, 6), 0, 1);
      final_checks();
    endtask

    // Counter written outside write_counter; earlier writes are settled first
    static task model_event_counter(int index, logic [63:0] value);
      settle_events();
      model_counter[index] = value;
      model_counter_known[index] = 1'b1;
      context_used[index] = 1'b1;
      sync_sender();
    endtask

    // Pass-through in every mode
    static task test_pass_through();
      int contexts[$];
      longint start;

      bring_up();
      start = pt_checked;
      note("pass-through on an idle block");
      wait_cycles(200);
      for (int i = 0; i < 4; i++)
        contexts.push_back(250 + i);
      reset_setup(contexts);

      note("pass-through with traffic and backpressure");
      gap_percent = 20;
      ready_mode = READY_STALLS;
      ready_percent = 60;
      random_traffic(80, contexts, 40);
      quiesce();

      note("pass-through through resets");
      random_traffic(40, contexts, 40);
      wait_cycles(100);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          wait (rst_n === 1'b0);
          ingress_queue.delete();
        end
      join
      recover_core();
      control_reset_pulse(CONTROL_RESET_CYCLES);
      both_reset_pulse(40, 20);
      recover_core();
      core_reset_pulse(100);
      recover_core();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      random_traffic(40, contexts, 40);
      final_checks();
      note($sformatf("pass-through checked on %0d of %0d cycles", pt_checked, cycle));
      if (pt_checked < cycle - 4)
        fail($sformatf("pass-through checked on only %0d of %0d cycles", pt_checked, cycle));
    endtask

  endclass

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Cycle counters
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge aclk) acycle <= acycle + 1;

  // Pass-through: out must equal in of two cycles earlier
  always @(posedge clk) begin : pass_through_check
    logic [271:0] sampled_in;
    sampled_in = {pt_in_data, pt_in_side};
    if (pt_depth >= 2) begin
      if ({pt_out_data, pt_out_side} !== pt_sent[1])
        bench::fail($sformatf("pass-through out %h, expected input of two cycles earlier %h",
                       {pt_out_data, pt_out_side}, pt_sent[1]));
      else
        pt_checked++;
    end
    pt_sent[1] = pt_sent[0];
    pt_sent[0] = sampled_in;
    if (pt_depth < 2)
      pt_depth++;
  end

  // Drive random pass-through data every cycle
  always @(negedge clk) begin : pass_through_drive
    pt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in_side = 16'($urandom);
  end

  // Core reset: ready and valid low within 3 cycles, or 1 in test mode, and the
  // table clear after release
  always @(posedge clk) begin : core_reset_watch
    int low_now;
    int high_now;
    int limit;
    low_now = (rst_n === 1'b0) ? core_low_edges + 1 : 0;
    high_now = (rst_n === 1'b1) ? core_high_edges + 1 : 0;
    limit = (test_mode === 1'b1) ? 1 : 3;
    if (low_now > limit) begin
      if (s_axis_tready !== 1'b0)
        bench::fail($sformatf("s_axis_tready is %b %0d cycles into a core reset (must fall within %0d)", s_axis_tready,
                              low_now - 1, limit));
      if (m_axis_tvalid !== 1'b0)
        bench::fail($sformatf("m_axis_tvalid is %b %0d cycles into a core reset (must fall within %0d)", m_axis_tvalid,
                              low_now - 1, limit));
    end
    if (low_now > 0)
      ingress_ready_since_release = 1'b0;
    if (core_reset_seen && high_now > 0) begin
      if (high_now <= CLEAR_CYCLES && s_axis_tready !== 1'b0)
        bench::fail($sformatf("s_axis_tready is %b %0d cycles after core reset release, before 512 context words can be cleared",
                       s_axis_tready, high_now));
      if (s_axis_tready === 1'b1)
        ingress_ready_since_release = 1'b1;
      if (high_now == CLEAR_LIMIT + 2 && !ingress_ready_since_release)
        bench::fail("s_axis_tready still low 530 cycles after core reset release");
    end
    if (low_now >= 2)
      core_reset_seen = 1'b1;
    core_low_edges <= low_now;
    core_high_edges <= high_now;
  end

  // Control reset: handshakes low within 3 aclk cycles and 3 after release; in test
  // mode low within 1, and the release is not held
  always @(posedge aclk) begin : control_reset_watch
    int low_now;
    int high_now;
    int limit;
    logic [4:0] handshakes;
    low_now = (aresetn === 1'b0) ? control_low_edges + 1 : 0;
    high_now = (aresetn === 1'b1) ? control_high_edges + 1 : 0;
    limit = (test_mode === 1'b1) ? 1 : 3;
    handshakes = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    if (low_now > limit && handshakes !== 5'b0)
      bench::fail($sformatf("{awready, wready, arready, bvalid, rvalid} = %b %0d aclk cycles into a control reset",
                     handshakes, low_now - 1));
    if (control_reset_seen && test_mode !== 1'b1 && high_now > 0 && high_now <= 3 && handshakes !== 5'b0)
      bench::fail($sformatf("{awready, wready, arready, bvalid, rvalid} = %b %0d aclk cycles after control reset release",
                     handshakes, high_now));
    if (low_now >= 2)
      control_reset_seen = 1'b1;
    control_low_edges <= low_now;
    control_high_edges <= high_now;
  end

  // Flag responses that no request asked for
  always @(posedge aclk) begin : stray_response_check
    if (monitors_on && aresetn === 1'b1 && control_high_edges > 0) begin
      if (s_axil_bvalid === 1'b1 && !write_waiting_response)
        bench::fail($sformatf("bvalid (bresp %0d) with no write outstanding", s_axil_bresp));
      if (s_axil_rvalid === 1'b1 && !read_waiting_response)
        bench::fail($sformatf("rvalid (rdata %h) with no read outstanding", s_axil_rdata));
      if (s_axil_bvalid !== 1'b0 && s_axil_bvalid !== 1'b1)
        bench::fail("bvalid unknown");
      if (s_axil_rvalid !== 1'b0 && s_axil_rvalid !== 1'b1)
        bench::fail("rvalid unknown");
    end
  end

  // Every bench driver changes its signals just after a falling clk edge and samples
  // the block at rising edges, so no driver races the flip-flops that read it.

  // Write server
  initial begin : write_server
    axil_request request;
    int epoch;
    int address_delay;
    int data_delay;
    int response_delay;
    bit address_done;
    bit data_done;
    bit response_done;
    longint address_cycle;
    longint data_cycle;
    int waited;
    int address_waited;
    int data_waited;

    forever begin
      while (write_requests.size() == 0)
        @(negedge clk);
      request = write_requests.pop_front();
      epoch = control_epoch;
      request.response = 2'bxx;
      request.completed = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      address_cycle = 0;
      data_cycle = 0;
      address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
      data_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : 0;

      // Address and data channels
      fork
        begin
          repeat (address_delay) begin
            @(posedge aclk);
            @(negedge clk);
          end
          s_axil_awaddr = request.address;
          s_axil_awvalid = 1'b1;
          address_waited = 0;
          do begin
            @(posedge aclk);
            address_done = (s_axil_awready === 1'b1);
            address_cycle = cycle;
            address_waited++;
            @(negedge clk);
          end while (!address_done && epoch == control_epoch && address_waited < AXIL_LIMIT);
          s_axil_awvalid = 1'b0;
        end
        begin
          repeat (data_delay) begin
            @(posedge aclk);
            @(negedge clk);
          end
          s_axil_wdata = request.data;
          s_axil_wstrb = request.strobe;
          s_axil_wvalid = 1'b1;
          data_waited = 0;
          do begin
            @(posedge aclk);
            data_done = (s_axil_wready === 1'b1);
            data_cycle = cycle;
            data_waited++;
            @(negedge clk);
          end while (!data_done && epoch == control_epoch && data_waited < AXIL_LIMIT);
          s_axil_wvalid = 1'b0;
        end
      join

      // Response channel
      if (address_done && data_done && epoch == control_epoch) begin
        last_write_accept = address_cycle > data_cycle ? address_cycle : data_cycle;
        write_accept_count++;
        if (request.tracked != null)
          request.tracked.accept_cycle = last_write_accept;
        write_waiting_response = 1'b1;
        repeat (response_delay) begin
          @(posedge aclk);
          @(negedge clk);
        end
        s_axil_bready = 1'b1;
        waited = 0;
        do begin
          @(posedge aclk);
          response_done = (s_axil_bvalid === 1'b1);
          if (response_done) begin
            request.response = s_axil_bresp;
            request.completed = 1'b1;
            last_write_response = cycle;
            if (request.tracked != null) begin
              request.tracked.responded = 1'b1;
              request.tracked.response = request.response;
              request.tracked.response_cycle = cycle;
            end
          end
          waited++;
          @(negedge clk);
        end while (!response_done && epoch == control_epoch && waited < AXIL_LIMIT);
        s_axil_bready = 1'b0;
        write_waiting_response = 1'b0;
      end
      if (!request.completed && epoch == control_epoch)
        bench::fail($sformatf("write to %s timed out (address %b, data %b)", bench::reg_name(request.address),
                              address_done, data_done));
      request.done = 1'b1;
    end
  end

  // Read server
  initial begin : read_server
    axil_request request;
    int epoch;
    int address_delay;
    int response_delay;
    bit address_done;
    bit response_done;
    int waited;

    forever begin
      while (read_requests.size() == 0)
        @(negedge clk);
      request = read_requests.pop_front();
      epoch = control_epoch;
      request.data = 'x;
      request.response = 2'bxx;
      request.completed = 1'b0;
      address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : 0;

      // Address channel
      repeat (address_delay) begin
        @(posedge aclk);
        @(negedge clk);
      end
      s_axil_araddr = request.address;
      s_axil_arvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge aclk);
        address_done = (s_axil_arready === 1'b1);
        if (address_done)
          last_read_accept = cycle;
        waited++;
        @(negedge clk);
      end while (!address_done && epoch == control_epoch && waited < AXIL_LIMIT);
      s_axil_arvalid = 1'b0;

      // Data channel
      if (address_done && epoch == control_epoch) begin
        read_accept_count++;
        read_waiting_response = 1'b1;
        repeat (response_delay) begin
          @(posedge aclk);
          @(negedge clk);
        end
        s_axil_rready = 1'b1;
        waited = 0;
        do begin
          @(posedge aclk);
          response_done = (s_axil_rvalid === 1'b1);
          if (response_done) begin
            request.data = s_axil_rdata;
            request.response = s_axil_rresp;
            request.completed = 1'b1;
            last_read_response = cycle;
          end
          waited++;
          @(negedge clk);
        end while (!response_done && epoch == control_epoch && waited < AXIL_LIMIT);
        s_axil_rready = 1'b0;
        read_waiting_response = 1'b0;
      end
      if (!request.completed && epoch == control_epoch)
        bench::fail($sformatf("read of %s timed out", bench::reg_name(request.address)));
      request.done = 1'b1;
    end
  end

  // Empty reference state
  initial begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      model_slot[i] = new;
      sender_slot[i] = model_slot[i];
    end
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      model_word[i] = '0;
      model_counter[i] = '0;
      model_counter_known[i] = 1'b0;
      sender_word[i] = '0;
      sender_counter[i] = '0;
      context_used[i] = 1'b0;
      uncertain_counter[i] = null;
      recovery_word[i] = '0;
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      recovery_slot[i] = 1'b0;
      recovery_key[i] = '0;
    end
  end

  // Reset pins; each action starts just after a falling edge
  initial begin : reset_driver
    reset_request request;
    string name;
    forever begin
      @(negedge clk);
      if (reset_requests.size() > 0) begin
        request = reset_requests.pop_front();
        request.assert_cycle = cycle;
        if (request.direct)
          test_mode = 1'b1;
        if (request.core_action == RESET_PULSE || request.core_action == RESET_ASSERT) begin
          rst_n = 1'b0;
          core_epoch++;
        end else if (request.core_action == RESET_RELEASE) begin
          rst_n = 1'b1;
        end
        if (request.control_action == RESET_PULSE || request.control_action == RESET_ASSERT) begin
          aresetn = 1'b0;
          control_epoch++;
        end else if (request.control_action == RESET_RELEASE) begin
          aresetn = 1'b1;
        end
        fork
          begin
            if (request.core_action == RESET_PULSE) begin
              repeat (request.core_cycles) @(posedge clk);
              @(negedge clk);
              rst_n = 1'b1;
            end
          end
          begin
            if (request.control_action == RESET_PULSE) begin
              repeat (request.control_cycles) @(posedge aclk);
              @(negedge clk);
              aresetn = 1'b1;
            end
          end
        join

        // Leave test mode once both synchronizers hold the released level
        if (request.direct) begin
          repeat (8) @(posedge clk);
          @(negedge clk);
          test_mode = 1'b0;
        end
        request.done = 1'b1;
      end
    end
  end

  // Writes of the block's inputs stay in module processes: Verilator does not
  // re-evaluate continuous assignments after a class method writes their inputs.

  // Send one PDU, from just after a falling edge to just after one. A PDU with a
  // beat taken while rst_n is low is abandoned, because the reset drops it.
  task automatic send_pdu(pdu_item pdu);
    int length;
    int beats;
    int count;
    int waited;
    bit taken;
    bit started;
    bit reset_hit;
    longint taken_cycle;
    logic [63:0] data;
    logic [7:0] keep;

    length = pdu.data.size();
    beats = (length == 0) ? 1 : (length + 7) / 8;
    started = 1'b0;
    reset_hit = 1'b0;
    for (int b = 0; b < beats; b++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        if (ingress_junk)
          s_axis_tdata = {$urandom, $urandom};
        @(posedge clk);
        reset_hit = started && rst_n !== 1'b1;
        @(negedge clk);
        if (reset_hit)
          return;
      end
      count = (b == beats - 1) ? length - 8 * b : 8;
      data = ingress_junk ? {$urandom, $urandom} : 64'h0;
      for (int k = 0; k < count; k++)
        data[8 * k +: 8] = pdu.data[8 * b + k];
      if (b == beats - 1)
        keep = 8'((9'd1 << count) - 9'd1);
      else
        keep = ingress_junk ? 8'($urandom) : 8'hFF;
      s_axis_tdata = data;
      s_axis_tkeep = keep;
      s_axis_tlast = (b == beats - 1);
      s_axis_tuser = (b == 0 || !ingress_junk) ? pdu.tuser() : 26'($urandom);
      s_axis_tvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        taken = (s_axis_tready === 1'b1);
        reset_hit = (started || taken) && rst_n !== 1'b1;
        taken_cycle = cycle;
        waited++;
        @(negedge clk);
      end while (!taken && !reset_hit && waited < INGRESS_LIMIT);
      if (taken) begin
        if (b == 0) begin
          pdu.serial = pdu_serial++;
          pdu.ingress_first_cycle = taken_cycle;
          sent_queue.push_back(pdu);
          if (verbose)
            bench::note($sformatf("ingress PDU #%0d TUSER %h, %0d bytes", pdu.serial, pdu.tuser(), length));
        end
        if (b == beats - 1) begin
          pdu.ingress_last_cycle = taken_cycle;
          pdu.ingress_complete = 1'b1;
        end
        started = 1'b1;
      end
      if (!taken || reset_hit) begin
        if (!taken && !reset_hit)
          bench::fail($sformatf("ingress stalled for %0d cycles", waited));
        s_axis_tvalid = 1'b0;
        return;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Send queued PDUs in order
  initial begin : ingress_driver
    pdu_item pdu;
    forever begin
      while (ingress_queue.size() == 0)
        @(negedge clk);
      pdu = ingress_queue.pop_front();
      ingress_busy = 1'b1;
      send_pdu(pdu);
      ingress_busy = 1'b0;
    end
  end

  // Egress TREADY: always, random, random with long stalls, or held low
  initial begin : egress_ready
    int stall_left;
    stall_left = 0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = ($urandom_range(99) < ready_percent);
        READY_HELD: m_axis_tready = 1'b0;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            m_axis_tready = 1'b0;
          end else if ($urandom_range(999) < 6) begin
            stall_left = $urandom_range(300, 40);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = ($urandom_range(99) < ready_percent);
          end
        end
      endcase
    end
  end

  // Egress monitor
  always @(posedge clk) begin : egress_monitor
    logic [100:0] now;
    now = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    if (monitors_on) begin

      // Check the beat holds while stalled
      if (egress_stalled && rst_n === 1'b1 && !egress_previous_reset) begin
        if (m_axis_tvalid !== 1'b1)
          bench::fail("m_axis_tvalid fell while the beat was stalled");
        else if (now !== egress_held)
          bench::fail($sformatf("egress beat changed while stalled: %h became %h", egress_held, now));
      end
      if (rst_n === 1'b1 && core_high_edges > 2 && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        bench::fail("m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        bench::take_egress_beat();
    end
    egress_previous_reset = (rst_n !== 1'b1);
    egress_stalled = monitors_on && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    egress_held = now;
  end

  // Watchdogs and run control
  // End a hung run
  initial begin : watchdog
    longint limit;
    string name;
    // Give the rates run's 300-PDU streams their time
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 600000;
      if ($value$plusargs("test=%s", name) && name == "rates")
        limit = 4000000;
    end
    while (cycle < limit)
      @(posedge clk);
    bench::fail($sformatf("watchdog: run still going after %0d cycles", limit));
    bench::finish_run();
  end

  // End a run whose egress stopped with PDUs outstanding
  initial begin : progress_watchdog
    forever begin
      @(posedge clk);
      if (sent_queue.size() > 0 && rst_n === 1'b1 && cycle - last_egress_beat > EGRESS_SILENCE_LIMIT) begin
        bench::fail($sformatf("no egress beat for %0d cycles with %0d PDUs outstanding", EGRESS_SILENCE_LIMIT,
                       sent_queue.size()));
        bench::finish_run();
      end
      if (sent_queue.size() == 0)
        last_egress_beat = cycle;
    end
  end

  // Pick the test from +test
  initial begin : run_control
    int failures;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    bench::note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));

    failures = self_test();
    if (failures > 0)
      bench::fail($sformatf("reference model self-test: %0d failures", failures));
    else
      bench::note("reference model matches FIPS-197 C.1 and SP 800-38B D.1");

    case (test_name)
      "workload":        bench::test_workload();
      "random_traffic":  bench::test_random_traffic();
      "multi_block":     bench::test_multi_block();
      "same_context":    bench::test_same_context();
      "verify_failures": bench::test_verify_failures();
      "errors":          bench::test_errors();
      "backpressure":    bench::test_backpressure();
      "rates":           bench::test_rates();
      "resets":          bench::test_resets();
      "random_start":    bench::test_random_start();
      "registers":       bench::test_registers();
      "pass_through":    bench::test_pass_through();
      default:           bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
