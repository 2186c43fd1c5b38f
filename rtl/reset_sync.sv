// Reset synchronizer, assertion and release both on the clock
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Sample the raw reset in two stages with no asynchronous clear, so that
  // every register behind it enters and leaves reset on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // Pass the raw reset in test mode, so that scan controls it from the pin.
  // The multiplexer is one cell, so that synthesis can't add the consensus
  // term reset_n_in & stage2, through which the raw reset would reach the
  // registers behind the synchronizer with test_mode low.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (reset_n_in),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule
