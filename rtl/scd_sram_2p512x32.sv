// =============================================================================
// scd_sram_2p512x32.sv : two-port 512x32 SRAM macro wrapper
// =============================================================================

module scd_sram_2p512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask
);

  // Memory enables are forced low while scan shifts, so the array is never
  // written by shift patterns.
  logic read_enable;
  logic write_enable;

  assign read_enable  = rd_en & ~scan_en;
  assign write_enable = wr_en & ~scan_en;

  // The macro does not resolve a read and a write of one word in one cycle
  port_collision : assert property (@(posedge clk) !(read_enable && write_enable && rd_addr == wr_addr));

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (wr_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
