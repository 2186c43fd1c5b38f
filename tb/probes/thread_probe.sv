// Engine thread probe
// Bound into secoc_cmac beside the bench, never in the sign-off's bench runs.
module thread_probe;
  longint cycles;
  longint computing;
  longint own_lead;
  longint own_other;
  longint first_lead;
  longint job_busy;
  longint records_taken;
  longint lookup_wait;
  longint lookup_reading;
  longint ingress_stalled;
  longint arriving;
  longint no_beat;
  longint full_cycles;
  longint finished_sum;
  longint pending_cycles;
  longint ties_high;
  bit window;
  bit was_window;
  int last_size;
  logic [3:0] busy;

  function automatic string share(longint count);
    return $sformatf("%.1f%%", 100.0 * count / (4.0 * cycles));
  endfunction

  task automatic report();
    $display("- probe: %0d cycles from the sixth PDU's egress to the last; thread time computing %s", cycles,
             share(computing));
    $display("- probe: owned thread idle: its next block in preparation %s, other %s", share(own_lead),
             share(own_other));
    $display("- probe: free thread idle: first block in preparation %s, job register busy with another thread %s, all six records taken %s, lookup waits on a context %s, lookup reading %s, ingress stalled %s, PDU arriving %s, no beat offered %s",
             share(first_lead), share(job_busy), share(records_taken), share(lookup_wait), share(lookup_reading),
             share(ingress_stalled), share(arriving), share(no_beat));
    $display("- probe: all six records taken in %.1f%% of cycles, with %.2f of them finished on average",
             100.0 * full_cycles / cycles, full_cycles > 0 ? real'(finished_sum) / full_cycles : 0.0);
    $display("- probe: tag unit MAC pending in %0d cycles, engine 1 threads tied for their next block in %0d",
             pending_cycles, ties_high);
    {cycles, computing, own_lead, own_other, first_lead, job_busy, records_taken} = '0;
    {lookup_wait, lookup_reading, ingress_stalled, arriving, no_beat, full_cycles, finished_sum} = '0;
    was_window = 1'b0;
  endtask

  always @(posedge secoc_cmac.clk) begin

    // Count rare internal states over the whole run
    if (secoc_cmac.core_rst_n === 1'b1 && secoc_cmac_tb.monitors_on) begin
      if (|secoc_cmac.u_tag_unit.pending)
        pending_cycles++;
      if (secoc_cmac.u_block_asm.select_next && secoc_cmac.u_block_asm.continue_now[2]
          && secoc_cmac.u_block_asm.continue_now[3])
        ties_high++;
    end

    // Close a rate window when the bench starts a new log or stops logging
    if (was_window && (secoc_cmac_tb.egress_log.size() < last_size || !secoc_cmac_tb.log_egress))
      report();
    last_size = secoc_cmac_tb.egress_log.size();

    // Classify each thread in each cycle of the window
    window = secoc_cmac_tb.log_egress && secoc_cmac_tb.egress_log.size() >= 6 && secoc_cmac_tb.sent_queue.size() > 0;
    if (window) begin
      was_window = 1'b1;
      cycles++;
      busy = {secoc_cmac.g_engine[1].u_engine.busy, secoc_cmac.g_engine[0].u_engine.busy};
      if (secoc_cmac.table_full) begin
        full_cycles++;
        for (int r = 0; r < 6; r++)
          if (secoc_cmac.record_mac_done[r] | secoc_cmac.record_error[r])
            finished_sum++;
      end
      for (int t = 0; t < 4; t++) begin
        if (busy[t])
          computing++;
        else if (secoc_cmac.u_block_asm.owned[t]) begin
          if (secoc_cmac.u_block_asm.job_active && secoc_cmac.u_block_asm.job_kind == 2'd1
              && secoc_cmac.u_block_asm.job_thread == 2'(t))
            own_lead++;
          else
            own_other++;
        end else if (secoc_cmac.u_block_asm.job_active && secoc_cmac.u_block_asm.job_kind == 2'd0)
          first_lead++;
        else if (secoc_cmac.u_block_asm.job_active)
          job_busy++;
        else if (secoc_cmac.u_block_asm.candidate_valid)
          first_lead++;
        else if (secoc_cmac.table_full)
          records_taken++;
        else if (secoc_cmac.u_ctx_lookup.held_valid & ~secoc_cmac.u_ctx_lookup.held_issued)
          lookup_wait++;
        else if (secoc_cmac.u_ctx_lookup.held_valid)
          lookup_reading++;
        else if (secoc_cmac.s_axis_tvalid & ~secoc_cmac.s_axis_tready)
          ingress_stalled++;
        else if (secoc_cmac.s_axis_tvalid)
          arriving++;
        else
          no_beat++;
      end
    end
  end

  final
    $display("- probe: tag unit MAC pending in %0d cycles, engine 1 threads tied for their next block in %0d over the run",
             pending_cycles, ties_high);
endmodule

bind secoc_cmac thread_probe u_thread_probe ();
