// =============================================================================
// init_window_top.sv : the bench with a trace of the block's ports
// =============================================================================

`timescale 1ns/1ps

module init_window_top;

  string vcd_path;

  scd_tb bench ();

  initial
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars(1, init_window_top.bench.dut);
    end

endmodule
