// =============================================================================
// scd_integrator_buffer.sv : two-entry stream buffer with output register
// =============================================================================

module scd_integrator_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             full
);

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic head_valid;
  logic spare_valid;
  logic take;
  logic head_load;
  logic spare_load;

  // Writers test the registered full flag, so a write never meets a full
  // buffer and the spare needs no load term for that case.
  assign take       = head_valid & out_ready;
  assign head_load  = (take & spare_valid) | (in_valid & (~head_valid | take));
  assign spare_load = in_valid & head_valid & ~take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= in_valid | spare_valid | (head_valid & ~take);
      spare_valid <= spare_load | (spare_valid & ~take);
    end
  end

  assign out_valid = head_valid;
  assign full      = spare_valid;

  // Write only with room
  no_overflow : assert property (@(posedge clk) !(in_valid && spare_valid));

  // ---------------------------------------------------------------------------
  // Head and spare registers
  // ---------------------------------------------------------------------------

  logic             head_clk;
  logic             head_enable;
  logic             spare_clk;
  logic [WIDTH-1:0] spare_data;

  // The gate stays open during reset, so the port register also clears in a
  // simulation that starts with the reset already low.
  assign head_enable = head_load | ~rst_n;

  scd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  scd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  // Head register, reset to 0
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
