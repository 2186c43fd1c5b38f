// Block assembly, dispatch to engine threads and the key-install job
module block_asm #(
  parameter int NUM_ENGINES = 2,
  parameter int RECORDS = 6,
  localparam int THREADS = 2 * NUM_ENGINES,
  localparam int RECORD_BITS = $clog2(RECORDS),
  localparam int ENTRIES = 1 << RECORD_BITS,
  localparam int THREAD_BITS = $clog2(THREADS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Records
  input  logic [ENTRIES-1:0]                  record_valid,
  input  logic [ENTRIES-1:0]                  record_checked,
  input  logic [ENTRIES-1:0]                  record_error,
  input  logic [ENTRIES-1:0][5:0]             record_slot,
  input  logic [ENTRIES-1:0][11:0]            record_length,
  input  logic [ENTRIES-1:0][15:0]            record_data_id,
  input  logic [ENTRIES-1:0][8:0]             record_start,
  input  logic [ENTRIES-1:0]                  record_beat0_valid,
  input  logic [ENTRIES-1:0][63:0]            record_beat0,
  input  logic [ENTRIES-1:0][63:0]            record_freshness,

  // Record written by lookup in this cycle
  input  logic                                allocate,
  input  logic [RECORD_BITS-1:0]              allocate_index,
  input  logic                                allocate_error,
  input  logic [5:0]                          allocate_slot,
  input  logic [11:0]                         allocate_length,
  input  logic [8:0]                          allocate_start,
  input  logic                                allocate_beat0_valid,

  // Record writes
  output logic                                check,
  output logic [RECORD_BITS-1:0]              check_index,
  output logic                                check_error,
  output logic                                check_dispatch,
  output logic                                launch,
  output logic [RECORD_BITS-1:0]              launch_index,
  output logic [THREAD_BITS-1:0]              launch_thread,

  // Key slots
  input  logic [63:0]                         installed,
  input  logic                                install_hold,
  input  logic [5:0]                          install_slot,
  input  logic                                install_request,
  output logic                                install_done,

  // Key and subkey memories
  output logic                                key_enable,
  output logic                                key_write,
  output logic [5:0]                          key_address,
  input  logic [127:0]                        key_data,
  output logic                                sub_enable,
  output logic                                sub_write,
  output logic [5:0]                          sub_address,
  output logic [127:0]                        sub_write_data,
  input  logic [127:0]                        sub_data,

  // Staging, port B
  output logic                                stage_claim,
  output logic                                stage_read,
  output logic [8:0]                          stage_address,
  input  logic [63:0]                         stage_data,

  // Engines
  output logic [NUM_ENGINES-1:0]              wake,
  input  logic [THREADS-1:0]                  thread_ready,
  output logic [THREADS-1:0]                  thread_start,
  output logic [NUM_ENGINES-1:0]              first,
  output logic [NUM_ENGINES-1:0][127:0]       block,
  output logic [127:0]                        key,
  input  logic [THREADS-1:0]                  thread_done,
  input  logic [THREADS-1:0][127:0]           thread_mac,

  // Messages whose last block has finished
  output logic [THREADS-1:0]                  final_done,
  output logic [THREADS-1:0][RECORD_BITS-1:0] thread_record,
  output logic [THREADS-1:0]                  thread_message,
  output logic [THREADS-1:0][8:0]             thread_address
);

  localparam logic [1:0] JOB_FIRST   = 2'd0;
  localparam logic [1:0] JOB_NEXT    = 2'd1;
  localparam logic [1:0] JOB_INSTALL = 2'd2;

  // Cycles from a block's start to its done pulse, less one
  localparam logic [4:0] BLOCK_CYCLES = 5'd19;

  // Cycles from selection to start for a job that reads both staging beats
  localparam logic [4:0] NEXT_LEAD = 5'd5;

  // Cycles before a thread's finish from which its next block can be selected
  localparam logic [4:0] PREPARE_WINDOW = 5'd12;

  // Cycles from selection to start for a job that reads no staging beat, and
  // for the install job
  localparam logic [4:0] SHORT_LEAD   = 5'd3;
  localparam logic [4:0] INSTALL_LEAD = 5'd4;

  function automatic logic [127:0] double(logic [127:0] value);
    return {value[126:0], 1'b0} ^ {120'd0, value[127] ? 8'h87 : 8'h00};
  endfunction

  function automatic logic [RECORD_BITS-1:0] next_index(logic [RECORD_BITS-1:0] index);
    return (index == RECORD_BITS'(RECORDS - 1)) ? '0 : index + 1'b1;
  endfunction

  // Thread state
  logic [THREADS-1:0]                  owned;
  logic [THREADS-1:0]                  owned_install;
  logic [THREADS-1:0][RECORD_BITS-1:0] owner;
  logic [THREADS-1:0][7:0]             block_number;
  logic [THREADS-1:0][7:0]             last_block;
  logic [THREADS-1:0][4:0]             due;
  logic [THREADS-1:0][15:0]            carry;
  logic [THREADS-1:0][13:0]            base;
  logic [THREADS-1:0][8:0]             address;
  logic [THREADS-1:0]                  complete;
  logic [THREADS-1:0]                  final_block;
  logic [THREADS-1:0]                  run_final;

  // Next blocks prepared ahead of their thread's finish
  logic [THREADS-1:0]                  pending;
  logic [THREADS-1:0][127:0]           prepared;

  // Job in preparation
  logic                   job_active;
  logic [1:0]             job_kind;
  logic [RECORD_BITS-1:0] job_record;
  logic [THREAD_BITS-1:0] job_thread;
  logic [7:0]             job_block;
  logic [7:0]             job_last_block;
  logic [2:0]             job_step;
  logic [2:0]             job_ready_step;
  logic                   job_read_even;
  logic                   job_read_odd;
  logic                   job_use_k1;
  logic                   job_use_k2;
  logic                   job_complete;
  logic [NUM_ENGINES-1:0] job_first;
  logic [13:0]            job_base;
  logic [8:0]             job_address;
  logic [15:0]            job_carry;
  logic [127:0]           block_value;

  // Job selected in the cycle before, whose fields reach the job register
  // once the job before it has started
  logic                   selected;
  logic [1:0]             selected_kind;
  logic [RECORD_BITS-1:0] selected_record;
  logic [THREAD_BITS-1:0] selected_thread;
  logic [7:0]             selected_block;
  logic [7:0]             selected_last_block;
  logic [2:0]             selected_ready_step;
  logic                   selected_read_even;
  logic                   selected_read_odd;
  logic                   selected_use_k1;
  logic                   selected_use_k2;
  logic                   selected_complete;
  logic [13:0]            selected_base;
  logic [8:0]             selected_address;
  logic [15:0]            selected_carry;
  logic                   selected_early;
  logic                   selected_wait;
  logic                   job_load;

  // Install job
  logic                   install_started;
  logic                   install_write_pending;
  logic [THREAD_BITS-1:0] install_thread;

  logic [RECORD_BITS-1:0] next_record;

  for (genvar i = 0; i < THREADS; i++) begin : g_final
    assign final_block[i] = block_number[i] == last_block[i];
    assign run_final[i]   = final_block[i] & ~pending[i];
  end

  assign thread_record  = owner;
  assign thread_message = owned & ~owned_install;
  assign thread_address = address;

  // Threads waiting for their next block
  logic [THREADS-1:0]     continuing;
  logic [THREADS-1:0]     continue_now;
  logic [THREADS-1:0]     continue_soon;
  logic                   continue_any;
  logic                   continue_urgent;
  logic [THREAD_BITS-1:0] continue_thread;

  // Lead of each thread's next block
  logic [THREADS-1:0][4:0] next_lead;

  for (genvar i = 0; i < THREADS; i++) begin : g_next_lead
    assign next_lead[i] = ($signed(base[i]) < -14'sd26) ? NEXT_LEAD
                        : (($signed(base[i]) < -14'sd18) ? 5'd4 : SHORT_LEAD);
  end

  // Take the thread whose next block is due soonest, less its lead; the
  // lowest-numbered one of a tie
  logic [THREADS-1:0][5:0] slack;
  logic [5:0]              least_slack;

  always_comb begin
    for (int i = 0; i < THREADS; i++) begin
      slack[i] = 6'(due[i]) - 6'(next_lead[i]);
      continuing[i] = owned[i] & ~owned_install[i] & ~final_block[i] & ~pending[i]
                    & ~(job_active & (job_kind == JOB_NEXT) & (job_thread == THREAD_BITS'(i)))
                    & ~((selected | selected_wait) & (selected_kind == JOB_NEXT)
                        & (selected_thread == THREAD_BITS'(i)));
      continue_now[i]  = continuing[i] & (due[i] <= next_lead[i]);
      continue_soon[i] = continuing[i] & (due[i] <= next_lead[i] + PREPARE_WINDOW);
    end
    continue_urgent = |continue_now;
    continue_any    = |continue_soon;
    continue_thread = '0;
    least_slack     = 6'sd31;
    for (int i = 0; i < THREADS; i++) begin
      if (continue_soon[i] & ($signed(slack[i]) < $signed(least_slack))) begin
        continue_thread = THREAD_BITS'(i);
        least_slack     = slack[i];
      end
    end
  end

  // Start the assembled block
  logic                   job_ready_now;
  logic                   job_starting;
  logic                   job_transfer;
  logic                   job_leaving;
  logic [THREADS-1:0]     job_start;
  logic [THREADS-1:0]     free_now;
  logic [THREADS-1:0]     free_pick;
  logic [THREAD_BITS-1:0] started_thread;

  assign job_ready_now = job_active & (job_step >= job_ready_step);

  always_comb begin
    free_pick = '0;
    for (int i = THREADS - 1; i >= 0; i--) begin
      free_now[i] = ~owned[i] | (thread_done[i] & ~owned_install[i] & run_final[i]);
      if (free_now[i] & thread_ready[i]) begin
        free_pick    = '0;
        free_pick[i] = 1'b1;
      end
    end

    job_start = '0;
    if (job_ready_now) begin
      if (job_kind == JOB_NEXT) begin
        job_start[job_thread] = thread_ready[job_thread];
      end else begin
        job_start = free_pick;
      end
    end

    started_thread = '0;
    for (int i = 0; i < THREADS; i++) begin
      if (job_start[i]) begin
        started_thread = THREAD_BITS'(i);
      end
    end
  end

  // A next block whose thread cannot start yet moves to the thread's
  // prepared block, and the thread starts it as it finishes
  assign thread_start = job_start | (pending & thread_ready);
  assign job_starting = |job_start;
  assign job_transfer = job_ready_now & (job_kind == JOB_NEXT) & ~thread_ready[job_thread];
  assign job_leaving  = job_starting | job_transfer;

  // Room for a job that does not continue a thread, for each lead
  // A thread counts if it is free, or finishes the last block of its PDU
  // within the lead, so that the job starts as the thread finishes.
  logic [THREADS-1:0] free_ready_next;
  logic [THREADS-1:0] first_target;
  logic [5:3]         room_within;

  always_comb begin
    room_within = '0;
    for (int lead = 3; lead <= 5; lead++) begin
      for (int i = 0; i < THREADS; i++) begin
        if (~thread_start[i] & ~first_target[i] & (~owned[i] | (~owned_install[i] & run_final[i]
                                                                & (due[i] <= 5'(lead))))) begin
          room_within[lead] = 1'b1;
        end
      end
    end
  end

  // Next record in order
  logic        bypass;
  logic        candidate_valid;
  logic        candidate_error;
  logic [5:0]  candidate_slot;
  logic [11:0] candidate_length;
  logic [8:0]  candidate_start;
  logic        candidate_beat0_valid;
  logic        candidate_hold;
  logic        skip;
  logic        refuse;
  logic        eligible;

  assign bypass          = allocate & (allocate_index == next_record);
  assign candidate_valid = bypass | (record_valid[next_record] & ~record_checked[next_record]);

  always_comb begin
    if (bypass) begin
      candidate_error       = allocate_error;
      candidate_slot        = allocate_slot;
      candidate_length      = allocate_length;
      candidate_start       = allocate_start;
      candidate_beat0_valid = allocate_beat0_valid;
    end else begin
      candidate_error       = record_error[next_record];
      candidate_slot        = record_slot[next_record];
      candidate_length      = record_length[next_record];
      candidate_start       = record_start[next_record];
      candidate_beat0_valid = record_beat0_valid[next_record];
    end
  end

  assign candidate_hold = install_hold & (candidate_slot == install_slot);
  assign skip           = candidate_valid & candidate_error;
  assign refuse         = candidate_valid & ~candidate_error & ~candidate_hold & ~installed[candidate_slot];
  assign eligible       = candidate_valid & ~candidate_error & ~candidate_hold & installed[candidate_slot];

  // Shape of the first block
  logic [7:0]  first_last_block;
  logic        first_read_even;
  logic        first_read_odd;
  logic [2:0]  first_lead;
  logic        first_complete;

  assign first_last_block = 8'((13'(candidate_length) + 13'd9) >> 4);
  assign first_read_even  = (candidate_length != 12'd0) & ~candidate_beat0_valid;
  assign first_read_odd   = candidate_length > 12'd8;
  assign first_lead       = first_read_odd ? 3'd5 : (first_read_even ? 3'd4 : 3'd3);
  assign first_complete   = 4'(candidate_length + 12'd10) == 4'd0;

  // Shape of a continuing block, from the thread's own copy of its message
  // position, so that no record field sits on this path
  logic [RECORD_BITS-1:0] continue_record;
  logic [7:0]             continue_block;
  logic [13:0]            continue_base;
  logic [8:0]             continue_address;
  logic                   continue_last;
  logic                   continue_read_even;
  logic                   continue_read_odd;
  logic                   continue_complete;

  assign continue_record    = owner[continue_thread];
  assign continue_block     = block_number[continue_thread] + 8'd1;
  assign continue_base      = base[continue_thread] + 14'd16;
  assign continue_address   = address[continue_thread] + 9'd2;
  assign continue_last      = continue_block == last_block[continue_thread];
  assign continue_read_even = $signed(continue_base) < -14'sd2;
  assign continue_read_odd  = $signed(continue_base) < -14'sd10;
  assign continue_complete  = complete[continue_thread];

  // Choose the next job: a continuation due within its lead, then an install,
  // then a new PDU, then a continuation due within the preparation window.
  // A job can be selected in the cycle before the job register frees for
  // certain, because its fields wait a cycle in the selection registers. A
  // continuation frees it when it is assembled, by starting or by moving to
  // its thread's prepared block.
  logic job_starts_next;
  logic selectable;
  logic select_next;
  logic select_install;
  logic select_first;

  // A first block starts on the lowest-numbered thread that is free and can
  // start then, so a job selected in the cycle before must not count that
  // thread as room
  logic               first_starts_next;

  for (genvar i = 0; i < THREADS; i++) begin : g_free_next
    assign free_ready_next[i] = (~owned[i] & ~thread_ready[i])
                              | (owned[i] & ~owned_install[i] & run_final[i] & (due[i] == 5'd1));
  end

  assign job_starts_next   = job_active & (job_kind == JOB_NEXT) & ~job_leaving
                           & (job_step >= job_ready_step - 3'd1);
  assign first_starts_next = job_active & (job_kind == JOB_FIRST) & (job_step >= job_ready_step - 3'd1)
                           & (|free_ready_next);
  // A job can also be selected two cycles before the job register frees for
  // certain. It then waits a cycle in the selection registers, and its first
  // assembly step reads them in the cycle in which the job register frees.
  logic [THREADS-1:0] free_ready_two;
  logic               job_ready_two;
  logic               job_starts_two;
  logic               first_starts_two;
  logic               select_early;

  for (genvar i = 0; i < THREADS; i++) begin : g_free_two
    assign free_ready_two[i] = (free_now[i] & thread_ready[i])
                             | (owned[i] & ~owned_install[i] & run_final[i] & (due[i] == 5'd2));
  end

  assign job_ready_two    = job_active & ~job_leaving & (job_step >= job_ready_step - 3'd2);
  assign job_starts_two   = job_ready_two & (job_kind == JOB_NEXT) & ~job_starts_next;
  assign first_starts_two = job_ready_two & (job_kind == JOB_FIRST) & ~first_starts_next & (|free_ready_two);

  always_comb begin
    first_target = '0;
    if (job_active & (job_kind == JOB_FIRST) & ~job_leaving) begin
      first_target = first_starts_next ? (free_ready_next & ~(free_ready_next - 1'b1))
                                       : (free_ready_two & ~(free_ready_two - 1'b1));
    end
  end

  // A first block or an install goes ahead of a next block that is not yet
  // due within its lead, because the next block can still be prepared in time.
  // A job selected two cycles before the one in the job register leaves
  // changes the key and subkey captures only after that job has started.
  logic first_ready;
  logic install_ready;
  logic early_window;
  logic next_ok;
  logic first_ok;
  logic install_ok;

  // A first block due within three cycles of its selection also holds back a
  // next block that is not yet due, which would take the job register then
  logic first_near;

  always_comb begin
    first_near = 1'b0;
    for (int i = 0; i < THREADS; i++) begin
      if (~thread_start[i] & ~first_target[i] & (~owned[i] | (~owned_install[i] & run_final[i]
                                                              & (due[i] <= 5'(first_lead) + 5'd3)))) begin
        first_near = eligible;
      end
    end
  end

  assign first_ready    = eligible & room_within[first_lead];
  assign install_ready  = install_request & ~install_started & room_within[INSTALL_LEAD];
  assign selectable     = ~selected & ~selected_wait
                        & (~job_active | job_leaving | job_starts_next | first_starts_next);
  assign early_window   = ~selected & ~selected_wait & ~selectable & (job_starts_two | first_starts_two);
  assign next_ok        = continue_any & (selectable | early_window);
  assign first_ok       = first_ready & (selectable | early_window);
  assign install_ok     = install_ready & selectable;
  assign select_next    = next_ok & (continue_urgent | ~(first_ok | install_ok | first_near));
  assign select_install = install_ok & ~continue_urgent;
  assign select_first   = first_ok & ~continue_urgent & ~install_ok;
  assign select_early   = (select_next | select_first) & ~selectable;

  assign check          = skip | refuse | select_first;
  assign check_index    = next_record;
  assign check_error    = refuse;
  assign check_dispatch = select_first;

  assign launch        = job_starting & (job_kind == JOB_FIRST);
  assign launch_index  = job_record;
  assign launch_thread = started_thread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_record <= '0;
    end else if (check) begin
      next_record <= next_index(next_record);
    end
  end

  // Selection stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected       <= 1'b0;
      selected_kind  <= JOB_FIRST;
      selected_early <= 1'b0;
      selected_wait  <= 1'b0;
    end else begin
      selected       <= select_next | select_install | select_first;
      selected_early <= select_early;
      selected_wait  <= selected & selected_early;
      if (select_next | select_install | select_first) begin
        selected_kind <= select_next ? JOB_NEXT : (select_install ? JOB_INSTALL : JOB_FIRST);
      end
    end
  end

  logic selected_clk;

  clock_gate u_selected_gate (
    .clk       (clk),
    .enable    (select_next | select_install | select_first),
    .scan_en   (scan_en),
    .gated_clk (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    if (select_next) begin
      selected_record     <= continue_record;
      selected_thread     <= continue_thread;
      selected_block      <= continue_block;
      selected_last_block <= last_block[continue_thread];
      selected_read_even  <= continue_read_even;
      selected_read_odd   <= continue_read_odd;
      selected_ready_step <= continue_read_odd ? 3'd5 : (continue_read_even ? 3'd4 : 3'd3);
      selected_use_k1     <= continue_last & continue_complete;
      selected_use_k2     <= continue_last & ~continue_complete;
      selected_complete   <= continue_complete;
      selected_base       <= continue_base;
      selected_address    <= continue_address;
      selected_carry      <= carry[continue_thread];
    end else if (select_install) begin
      selected_block      <= 8'd0;
      selected_last_block <= 8'd0;
      selected_read_even  <= 1'b0;
      selected_read_odd   <= 1'b0;
      selected_ready_step <= 3'(INSTALL_LEAD);
      selected_use_k1     <= 1'b0;
      selected_use_k2     <= 1'b0;
    end else begin
      selected_record     <= next_record;
      selected_block      <= 8'd0;
      selected_last_block <= first_last_block;
      selected_read_even  <= first_read_even;
      selected_read_odd   <= first_read_odd;
      selected_ready_step <= first_lead;
      selected_use_k1     <= (first_last_block == 8'd0) & first_complete;
      selected_use_k2     <= (first_last_block == 8'd0) & ~first_complete;
      selected_complete   <= first_complete;
      selected_base       <= -(14'(candidate_length) + 14'd2);
      selected_address    <= candidate_start;
    end
  end

  // Job registers; a job enters at step 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_kind   <= JOB_FIRST;
      job_step   <= 3'd0;
    end else if (job_load) begin
      job_active <= 1'b1;
      job_kind   <= selected_kind;
      job_step   <= selected_wait ? 3'd3 : 3'd2;
    end else if (job_leaving) begin
      job_active <= 1'b0;
    end else if (job_active & (job_step != 3'd5)) begin
      job_step <= job_step + 3'd1;
    end
  end

  assign job_load = (selected & ~selected_early) | selected_wait;

  // Give each engine its own copy of the first-block flag, which fans out
  // to the key select of both its threads
  always_ff @(posedge clk) begin
    if (job_load) begin
      job_first <= {NUM_ENGINES{selected_kind != JOB_NEXT}};
    end
  end

  // Job fields; the gate opens on a new job and on the odd beat's carry
  logic job_clk;

  clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_load | (job_active & (job_step == 3'd4) & job_read_odd)),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (job_load) begin
      job_record     <= selected_record;
      job_thread     <= selected_thread;
      job_block      <= selected_block;
      job_last_block <= selected_last_block;
      job_read_even  <= selected_read_even;
      job_read_odd   <= selected_read_odd;
      job_ready_step <= selected_ready_step;
      job_use_k1     <= selected_use_k1;
      job_use_k2     <= selected_use_k2;
      job_complete   <= selected_complete;
      job_base       <= selected_base;
      job_address    <= selected_address;
      job_carry      <= selected_carry;
    end else begin
      job_carry <= stage_data[63:48];
    end
  end

  // Key and subkey reads; the install writes its key, then reads it back
  logic install_key_read;
  logic sub_read_now;
  logic install_write_now;

  assign install_key_read  = selected & (selected_kind == JOB_INSTALL);
  assign sub_read_now      = (select_first & (first_last_block == 8'd0)) | (select_next & continue_last);
  assign install_write_now = install_write_pending & ~sub_read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_enable <= 1'b0;
      key_write  <= 1'b0;
      sub_enable <= 1'b0;
      sub_write  <= 1'b0;
    end else begin
      key_enable <= select_first | select_install | install_key_read;
      key_write  <= select_install;
      sub_enable <= sub_read_now | install_write_now;
      sub_write  <= install_write_now;
    end
    if (select_first) begin
      key_address <= candidate_slot;
    end else if (select_install) begin
      key_address <= install_slot;
    end
    if (select_first & sub_read_now) begin
      sub_address <= candidate_slot;
    end else if (select_next & sub_read_now) begin
      sub_address <= record_slot[continue_record];
    end else if (install_write_now) begin
      sub_address <= install_slot;
    end
  end

  // K1 from the install thread's result, held until its next block ends
  assign sub_write_data = double(thread_mac[install_thread]);

  // Staging reads: the even beat at selection, the odd beat one cycle later
  logic       even_now;
  logic       odd_now;
  logic [8:0] even_address;

  assign even_now     = (select_first & first_read_even) | (select_next & continue_read_even);
  assign odd_now      = selected & (selected_kind != JOB_INSTALL) & selected_read_odd;
  assign even_address = select_first ? candidate_start : continue_address;
  assign stage_claim  = even_now | odd_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read <= 1'b0;
    end else begin
      stage_read <= stage_claim;
    end
    if (even_now) begin
      stage_address <= even_address;
    end else if (odd_now) begin
      stage_address <= selected_address + 9'd1;
    end
  end

  // Block lanes: data ID or carried bytes, payload beats, then F, 0x80 and zeros
  logic [127:0] assembled;
  logic [63:0]  job_freshness;
  logic [63:0]  job_beat0;
  logic [15:0]  job_data_id;
  logic         job_beat0_valid;

  logic [RECORD_BITS-1:0] assemble_record;
  logic [13:0]            assemble_base;
  logic [7:0]             assemble_block;
  logic [15:0]            assemble_carry;

  assign assemble_record = selected_wait ? selected_record : job_record;
  assign assemble_base   = selected_wait ? selected_base : job_base;
  assign assemble_block  = selected_wait ? selected_block : job_block;
  assign assemble_carry  = selected_wait ? selected_carry : job_carry;

  assign job_freshness   = record_freshness[assemble_record];
  assign job_beat0       = record_beat0[assemble_record];
  assign job_data_id     = record_data_id[assemble_record];
  assign job_beat0_valid = record_beat0_valid[assemble_record];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [13:0] position;
      logic [7:0]  payload;
      logic [7:0]  lane;

      position = assemble_base + 14'(k);

      if (k < 2) begin
        payload = (assemble_block == 8'd0) ? job_data_id[15 - 8 * k -: 8] : assemble_carry[8 * k +: 8];
      end else if (k < 10) begin
        payload = ((assemble_block == 8'd0) & job_beat0_valid) ? job_beat0[8 * (k - 2) +: 8]
                                                         : stage_data[8 * (k - 2) +: 8];
      end else begin
        payload = stage_data[8 * (k - 10) +: 8];
      end

      if (((assemble_block == 8'd0) & (k < 2)) | position[13]) begin
        lane = payload;
      end else if (position < 14'd8) begin
        lane = job_freshness[63 - 8 * position[2:0] -: 8];
      end else if (position == 14'd8) begin
        lane = 8'h80;
      end else begin
        lane = 8'h00;
      end

      assembled[127 - 8 * k -: 8] = lane;
    end
  end

  logic block_clk;

  clock_gate u_block_gate (
    .clk       (clk),
    .enable    (selected_wait | (job_active & ((job_step == 3'd2) | ((job_step == 3'd3) & job_read_even)
                              | ((job_step == 3'd4) & job_read_odd)))),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (selected_wait) begin
      block_value <= assembled;
    end else if (job_active & (job_step == 3'd2)) begin
      block_value <= (job_kind == JOB_INSTALL) ? '0 : assembled;
    end else if (job_active & (job_step == 3'd3) & job_read_even) begin
      block_value[111:48] <= assembled[111:48];
    end else if (job_active & (job_step == 3'd4) & job_read_odd) begin
      block_value[47:0] <= assembled[47:0];
    end
  end

  // Engine inputs; the K1 or K2 fold rides in front of round 1
  // Only the thread that has its turn can start on an engine, so its prepared
  // block, folded already, is chosen by the turn. The choice is made ahead of
  // the fold, so that the subkey capture still sees one gate and one XOR
  // before the engine.
  logic [127:0] folded_block;

  assign folded_block = block_value ^ ({128{job_use_k1}} & sub_data) ^ ({128{job_use_k2}} & double(sub_data));

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_block
    logic         from_prepared;
    logic [127:0] turn_prepared;

    assign from_prepared = |(pending[2 * e +: 2] & thread_ready[2 * e +: 2]);
    assign turn_prepared = thread_ready[2 * e + 1] ? prepared[2 * e + 1] : prepared[2 * e];
    assign block[e]      = (from_prepared ? turn_prepared : block_value)
                         ^ ({128{job_use_k1 & ~from_prepared}} & sub_data)
                         ^ ({128{job_use_k2 & ~from_prepared}} & double(sub_data));
    assign first[e]      = job_first[e] & ~from_prepared;
  end

  assign key  = key_data;
  assign wake = {NUM_ENGINES{job_active | selected | selected_wait}};

  // Thread bookkeeping
  for (genvar i = 0; i < THREADS; i++) begin : g_thread
    logic transfer_here;

    assign final_done[i]  = thread_done[i] & owned[i] & ~owned_install[i] & run_final[i];
    assign transfer_here  = job_transfer & (job_thread == THREAD_BITS'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[i] <= 1'b0;
      end else if (transfer_here) begin
        pending[i] <= 1'b1;
      end else if (thread_start[i]) begin
        pending[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owned[i]         <= 1'b0;
        owned_install[i] <= 1'b0;
        due[i]           <= '0;
      end else if (job_start[i]) begin
        owned[i]         <= 1'b1;
        owned_install[i] <= job_kind == JOB_INSTALL;
        due[i]           <= BLOCK_CYCLES;
      end else if (thread_start[i]) begin
        due[i] <= BLOCK_CYCLES;
      end else begin
        if (final_done[i]) begin
          owned[i] <= 1'b0;
        end
        if (install_write_now & (install_thread == THREAD_BITS'(i))) begin
          owned[i]         <= 1'b0;
          owned_install[i] <= 1'b0;
        end
        if (due[i] != 5'd0) begin
          due[i] <= due[i] - 5'd1;
        end
      end
    end

    logic thread_clk;

    clock_gate u_thread_gate (
      .clk       (clk),
      .enable    (job_start[i] | transfer_here),
      .scan_en   (scan_en),
      .gated_clk (thread_clk)
    );

    always_ff @(posedge thread_clk) begin
      owner[i]        <= job_record;
      block_number[i] <= job_block;
      last_block[i]   <= job_last_block;
      carry[i]        <= job_carry;
      base[i]         <= job_base;
      address[i]      <= job_address;
      complete[i]     <= job_complete;
    end

    logic prepared_clk;

    clock_gate u_prepared_gate (
      .clk       (clk),
      .enable    (transfer_here),
      .scan_en   (scan_en),
      .gated_clk (prepared_clk)
    );

    always_ff @(posedge prepared_clk) begin
      prepared[i] <= folded_block;
    end
  end

  // Install progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      install_started       <= 1'b0;
      install_write_pending <= 1'b0;
      install_done          <= 1'b0;
    end else begin
      install_done <= install_write_now;
      // Hold off a second job until the executor drops its request
      if (select_install) begin
        install_started <= 1'b1;
      end else if (~install_request) begin
        install_started <= 1'b0;
      end
      if (install_write_now) begin
        install_write_pending <= 1'b0;
      end else if (|(thread_done & owned & owned_install)) begin
        install_write_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < THREADS; i++) begin
      if (thread_done[i] & owned[i] & owned_install[i]) begin
        install_thread <= THREAD_BITS'(i);
      end
    end
  end

endmodule
