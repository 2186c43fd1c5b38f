Key-store lock of the lock revisions: control unit, reference model and testbench

--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -147,6 +147,13 @@
   logic        request_next;
   logic        owner_read_next;
 
+  // Key-store lock
+  logic key_lock_q;
+  logic key_refused_q;
+  logic key_cmd_write;
+  logic key_refuse;
+  logic status_read;
+
   // Sample core reset and core ready on aclk
   always_ff @(posedge aclk) begin
     core_rst_n_sync_q <= {core_rst_n_sync_q[0], core_rst_n};
@@ -184,6 +191,11 @@
   assign write_waiting = aw_held_q & w_held_q & ~bvalid_q;
   assign read_waiting  = ar_held_q & ~rvalid_q;
 
+  // Key commands and STATUS reads
+  assign key_cmd_write = write_waiting & (aw_word_q == REG_KEY_CMD) & (w_strb_q == 4'b1111);
+  assign key_refuse    = key_lock_q & w_data_q[0] & (aw_word_q == REG_KEY_CMD);
+  assign status_read   = read_waiting & (ar_word_q == REG_STATUS);
+
   // Decode writes
   always_comb begin
     write_core  = 1'b0;
@@ -210,7 +222,7 @@
       default: write_error = 1'b1;
     endcase
 
-    if (w_strb_q != 4'b1111) begin
+    if ((w_strb_q != 4'b1111) | key_refuse) begin
       write_core  = 1'b0;
       write_error = 1'b1;
     end
@@ -358,7 +370,7 @@
       bresp_q      <= bresp_next;
       rvalid_q     <= rvalid_next;
       rresp_q      <= rresp_next;
-      rdata_q      <= rdata_next;
+      rdata_q      <= rdata_next | {28'd0, key_refused_q & status_read, key_lock_q & status_read, 2'd0};
       request_q    <= request_next;
       owner_read_q <= owner_read_next;
 
@@ -381,6 +393,17 @@
     end
   end
 
+  // Key-store lock and refused installs, cleared by the control reset alone
+  always_ff @(posedge aclk or negedge aresetn_sync) begin
+    if (!aresetn_sync) begin
+      key_lock_q    <= 1'b0;
+      key_refused_q <= 1'b0;
+    end else begin
+      if (key_cmd_write & w_data_q[1] & ~w_data_q[0]) key_lock_q <= 1'b1;
+      if (key_cmd_write & w_data_q[0] & key_lock_q) key_refused_q <= 1'b1;
+    end
+  end
+
   // Latch addresses, write data and command fields
   always_ff @(posedge aclk) begin
     if (aw_fire) begin
--- a/tb/secoc_ref_pkg.sv
+++ b/tb/secoc_ref_pkg.sv
@@ -229,6 +229,40 @@
     endfunction
   endclass
 
+  // Key-store lock of the lock revisions
+  class key_lock_state;
+    bit                locked = '0;
+    bit                refused = '0;
+
+    // SLVERR for a partial write, and for an install while locked
+    function bit refuses(logic [31:0] value, logic [3:0] strobe);
+      return strobe != 4'hF || (value[0] && locked);
+    endfunction
+
+    // Take a KEY_CMD write; 1 when it installs
+    function bit key_command(logic [31:0] value, logic [3:0] strobe);
+      if (strobe != 4'hF)
+        return 0;
+      if (value[0] && locked) begin
+        refused = 1;
+        return 0;
+      end
+      if (value[1] && !value[0])
+        locked = 1;
+      return value[0];
+    endfunction
+
+    // STATUS bits 3 and 2
+    function logic [1:0] status();
+      return {refused, locked};
+    endfunction
+
+    function void control_reset();
+      locked = 0;
+      refused = 0;
+    endfunction
+  endclass
+
   // Configuration write whose landing time relative to PDUs is not known yet
   typedef enum int {EVENT_COUNTER, EVENT_WORD, EVENT_KEY} event_kind_t;
 
--- a/tb/secoc_cmac_tb.sv
+++ b/tb/secoc_cmac_tb.sv
@@ -36,6 +36,7 @@
   localparam int READY_STALLS = 2;
   localparam int WRITEBACK_FIRST = 16;
   localparam int WRITEBACK_SWEEP = 20;
+  localparam int KEY_SWEEP = 16;
 
   // Clocks, resets and test pins
   logic clk = 1'b0;
@@ -165,6 +166,9 @@
   bit write_waiting_response = 1'b0;
   bit read_waiting_response = 1'b0;
   int address_skew_max = 0;
+  int address_lag = 0;
+  int data_lag = 0;
+  int read_response_lag = 0;
   int response_delay_max = 0;
   longint write_accept_count = 0;
   longint read_accept_count = 0;
@@ -179,6 +183,11 @@
   localparam int RESET_ASSERT = 2;
   localparam int RESET_RELEASE = 3;
 
+  // Control port requests held for the release of a reset
+  localparam int RELEASE_NONE = 0;
+  localparam int RELEASE_CORE = 1;
+  localparam int RELEASE_CONTROL = 2;
+
   class reset_request;
     int                core_action = '0;
     int                core_cycles = '0;
@@ -191,6 +200,8 @@
 
   reset_request reset_requests[$];
   longint last_reset_assert = 0;
+  longint last_core_release = 0;
+  longint last_control_release = 0;
 
   // Control port requests
   class axil_request;
@@ -201,10 +212,20 @@
     logic [1:0]        response = '0;
     bit                completed = '0;
     bit                done = '0;
+    int                wait_release = '0;
+    axil_request       follow = null;
+    int                follow_lag = '0;
+    bit                address_taken = '0;
+    bit                data_taken = '0;
+    longint            offer_cycle = '0;
+    longint            address_cycle = '0;
+    longint            data_cycle = '0;
+    longint            response_cycle = '0;
   endclass
 
   axil_request write_requests[$];
   axil_request read_requests[$];
+  axil_request last_write_request = null;
 
   // Reference state
   logic [31:0] model_word [NUM_CONTEXTS];
@@ -216,6 +237,7 @@
   slot_state sender_slot [NUM_SLOTS];
   bit context_used [NUM_CONTEXTS];
   model_event pending[$];
+  key_lock_state model_lock;
   longint model_generated = 0;
   longint model_passed = 0;
   longint model_failed = 0;
@@ -325,14 +347,17 @@
 
     // Queue a request for its server and wait for the response
     static task axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                              output logic [1:0] response, output bit completed, input model_event tracked = null);
+                              output logic [1:0] response, output bit completed, input model_event tracked = null,
+                              input int wait_release = RELEASE_NONE);
       axil_request request;
       request = new;
       request.address = address;
       request.data = data;
       request.strobe = strobe;
       request.tracked = tracked;
+      request.wait_release = wait_release;
       write_requests.push_back(request);
+      last_write_request = request;
       while (!request.done)
         @(negedge clk);
       response = request.response;
@@ -340,10 +365,11 @@
     endtask
 
     static task axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
-                             output bit completed);
+                             output bit completed, input int wait_release = RELEASE_NONE);
       axil_request request;
       request = new;
       request.address = address;
+      request.wait_release = wait_release;
       read_requests.push_back(request);
       while (!request.done)
         @(negedge clk);
@@ -861,8 +887,8 @@
         reg_read(REG_STATUS, status);
       if (status[0] !== 1'b1)
         fail($sformatf("STATUS.core ready not set %0d cycles after reset (STATUS %h)", cycle - start, status));
-      else if (status[31:1] !== '0 && status[31:2] !== '0)
-        fail($sformatf("STATUS %h has bits other than 0 and 1 set", status));
+      else if (status[31:2] !== {28'd0, model_lock.status()})
+        fail($sformatf("STATUS %h: bits 3 and 2 must read %b, and bits 31 to 4 must be 0", status, model_lock.status()));
     endtask
 
     // Hand a reset request to the reset driver and wait until it is carried out
@@ -2734,7 +2760,7 @@
       note("key installs, KEY_CMD of 0 and STATUS.pending");
       reg_write(REG_KEY_SLOT, 5);
       reg_write(REG_KEY_CMD, 32'h0);
-      reg_write(REG_KEY_CMD, 32'hFFFF_FFFE);
+      reg_write(REG_KEY_CMD, 32'hFFFF_FFFC);
       expect_read(REG_SLOT_LO, 32'h0, OKAY);
       pending_seen = 1'b0;
       tracked = new;
@@ -2839,6 +2865,504 @@
       final_checks();
     endtask
 
+    // KEY_CMD write of the staged key, answered as the lock model expects
+    static task key_command(int slot, block_t key, logic [31:0] value, logic [3:0] strobe = 4'hF,
+                            int wait_release = RELEASE_NONE);
+      model_event tracked;
+      logic [1:0] expected;
+      logic [1:0] response;
+      bit completed;
+
+      expected = model_lock.refuses(value, strobe) ? SLVERR : OKAY;
+      tracked = null;
+      if (model_lock.key_command(value, strobe)) begin
+        tracked = new;
+        tracked.kind = EVENT_KEY;
+        tracked.index = slot;
+        tracked.slot = new;
+        tracked.slot.install(key);
+        pending.push_back(tracked);
+        sender_slot[slot] = tracked.slot;
+      end
+      axil_write(REG_KEY_CMD, value, strobe, response, completed, tracked, wait_release);
+      if (completed && response !== expected)
+        fail($sformatf("KEY_CMD write of %h with WSTRB %b: response %b, expected %b (lock %b)", value, strobe, response,
+                       expected, model_lock.status()));
+    endtask
+
+    // STATUS of an idle core, with the lock bits of the model
+    static task expect_status();
+      expect_read(REG_STATUS, {28'd0, model_lock.status(), 2'b01}, OKAY);
+    endtask
+
+    // Install, with a lock write offered lag aclk cycles after the install is
+    // taken, and a STATUS read while the lock write waits for the slave
+    static task install_then_lock(int slot, block_t key, int lag);
+      axil_request install;
+      axil_request lock;
+      model_event tracked;
+      logic [31:0] status;
+      logic [31:0] expected_status;
+      longint status_response;
+      longint lock_accept;
+
+      expected_status = {28'd0, model_lock.status(), 2'b11};
+      if (!model_lock.key_command(32'h1, 4'hF)) begin
+        fail("install_then_lock needs an open key store");
+        return;
+      end
+      tracked = new;
+      tracked.kind = EVENT_KEY;
+      tracked.index = slot;
+      tracked.slot = new;
+      tracked.slot.install(key);
+      pending.push_back(tracked);
+      sender_slot[slot] = tracked.slot;
+      void'(model_lock.key_command(32'h2, 4'hF));
+
+      install = new;
+      install.address = REG_KEY_CMD;
+      install.data = 32'h1;
+      install.strobe = 4'hF;
+      install.tracked = tracked;
+      lock = new;
+      lock.address = REG_KEY_CMD;
+      lock.data = 32'h2;
+      lock.strobe = 4'hF;
+      install.follow = lock;
+      install.follow_lag = lag;
+      write_requests.push_back(install);
+
+      while (lock.offer_cycle == 0 && !install.done)
+        @(posedge clk);
+      reg_read(REG_STATUS, status);
+      status_response = last_read_response;
+      while (!install.done)
+        @(posedge clk);
+
+      lock_accept = lock.address_cycle > lock.data_cycle ? lock.address_cycle : lock.data_cycle;
+      note($sformatf("install taken in cycle %0d and answered in %0d; lock write offered in %0d, taken in %0d, answered in %0d; STATUS %h in %0d",
+                     tracked.accept_cycle, install.response_cycle, lock.offer_cycle, lock_accept, lock.response_cycle,
+                     status, status_response));
+      if (!install.completed || install.response !== OKAY)
+        fail($sformatf("install with a lock write behind it: completed %b, response %b, expected OKAY", install.completed,
+                       install.response));
+      if (!lock.completed || lock.response !== OKAY)
+        fail($sformatf("lock write behind an install: completed %b, response %b, expected OKAY", lock.completed,
+                       lock.response));
+      if (lock.offer_cycle == 0 || lock.offer_cycle >= install.response_cycle)
+        fail($sformatf("stimulus: the lock write was offered in cycle %0d, not while the install was pending (answered in %0d)",
+                       lock.offer_cycle, install.response_cycle));
+      if (lock_accept < install.response_cycle)
+        fail($sformatf("lock write taken in cycle %0d, before the install ahead of it was answered in cycle %0d", lock_accept,
+                       install.response_cycle));
+      if (status_response >= install.response_cycle)
+        fail($sformatf("stimulus: the STATUS read was answered in cycle %0d, after the install (cycle %0d)", status_response,
+                       install.response_cycle));
+      else if (status !== expected_status)
+        fail($sformatf("STATUS %h while an install was pending and a lock write waited behind it, expected %h", status,
+                       expected_status));
+    endtask
+
+    // KEY_CMD write with its data three aclk cycles behind its address, cut by
+    // a reset asserted offset cycles later. Phase gives where the reset pin fell:
+    // 0 before the address was taken, 1 between address and data, 2 between data
+    // and response, 3 after the response.
+    static task cut_key_command(int slot, block_t key, logic [31:0] value, bit core, int offset, output int phase);
+      axil_request request;
+      longint asserted;
+      bit finished;
+
+      finished = 1'b0;
+      data_lag = 3;
+      fork
+        begin
+          key_command(slot, key, value);
+          finished = 1'b1;
+        end
+      join_none
+      @(posedge clk);
+      request = last_write_request;
+      repeat (offset) @(posedge clk);
+      if (core) begin
+        drive_resets(RESET_PULSE, CORE_RESET_CYCLES, RESET_KEEP, 0);
+        core_reset_flush();
+      end else begin
+        drive_resets(RESET_KEEP, 0, RESET_PULSE, CONTROL_RESET_CYCLES);
+      end
+      asserted = last_reset_assert;
+      while (!finished)
+        @(posedge clk);
+      data_lag = 0;
+
+      if (!request.address_taken || request.address_cycle >= asserted)
+        phase = 0;
+      else if (!request.data_taken || request.data_cycle >= asserted)
+        phase = 1;
+      else if (!request.completed || request.response_cycle >= asserted)
+        phase = 2;
+      else
+        phase = 3;
+      if (verbose)
+        note($sformatf("KEY_CMD write of %h, %s reset at offset %0d in cycle %0d: address %b in %0d, data %b in %0d, response %b %b in %0d",
+                       value, reset_name(core), offset, asserted, request.address_taken, request.address_cycle,
+                       request.data_taken, request.data_cycle, request.completed, request.response, request.response_cycle));
+      if (core && !request.completed)
+        fail($sformatf("KEY_CMD write of %h met by a core reset at offset %0d got no response", value, offset));
+    endtask
+
+    // Sweep a reset over a lock write or a refused install, one cycle at a time
+    static task sweep_key_command(logic [31:0] value, bit core, block_t key);
+      int phase;
+      int hits [4];
+      string name;
+
+      name = value[0] ? "a refused install" : "a lock write";
+      hits = '{0, 0, 0, 0};
+      note($sformatf("%s reset swept over %s", reset_name(core), name));
+      for (int offset = 0; offset < KEY_SWEEP; offset++) begin
+        if (core) begin
+          drive_resets(RESET_KEEP, 0, RESET_PULSE, CONTROL_RESET_CYCLES);
+          expect_status();
+        end
+        if (value[0]) begin
+          key_command(17, key, 32'h2);
+          stage_key(17, key);
+        end
+        cut_key_command(17, key, value, core, offset, phase);
+        hits[phase]++;
+        if (core)
+          wait_core_ready();
+        expect_status();
+        if (!core)
+          expect_read(REG_KEY_SLOT, 32'h0, OKAY);
+        if (core && value[0])
+          check_slots();
+      end
+      note($sformatf("reset pin asserted before the address %0d times, between address and data %0d, between data and response %0d, after the response %0d",
+                     hits[0], hits[1], hits[2], hits[3]));
+      if (hits[1] == 0 || hits[2] == 0)
+        fail($sformatf("stimulus: the %s reset never fell between the address and the data, or between the data and the response, of %s",
+                       reset_name(core), name));
+    endtask
+
+    // Register rules, then the key-store lock. Only a control reset clears the
+    // lock, so it comes last.
+    static task test_keylock();
+      logic [3:0] strobes [6];
+      logic [31:0] word;
+      logic [31:0] status;
+      block_t old_key;
+      block_t new_key;
+      block_t key_18;
+      block_t key_19;
+      block_t refused_key;
+      slot_state refused_slot;
+      pdu_item pdu;
+      pdu_item first_pdu;
+      pdu_item last_pdu;
+      longint lock_response;
+      logic [1:0] response;
+      bit completed;
+      int index;
+
+      test_registers();
+      old_key = random_block();
+      new_key = random_block();
+      word = make_word(17, 4, 12, 1'b1);
+
+      note("key-store lock: partial writes and a write of both bits do not lock");
+      strobes = '{4'b0000, 4'b0010, 4'b0111, 4'b1110, 4'b1101, 4'b0011};
+      stage_key(17, old_key);
+      foreach (strobes[i])
+        key_command(17, old_key, 32'h2, strobes[i]);
+      expect_status();
+      key_command(17, old_key, 32'h3);
+      expect_status();
+
+      // Data with bit 1 set reaches the block two cycles before its address,
+      // while the address of the last write, KEY_CMD, is still held
+      address_lag = 2;
+      reg_write(REG_CTX_INDEX, 32'h102);
+      address_lag = 0;
+      expect_status();
+      expect_read(REG_CTX_INDEX, 32'h102, OKAY);
+      setup_context(95, word, 64'd100);
+      setup_context(96, word, 64'd200);
+      quiesce();
+      queue_expect(build_generate(95, 20), 0, 1);
+      queue_expect(build_verify(96, 9, 1), 0, 1);
+      quiesce();
+
+      // Lock while the response of a STATUS read waits for rready: the read
+      // returns STATUS as it was when the read was taken
+      note("lock, then refused installs");
+      status = {28'd0, model_lock.status(), 2'b01};
+      read_response_lag = 8;
+      fork
+        expect_read(REG_STATUS, status, OKAY);
+        begin
+          while (s_axil_rvalid !== 1'b1)
+            @(posedge aclk);
+          key_command(17, old_key, 32'hFFFF_FFFE);
+        end
+      join
+      read_response_lag = 0;
+      expect_status();
+      key_command(17, old_key, 32'h2);
+      key_command(17, old_key, 32'h0);
+      address_lag = 2;
+      reg_write(REG_CTX_INDEX, 32'h101);
+      address_lag = 0;
+      expect_status();
+      stage_key(17, new_key);
+      key_command(17, new_key, 32'h1);
+      expect_status();
+      key_command(17, new_key, 32'h3);
+      stage_key(33, new_key);
+      key_command(33, new_key, 32'h1);
+      key_command(33, new_key, 32'h1, 4'b0111);
+      expect_status();
+
+      note("readback while locked");
+      expect_read(REG_ID, ID_VALUE, OKAY);
+      expect_read(REG_KEY_SLOT, 32'd33, OKAY);
+      expect_read(REG_KEY_CMD, 32'h0, OKAY);
+      reg_write(REG_CTX_INDEX, 95);
+      expect_read(REG_CTX_WORD, word, OKAY);
+      check_slots();
+
+      note("PDUs of the locked slot keep the old key");
+      queue_expect(build_generate(95, 33), 0, 1);
+      queue_expect(build_verify(96, 17, 1), 0, 1);
+      refused_slot = new;
+      refused_slot.install(new_key);
+      pdu = make_verify(96, 16'h4B1D, random_bytes(12), word, sender_counter[96] + 64'd1, refused_slot);
+      queue_expect(pdu, 0, 0);
+      quiesce();
+
+      note("a core reset keeps the lock");
+      core_reset_pulse(CORE_RESET_CYCLES);
+      wait_core_ready();
+      stage_key(17, old_key);
+      key_command(17, old_key, 32'h1);
+      write_word(95, word);
+      quiesce();
+      check_slots();
+      queue_expect(build_generate(95, 5), 1, 0);
+      quiesce();
+
+      note("a control reset clears the lock");
+      control_reset_pulse(CONTROL_RESET_CYCLES);
+      expect_status();
+      expect_read(REG_KEY_SLOT, 32'h0, OKAY);
+      stage_key(17, new_key);
+      key_command(17, new_key, 32'h1);
+      expect_status();
+      quiesce();
+      queue_expect(build_generate(95, 20), 0, 1);
+      queue_expect(build_verify(95, 8, 1), 0, 1);
+      quiesce();
+
+      note("lock, installs and refused installs while PDUs stream");
+      key_18 = random_block();
+      key_19 = random_block();
+      refused_key = random_block();
+      stage_key(18, key_18);
+      key_command(18, key_18, 32'h1);
+      stage_key(19, key_19);
+      key_command(19, key_19, 32'h1);
+      write_word(96, word);
+      setup_context(97, make_word(18, 2, 8, 1'b1), 64'd300);
+      setup_context(98, make_word(19, 8, 16, 1'b1), 64'd400);
+      quiesce();
+      gap_percent = 10;
+      ready_mode = READY_RANDOM;
+      ready_percent = 70;
+      for (int n = 0; n < 120; n++) begin
+        index = 95 + $urandom_range(3);
+        if (index <= 96 && $urandom_range(1)) begin
+          pdu = build_verify(index, $urandom_range(40), 1);
+          queue_expect(pdu, 0, 1);
+        end else begin
+          pdu = build_generate(index, $urandom_range(40));
+          queue_pdu(pdu);
+        end
+        if (n == 0)
+          first_pdu = pdu;
+        last_pdu = pdu;
+      end
+      wait_cycles($urandom_range(1200, 40));
+      key_18 = random_block();
+      stage_key(18, key_18);
+      key_command(18, key_18, 32'h1);
+      key_19 = random_block();
+      stage_key(19, key_19);
+      key_command(19, key_19, 32'h1);
+      key_command(17, refused_key, 32'h2);
+      lock_response = last_write_response;
+      stage_key(17, refused_key);
+      key_command(17, refused_key, 32'h1);
+      stage_key(18, refused_key);
+      key_command(18, refused_key, 32'h1);
+      quiesce();
+      note($sformatf("lock answered in cycle %0d; the stream's PDUs entered from cycle %0d to %0d", lock_response,
+                     first_pdu.ingress_first_cycle, last_pdu.ingress_first_cycle));
+      if (lock_response <= first_pdu.ingress_first_cycle || lock_response >= last_pdu.ingress_first_cycle)
+        fail("stimulus: the lock write was not answered while the PDUs streamed");
+      gap_percent = 0;
+      ready_mode = READY_ALWAYS;
+      expect_status();
+      check_slots();
+      queue_expect(build_verify(95, 12, 1), 0, 1);
+      queue_expect(build_verify(96, 5, 1), 0, 1);
+      queue_expect(build_verify(97, 9, 1), 0, 1);
+      queue_expect(build_verify(98, 30, 1), 0, 1);
+      quiesce();
+
+      note("lock write offered while an install is pending in the core");
+      control_reset_pulse(CONTROL_RESET_CYCLES);
+      expect_status();
+      key_19 = random_block();
+      stage_key(19, key_19);
+      install_then_lock(19, key_19, 6);
+      expect_status();
+      queue_expect(build_verify(98, 20, 1), 0, 1);
+      queue_expect(build_generate(98, 7), 0, 1);
+      quiesce();
+      stage_key(19, refused_key);
+      key_command(19, refused_key, 32'h1);
+      expect_status();
+      queue_expect(build_verify(98, 3, 1), 0, 1);
+      quiesce();
+
+      // Control resets, then the first accesses after each reset, then core
+      // resets, which clear the slots
+      note("control resets across lock writes and refused installs");
+      sweep_key_command(32'h1, 1'b0, refused_key);
+      check_slots();
+      queue_expect(build_verify(95, 6, 1), 0, 1);
+      queue_expect(build_verify(96, 0, 1), 0, 1);
+      quiesce();
+      sweep_key_command(32'h2, 1'b0, refused_key);
+
+      // The first write after a control reset installs the cleared staged key,
+      // 0 into slot 0, although the store was locked before the reset
+      note("first accesses in the first cycle after a control reset");
+      key_command(17, refused_key, 32'h2);
+      expect_status();
+      fork
+        control_reset_pulse(CONTROL_RESET_CYCLES);
+        begin
+          wait (aresetn === 1'b0);
+          @(posedge clk);
+          key_command(0, 128'h0, 32'h1, 4'hF, RELEASE_CONTROL);
+        end
+      join
+      first_access("install", 1'b0);
+      expect_status();
+      setup_context(99, make_word(0, 3, 7, 1'b1), 64'd50);
+      quiesce();
+      queue_expect(build_verify(99, 10, 1), 0, 1);
+      queue_expect(build_generate(99, 10), 0, 1);
+      quiesce();
+      fork
+        control_reset_pulse(CONTROL_RESET_CYCLES);
+        begin
+          wait (aresetn === 1'b0);
+          @(posedge clk);
+          key_command(17, refused_key, 32'h2, 4'hF, RELEASE_CONTROL);
+        end
+      join
+      first_access("lock write", 1'b0);
+      expect_status();
+
+      note("first accesses in the first cycle after a core reset");
+      stage_key(17, refused_key);
+      fork
+        core_reset_pulse(CORE_RESET_CYCLES);
+        begin
+          wait (rst_n === 1'b0);
+          @(posedge clk);
+          key_command(17, refused_key, 32'h1, 4'hF, RELEASE_CORE);
+        end
+      join
+      first_access("refused install", 1'b1);
+      wait_core_ready();
+      expect_status();
+      check_slots();
+      fork
+        core_reset_pulse(CORE_RESET_CYCLES);
+        begin
+          wait (rst_n === 1'b0);
+          @(posedge clk);
+          axil_read(REG_STATUS, status, response, completed, RELEASE_CORE);
+        end
+      join
+      if (!completed || response !== OKAY || status !== {28'd0, model_lock.status(), 2'b00})
+        fail($sformatf("STATUS read in the first cycle after a core reset: completed %b, %h response %b, expected %h OKAY",
+                       completed, status, response, {28'd0, model_lock.status(), 2'b00}));
+      wait_core_ready();
+      control_reset_pulse(CONTROL_RESET_CYCLES);
+      fork
+        core_reset_pulse(CORE_RESET_CYCLES);
+        begin
+          wait (rst_n === 1'b0);
+          @(posedge clk);
+          key_command(17, refused_key, 32'h2, 4'hF, RELEASE_CORE);
+        end
+      join
+      first_access("lock write", 1'b1);
+      wait_core_ready();
+      expect_status();
+
+      note("core resets across lock writes and refused installs");
+      sweep_key_command(32'h2, 1'b1, refused_key);
+      sweep_key_command(32'h1, 1'b1, refused_key);
+
+      note("keys and context words again after a control reset");
+      control_reset_pulse(CONTROL_RESET_CYCLES);
+      expect_status();
+      stage_key(17, old_key);
+      key_command(17, old_key, 32'h1);
+      stage_key(18, key_18);
+      key_command(18, key_18, 32'h1);
+      write_word(95, word);
+      write_word(96, word);
+      write_word(97, make_word(18, 2, 8, 1'b1));
+      quiesce();
+      queue_expect(build_verify(95, 14, 1), 0, 1);
+      queue_expect(build_generate(96, 3), 0, 1);
+      queue_expect(build_verify(97, 22, 1), 0, 1);
+      queue_expect(build_generate(98, 4), 1, 0);
+      final_checks();
+    endtask
+
+    // First access after a reset: it must be offered in the first aclk cycle
+    // after the release and be answered
+    static task first_access(string name, bit core);
+      axil_request request;
+      longint release_cycle;
+      longint accept;
+      request = last_write_request;
+      release_cycle = core ? last_core_release : last_control_release;
+      accept = request.address_cycle > request.data_cycle ? request.address_cycle : request.data_cycle;
+      note($sformatf("%s after the %s reset released in cycle %0d: offered in %0d, taken in %0d, answered %b in %0d", name,
+                     reset_name(core), release_cycle, request.offer_cycle, accept, request.response,
+                     request.response_cycle));
+      if (request.offer_cycle > release_cycle + (core ? 0 : 2))
+        fail($sformatf("stimulus: %s offered %0d cycles after the %s reset's release", name,
+                       request.offer_cycle - release_cycle, reset_name(core)));
+      if (!request.completed)
+        fail($sformatf("%s in the first cycle after a %s reset got no response", name, reset_name(core)));
+    endtask
+
+    static function string reset_name(bit core);
+      if (core)
+        return "core";
+      return "control";
+    endfunction
+
     // Counter written outside write_counter; earlier writes are settled first
     static task model_event_counter(int index, logic [63:0] value);
       settle_events();
@@ -3009,46 +3533,32 @@
   // Every bench driver changes its signals just after a falling clk edge and samples
   // the block at rising edges, so no driver races the flip-flops that read it.
 
-  // Write server
-  initial begin : write_server
-    axil_request request;
-    int epoch;
-    int address_delay;
-    int data_delay;
-    int response_delay;
+  // Address and data channels of one write. Nothing is offered once a control
+  // reset has begun, as AXI4-Lite requires of a master in reset.
+  task automatic write_address_data(axil_request request, int epoch, int address_delay, int data_delay,
+                                    output bit accepted);
     bit address_done;
     bit data_done;
-    bit response_done;
     longint address_cycle;
     longint data_cycle;
-    int waited;
     int address_waited;
     int data_waited;
 
-    forever begin
-      while (write_requests.size() == 0)
-        @(negedge clk);
-      request = write_requests.pop_front();
-      epoch = control_epoch;
-      request.response = 2'bxx;
-      request.completed = 1'b0;
-      address_done = 1'b0;
-      data_done = 1'b0;
-      address_cycle = 0;
-      data_cycle = 0;
-      address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
-      data_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
-      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : 0;
-
-      // Address and data channels
-      fork
-        begin
-          repeat (address_delay) begin
-            @(posedge aclk);
-            @(negedge clk);
-          end
+    address_done = 1'b0;
+    data_done = 1'b0;
+    address_cycle = 0;
+    data_cycle = 0;
+    fork
+      begin
+        repeat (address_delay) begin
+          @(posedge aclk);
+          @(negedge clk);
+        end
+        if (epoch == control_epoch) begin
           s_axil_awaddr = request.address;
           s_axil_awvalid = 1'b1;
+          if (request.offer_cycle == 0)
+            request.offer_cycle = cycle;
           address_waited = 0;
           do begin
             @(posedge aclk);
@@ -3059,14 +3569,18 @@
           end while (!address_done && epoch == control_epoch && address_waited < AXIL_LIMIT);
           s_axil_awvalid = 1'b0;
         end
-        begin
-          repeat (data_delay) begin
-            @(posedge aclk);
-            @(negedge clk);
-          end
+      end
+      begin
+        repeat (data_delay) begin
+          @(posedge aclk);
+          @(negedge clk);
+        end
+        if (epoch == control_epoch) begin
           s_axil_wdata = request.data;
           s_axil_wstrb = request.strobe;
           s_axil_wvalid = 1'b1;
+          if (request.offer_cycle == 0)
+            request.offer_cycle = cycle;
           data_waited = 0;
           do begin
             @(posedge aclk);
@@ -3077,43 +3591,117 @@
           end while (!data_done && epoch == control_epoch && data_waited < AXIL_LIMIT);
           s_axil_wvalid = 1'b0;
         end
-      join
+      end
+    join
+    request.address_taken = address_done;
+    request.data_taken = data_done;
+    request.address_cycle = address_cycle;
+    request.data_cycle = data_cycle;
+
+    accepted = address_done && data_done && epoch == control_epoch;
+    if (accepted) begin
+      last_write_accept = address_cycle > data_cycle ? address_cycle : data_cycle;
+      write_accept_count++;
+      if (request.tracked != null)
+        request.tracked.accept_cycle = last_write_accept;
+    end
+  endtask
 
-      // Response channel
-      if (address_done && data_done && epoch == control_epoch) begin
-        last_write_accept = address_cycle > data_cycle ? address_cycle : data_cycle;
-        write_accept_count++;
-        if (request.tracked != null)
-          request.tracked.accept_cycle = last_write_accept;
-        write_waiting_response = 1'b1;
-        repeat (response_delay) begin
-          @(posedge aclk);
-          @(negedge clk);
+  task automatic write_response(axil_request request, int epoch, int response_delay);
+    bit response_done;
+    int waited;
+
+    write_waiting_response = 1'b1;
+    repeat (response_delay) begin
+      @(posedge aclk);
+      @(negedge clk);
+    end
+    s_axil_bready = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge aclk);
+      response_done = (s_axil_bvalid === 1'b1);
+      if (response_done) begin
+        request.response = s_axil_bresp;
+        request.completed = 1'b1;
+        request.response_cycle = cycle;
+        last_write_response = cycle;
+        if (request.tracked != null) begin
+          request.tracked.responded = 1'b1;
+          request.tracked.response = request.response;
+          request.tracked.response_cycle = cycle;
         end
-        s_axil_bready = 1'b1;
-        waited = 0;
-        do begin
-          @(posedge aclk);
-          response_done = (s_axil_bvalid === 1'b1);
-          if (response_done) begin
-            request.response = s_axil_bresp;
-            request.completed = 1'b1;
-            last_write_response = cycle;
-            if (request.tracked != null) begin
-              request.tracked.responded = 1'b1;
-              request.tracked.response = request.response;
-              request.tracked.response_cycle = cycle;
+      end
+      waited++;
+      @(negedge clk);
+    end while (!response_done && epoch == control_epoch && waited < AXIL_LIMIT);
+    s_axil_bready = 1'b0;
+    write_waiting_response = 1'b0;
+  endtask
+
+  // Write server. A request with a follower offers the follower's address and
+  // data while it waits for its own response.
+  initial begin : write_server
+    axil_request request;
+    axil_request follow;
+    int epoch;
+    int address_delay;
+    int data_delay;
+    int response_delay;
+    bit accepted;
+    bit follow_accepted;
+
+    forever begin
+      while (write_requests.size() == 0)
+        @(negedge clk);
+      request = write_requests.pop_front();
+
+      // Hold a request for the first cycle after a reset until its release.
+      // After a control reset VALID rises only after the first rising aclk
+      // edge, as AXI4-Lite allows a master no earlier.
+      if (request.wait_release == RELEASE_CORE)
+        wait (rst_n === 1'b1);
+      if (request.wait_release == RELEASE_CONTROL && aresetn !== 1'b1) begin
+        wait (aresetn === 1'b1);
+        @(posedge aclk);
+        @(negedge clk);
+      end
+
+      epoch = control_epoch;
+      request.response = 2'bxx;
+      request.completed = 1'b0;
+      address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : address_lag;
+      data_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : data_lag;
+      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : 0;
+
+      write_address_data(request, epoch, address_delay, data_delay, accepted);
+      follow = request.follow;
+      if (accepted && follow != null) begin
+        follow.response = 2'bxx;
+        follow.completed = 1'b0;
+        follow_accepted = 1'b0;
+        fork
+          write_response(request, epoch, response_delay);
+          begin
+            repeat (request.follow_lag) begin
+              @(posedge aclk);
+              @(negedge clk);
             end
+            write_address_data(follow, epoch, 0, 0, follow_accepted);
           end
-          waited++;
-          @(negedge clk);
-        end while (!response_done && epoch == control_epoch && waited < AXIL_LIMIT);
-        s_axil_bready = 1'b0;
-        write_waiting_response = 1'b0;
+        join
+        if (follow_accepted)
+          write_response(follow, epoch, 0);
+        if (!follow.completed && epoch == control_epoch)
+          bench::fail($sformatf("write to %s behind another write timed out (address %b, data %b)",
+                                bench::reg_name(follow.address), follow.address_taken, follow.data_taken));
+        follow.done = 1'b1;
+      end else if (accepted) begin
+        write_response(request, epoch, response_delay);
       end
       if (!request.completed && epoch == control_epoch)
         bench::fail($sformatf("write to %s timed out (address %b, data %b)", bench::reg_name(request.address),
-                              address_done, data_done));
+                              request.address_taken, request.data_taken));
       request.done = 1'b1;
     end
   end
@@ -3132,12 +3720,21 @@
       while (read_requests.size() == 0)
         @(negedge clk);
       request = read_requests.pop_front();
+
+      // Hold a request for the first cycle after a reset
+      if (request.wait_release == RELEASE_CORE)
+        wait (rst_n === 1'b1);
+      if (request.wait_release == RELEASE_CONTROL && aresetn !== 1'b1) begin
+        wait (aresetn === 1'b1);
+        @(posedge aclk);
+        @(negedge clk);
+      end
       epoch = control_epoch;
       request.data = 'x;
       request.response = 2'bxx;
       request.completed = 1'b0;
       address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
-      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : 0;
+      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : read_response_lag;
 
       // Address channel
       repeat (address_delay) begin
@@ -3190,6 +3787,7 @@
 
   // Empty reference state
   initial begin
+    model_lock = new;
     for (int i = 0; i < NUM_SLOTS; i++) begin
       model_slot[i] = new;
       sender_slot[i] = model_slot[i];
@@ -3230,6 +3828,7 @@
         if (request.control_action == RESET_PULSE || request.control_action == RESET_ASSERT) begin
           aresetn = 1'b0;
           control_epoch++;
+          model_lock.control_reset();
         end else if (request.control_action == RESET_RELEASE) begin
           aresetn = 1'b1;
         end
@@ -3239,6 +3838,7 @@
               repeat (request.core_cycles) @(posedge clk);
               @(negedge clk);
               rst_n = 1'b1;
+              last_core_release = cycle;
             end
           end
           begin
@@ -3246,6 +3846,7 @@
               repeat (request.control_cycles) @(posedge aclk);
               @(negedge clk);
               aresetn = 1'b1;
+              last_control_release = cycle;
             end
           end
         join
@@ -3454,6 +4055,7 @@
       "resets":          bench::test_resets();
       "random_start":    bench::test_random_start();
       "registers":       bench::test_registers();
+      "keylock":         bench::test_keylock();
       "pass_through":    bench::test_pass_through();
       default:           bench::fail($sformatf("unknown test %s", test_name));
     endcase
