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
@@ -165,6 +165,8 @@
   bit write_waiting_response = 1'b0;
   bit read_waiting_response = 1'b0;
   int address_skew_max = 0;
+  int address_lag = 0;
+  int read_response_lag = 0;
   int response_delay_max = 0;
   longint write_accept_count = 0;
   longint read_accept_count = 0;
@@ -216,6 +218,7 @@
   slot_state sender_slot [NUM_SLOTS];
   bit context_used [NUM_CONTEXTS];
   model_event pending[$];
+  key_lock_state model_lock;
   longint model_generated = 0;
   longint model_passed = 0;
   longint model_failed = 0;
@@ -861,8 +864,8 @@
         reg_read(REG_STATUS, status);
       if (status[0] !== 1'b1)
         fail($sformatf("STATUS.core ready not set %0d cycles after reset (STATUS %h)", cycle - start, status));
-      else if (status[31:1] !== '0 && status[31:2] !== '0)
-        fail($sformatf("STATUS %h has bits other than 0 and 1 set", status));
+      else if (status[31:2] !== {28'd0, model_lock.status()})
+        fail($sformatf("STATUS %h: bits 3 and 2 must read %b, and bits 31 to 4 must be 0", status, model_lock.status()));
     endtask
 
     // Hand a reset request to the reset driver and wait until it is carried out
@@ -2734,7 +2737,7 @@
       note("key installs, KEY_CMD of 0 and STATUS.pending");
       reg_write(REG_KEY_SLOT, 5);
       reg_write(REG_KEY_CMD, 32'h0);
-      reg_write(REG_KEY_CMD, 32'hFFFF_FFFE);
+      reg_write(REG_KEY_CMD, 32'hFFFF_FFFC);
       expect_read(REG_SLOT_LO, 32'h0, OKAY);
       pending_seen = 1'b0;
       tracked = new;
@@ -2839,6 +2842,145 @@
       final_checks();
     endtask
 
+    // KEY_CMD write of the staged key, answered as the lock model expects
+    static task key_command(int slot, block_t key, logic [31:0] value, logic [3:0] strobe = 4'hF);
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
+      axil_write(REG_KEY_CMD, value, strobe, response, completed, tracked);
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
+    // Register rules, then the key-store lock. Only a control reset clears the
+    // lock, so it comes last.
+    static task test_keylock();
+      logic [3:0] strobes [6];
+      logic [31:0] word;
+      logic [31:0] status;
+      block_t old_key;
+      block_t new_key;
+      slot_state refused_slot;
+      pdu_item pdu;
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
+      final_checks();
+    endtask
+
     // Counter written outside write_counter; earlier writes are settled first
     static task model_event_counter(int index, logic [63:0] value);
       settle_events();
@@ -3036,7 +3178,7 @@
       data_done = 1'b0;
       address_cycle = 0;
       data_cycle = 0;
-      address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
+      address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : address_lag;
       data_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
       response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : 0;
 
@@ -3137,7 +3279,7 @@
       request.response = 2'bxx;
       request.completed = 1'b0;
       address_delay = address_skew_max > 0 ? $urandom_range(address_skew_max) : 0;
-      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : 0;
+      response_delay = response_delay_max > 0 ? $urandom_range(response_delay_max) : read_response_lag;
 
       // Address channel
       repeat (address_delay) begin
@@ -3190,6 +3332,7 @@
 
   // Empty reference state
   initial begin
+    model_lock = new;
     for (int i = 0; i < NUM_SLOTS; i++) begin
       model_slot[i] = new;
       sender_slot[i] = model_slot[i];
@@ -3230,6 +3373,7 @@
         if (request.control_action == RESET_PULSE || request.control_action == RESET_ASSERT) begin
           aresetn = 1'b0;
           control_epoch++;
+          model_lock.control_reset();
         end else if (request.control_action == RESET_RELEASE) begin
           aresetn = 1'b1;
         end
@@ -3454,6 +3598,7 @@
       "resets":          bench::test_resets();
       "random_start":    bench::test_random_start();
       "registers":       bench::test_registers();
+      "keylock":         bench::test_keylock();
       "pass_through":    bench::test_pass_through();
       default:           bench::fail($sformatf("unknown test %s", test_name));
     endcase
