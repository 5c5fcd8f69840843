// =============================================================================
// activity_top.sv : the bench under a top that can end it early
// =============================================================================

`timescale 1ns/1ps

module activity_top;

  real stop_ns;

  scd_tb bench ();

  // The simulator writes switching activity from its own start time; this
  // top ends the run at the window's end
  initial
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY stop at %0.3f ns", $realtime);
      $finish;
    end

endmodule
