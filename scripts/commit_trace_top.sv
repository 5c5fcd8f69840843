// =============================================================================
// commit_trace_top.sv : the bench with a trace of the commit handshake
// =============================================================================

`timescale 1ns/1ps

module commit_trace_top;

  string vcd_path;

  scd_tb bench ();

  initial
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars(1, commit_trace_top.bench.dut.u_apb);
      $dumpvars(1, commit_trace_top.bench.dut.u_intake);
      $dumpvars(1, commit_trace_top.bench.dut);
    end

endmodule
