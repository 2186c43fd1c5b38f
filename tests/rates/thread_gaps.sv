// Engine thread gaps
// Bound into secoc_cmac beside the bench by make rate-gaps, never in the
// sign-off's runs. It needs two engines.
module thread_gaps;
  logic [3:0] busy_last;
  longint stopped[4];
  longint late[int];
  longint starts;
  longint idle_cycles;
  longint window_cycles;
  bit was_window;

  // Summarize a window once it closes
  task automatic report();
    string histogram;
    histogram = "";
    foreach (late[idle])
      histogram = {histogram, $sformatf(" %0d:%0d", idle, late[idle])};
    $display("- gaps: %0d cycles, %0d block starts, %0d thread cycles idle (%.2f%%); late starts by idle cycles:%s",
             window_cycles, starts, idle_cycles, 100.0 * idle_cycles / (4.0 * window_cycles),
             histogram == "" ? " none" : histogram);
    late.delete();
    {starts, idle_cycles, window_cycles} = '0;
  endtask

  always @(posedge secoc_cmac.clk) begin
    logic [3:0] busy;
    bit window;
    busy = {secoc_cmac.g_engine[1].u_engine.busy, secoc_cmac.g_engine[0].u_engine.busy};

    // Window: the bench's settled window of each stream
    window = secoc_cmac_tb.log_egress && secoc_cmac_tb.egress_log.size() > secoc_cmac_tb.settled_first
             && secoc_cmac_tb.egress_log.size() <= secoc_cmac_tb.settled_last;
    if (was_window && !window)
      report();
    was_window = window;

    // Count the cycles between a block's end and the thread's next start
    if (window)
      window_cycles++;
    for (int t = 0; t < 4; t++) begin
      if (busy_last[t] && !busy[t])
        stopped[t] = secoc_cmac_tb.cycle;
      if (!busy_last[t] && busy[t] && window) begin
        starts++;
        if (secoc_cmac_tb.cycle - stopped[t] > 1) begin
          late[int'(secoc_cmac_tb.cycle - stopped[t] - 1)]++;
          idle_cycles += secoc_cmac_tb.cycle - stopped[t] - 1;
        end
      end
    end
    busy_last = busy;
  end
endmodule

bind secoc_cmac thread_gaps u_thread_gaps ();
