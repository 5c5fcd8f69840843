// =============================================================================
// scd_map_bank.sv : read and write registers of one macro pair
// =============================================================================

module scd_map_bank #(
  parameter int WRITE_WIDTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,

  input  logic                   read_request,
  input  logic [9:0]             read_cell,
  output logic [1:0]             rd_en,
  output logic [8:0]             rd_addr,
  input  logic [63:0]            rd_data,
  input  logic                   read_load,
  input  logic                   read_bank,
  output logic [31:0]            read_word,

  input  logic                   write_load,
  input  logic [9:0]             write_cell,
  input  logic [WRITE_WIDTH-1:0] write_data,
  input  logic                   init_active,
  input  logic [8:0]             init_addr,
  input  logic [WRITE_WIDTH-1:0] init_data,
  output logic [1:0]             wr_en,
  output logic [8:0]             wr_addr,
  output logic [WRITE_WIDTH-1:0] wr_data
);

  // ---------------------------------------------------------------------------
  // Port A, launched from E1
  // ---------------------------------------------------------------------------

  assign rd_en[0] = read_request & ~read_cell[9];
  assign rd_en[1] = read_request &  read_cell[9];
  assign rd_addr  = read_cell[8:0];

  // ---------------------------------------------------------------------------
  // Read register, E3
  // ---------------------------------------------------------------------------

  logic read_clk;

  scd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // DOUT arrives late in the cycle, so only the bank multiplexer may sit in
  // front of this register.
  always_ff @(posedge read_clk) begin
    read_word <= read_bank ? rd_data[63:32] : rd_data[31:0];
  end

  // ---------------------------------------------------------------------------
  // Write register and port B
  // ---------------------------------------------------------------------------

  logic                   write_clk;
  logic                   write_valid;
  logic                   write_bank;
  logic [8:0]             write_addr;
  logic [WRITE_WIDTH-1:0] write_word;

  scd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= write_cell[9];
    write_addr <= write_cell[8:0];
    write_word <= write_data;
  end

  // Pending write, cleared when it fires on advance. The initialization
  // must wait for it, or the two would share port B.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      init_after_writes : assert (!(init_active && write_valid));
      if (write_load) begin
        write_valid <= 1'b1;
      end else if (advance) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Initialization writes both banks in every cycle, independent of advance
  assign wr_en[0] = init_active | (write_valid & ~write_bank & advance);
  assign wr_en[1] = init_active | (write_valid &  write_bank & advance);
  assign wr_addr  = init_active ? init_addr : write_addr;
  assign wr_data  = init_active ? init_data : write_word;

endmodule
