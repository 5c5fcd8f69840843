// =============================================================================
// scd_w16_pair_bridge.sv : bank-pair port onto two 1024x16 macros
// =============================================================================

module scd_w16_pair_bridge (
  input  logic        init_active,

  input  logic [1:0]  rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic [1:0]  wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_mask,

  output logic        macro_rd_en,
  output logic [9:0]  macro_rd_addr,
  input  logic [31:0] macro_rd_data,
  output logic        macro_init_en,
  output logic [9:0]  macro_init_addr,
  output logic [1:0]  macro_wr_en,
  output logic [9:0]  macro_wr_addr
);

  // ---------------------------------------------------------------------------
  // Port A read
  // ---------------------------------------------------------------------------

  assign macro_rd_en   = rd_en[0] | rd_en[1];
  assign macro_rd_addr = {rd_en[1], rd_addr};

  // One word for both banks, so the bank select behind it has nothing to choose
  assign rd_data = {macro_rd_data, macro_rd_data};

  // ---------------------------------------------------------------------------
  // Port B write, low half in macro 0 and high half in macro 1
  // ---------------------------------------------------------------------------

  logic write_any;

  assign write_any      = wr_en[0] | wr_en[1];
  assign macro_wr_en[0] = write_any & (|wr_mask[15:0]);
  assign macro_wr_en[1] = write_any & (|wr_mask[31:16]);

  // The initialization raises both bank enables, and port B then takes the
  // lower 512 cells only.
  assign macro_wr_addr = {wr_en[1] & ~init_active, wr_addr};

  // ---------------------------------------------------------------------------
  // Port A initialization write, upper 512 cells
  // ---------------------------------------------------------------------------

  assign macro_init_en   = init_active;
  assign macro_init_addr = {1'b1, wr_addr};

endmodule
