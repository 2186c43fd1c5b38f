// Pass-through bus register stages
module pass_through (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_side,
  output logic [255:0] out_data,
  output logic [15:0]  out_side
);

  logic [271:0] stage1_q;
  logic [271:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= {in_side, in_data};
    stage2_q <= stage1_q;
  end

  assign {out_side, out_data} = stage2_q;

endmodule
