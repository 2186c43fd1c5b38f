// Testbench top with a trace of the block
`timescale 1ns/1ps
module power_top;

  secoc_cmac_tb bench ();

  // Dump every signal of the block into the file that +vcd= names
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path))
      path = "secoc_cmac.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
