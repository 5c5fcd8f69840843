// =============================================================================
// scan_shift_tb.sv : shifts a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 9;
  localparam real PERIOD_NS = 40.0;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  bit on_pclk [CHAINS];
  int edges;
  int longest;

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  wire          vid_in_ready;
  wire          hist_in_ready;
  wire          hist_out_valid;
  wire  [127:0] hist_out_data;
  wire          vid_out_valid;
  wire          vid_out_header;
  wire          vid_out_last;
  wire  [15:0]  vid_out_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Both resets stay released: with test_mode high they reach the flops
  // straight from the pins
  scd_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .vid_in_valid   (1'b0),
    .vid_in_ready   (vid_in_ready),
    .vid_in_header  (1'b0),
    .vid_in_last    (1'b0),
    .vid_in_data    (16'd0),
    .hist_in_valid  (1'b0),
    .hist_in_ready  (hist_in_ready),
    .hist_in_data   (128'd0),
    .hist_out_valid (hist_out_valid),
    .hist_out_ready (1'b1),
    .hist_out_data  (hist_out_data),
    .vid_out_valid  (vid_out_valid),
    .vid_out_ready  (1'b1),
    .vid_out_header (vid_out_header),
    .vid_out_last   (vid_out_last),
    .vid_out_data   (vid_out_data),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Bit k of chain c, from a hash of both, so no two chains carry the same
  // sequence and a shifted copy of a chain's own sequence does not match
  function automatic bit pattern(int chain, int k);
    int unsigned value;
    value = (k + 1) * 32'h9e37_79b9 + (chain + 1) * 32'h85eb_ca6b;
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    value *= 32'h297a_2d39;
    value ^= value >> 15;
    return value[7];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Bit k goes in before edge k of its clock; after edge k the chain's last
  // flop holds bit k - length + 1. pclk runs a quarter period behind clk.
  logic [8:0] seen [];

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    string key;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      key = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(key, length[c]) || length[c] < 1) begin
        $display("SCAN ERROR no length for chain %0d", c);
        $finish;
      end
      key = $sformatf("pclk%0d=%%d", c);
      if (!$value$plusargs(key, on_pclk[c])) on_pclk[c] = 1'b0;
      if (length[c] > longest) longest = length[c];
    end
    edges = 2 * longest + 16;
    seen = new[edges];

    // Edge k of clk is at 40k + 20 ns and of pclk at 40k + 30 ns. Inputs
    // change at 40k + 5 ns, and the outputs of edge k - 1 are read at
    // 40k + 18 ns, clear of every edge.
    #(5.0);
    for (int k = 0; k <= edges; k++) begin
      if (k < edges)
        for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, k);
      #(13.0);
      if (k > 0) seen[k - 1] = scan_out;
      #(PERIOD_NS - 13.0);
    end

    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // The fewest edges after which the chain's output follows its input for
  // the rest of the run, so that a chain of the wrong length is named
  function automatic int arrival(int chain);
    for (int lag = 1; lag <= longest + 8; lag++) begin
      bit match = 1'b1;
      for (int k = lag - 1; k < edges && match; k++)
        if (seen[k][chain] !== pattern(chain, k - lag + 1)) match = 1'b0;
      if (match) return lag;
    end
    return -1;
  endfunction

  task automatic report();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int compared = 0;
      int wrong = 0;
      int unknown = 0;
      int lag;
      for (int k = length[c] - 1; k < edges; k++) begin
        compared++;
        if ($isunknown(seen[k][c])) unknown++;
        else if (seen[k][c] !== pattern(c, k - length[c] + 1)) wrong++;
      end
      lag = arrival(c);
      $display("SCAN chain %0d %s length %0d compared %0d wrong %0d unknown %0d arrives %0d",
               c, on_pclk[c] ? "pclk" : "clk", length[c], compared, wrong, unknown, lag);
      if (wrong || unknown || lag != length[c]) failed++;
    end
    $display("SCAN %s %0d of %0d chains, %0d edges", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS, edges);
  endtask

endmodule
