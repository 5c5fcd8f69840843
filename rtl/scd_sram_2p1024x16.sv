// =============================================================================
// scd_sram_2p1024x16.sv : two-port 1024x16 SRAM macro wrapper
// =============================================================================

module scd_sram_2p1024x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [15:0] rd_data,
  input  logic        init_en,
  input  logic [9:0]  init_addr,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic [15:0] wr_mask
);

  // Memory enables are forced low while scan shifts, so the array is never
  // written by shift patterns.
  logic read_enable;
  logic init_enable;
  logic write_enable;

  assign read_enable  = rd_en & ~scan_en;
  assign init_enable  = init_en & ~scan_en;
  assign write_enable = wr_en & ~scan_en;

  // ---------------------------------------------------------------------------
  // Port A: read, or initialization write of port B's word
  // ---------------------------------------------------------------------------

  logic [9:0]  port_a_addr;
  logic [15:0] port_a_data;
  logic [15:0] port_a_mask;

  // DIN and BM are held at zero outside the initialization, so port A's data
  // pins do not follow the write-back traffic of port B.
  assign port_a_addr = init_en ? init_addr : rd_addr;
  assign port_a_data = init_en ? wr_data : 16'd0;
  assign port_a_mask = init_en ? wr_mask : 16'd0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The macro does not resolve an access on both ports to one word in one cycle
  port_collision : assert property (@(posedge clk)
    !((read_enable || init_enable) && write_enable && port_a_addr == wr_addr));

  port_a_shared : assert property (@(posedge clk) !(read_enable && init_enable));

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable | init_enable),
    .A_WEN       (init_en),
    .A_REN       (1'b1),
    .A_ADDR      (port_a_addr),
    .A_DIN       (port_a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (port_a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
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
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
