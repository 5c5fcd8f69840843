// =============================================================================
// listed_w16_macro.v : netlist naming the listed 1024x16 two-port SRAM
// =============================================================================

module listed_w16_macro (
  input  wire        clk,
  input  wire        rd_en,
  input  wire [9:0]  rd_addr,
  output wire [15:0] rd_data
);

  RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
    .A_CLK   (clk),
    .A_MEN   (rd_en),
    .A_WEN   (1'b0),
    .A_REN   (1'b1),
    .A_ADDR  (rd_addr),
    .A_DOUT  (rd_data)
  );

endmodule
