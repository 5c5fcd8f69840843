// =============================================================================
// scd_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module scd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release two edges after rst_n rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n : second_stage;

endmodule
