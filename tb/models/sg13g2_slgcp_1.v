// =============================================================================
// sg13g2_slgcp_1.v : clock-gate cell model for RTL simulation
// =============================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  // Transparent while CLK is low
  always @(*)
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
