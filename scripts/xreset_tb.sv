// =============================================================================
// xreset_tb.sv : control outputs known after reset from an all-X start
// =============================================================================

`timescale 1ns/1ps

module xreset_tb;

  localparam real CLK_NS       = 8.695;
  localparam real PCLK_NS      = 20.0;
  localparam real RESET_NS     = 80.0;
  localparam int  READY_LIMIT  = 1200;
  localparam int  TAIL_CYCLES  = 300;
  localparam int  APB_LIMIT    = 50;
  localparam int  STATUS_LAG   = 8;

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'bx;
  logic         presetn = 1'bx;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic [11:0]  apb_paddr   = '0;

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

  // Inputs other than the resets and the APB read sit at their idle values
  scd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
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
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // The handshake outputs are the ones a neighbour acts on in every cycle,
  // so they are checked at every edge. The streams' data, header and last
  // count only under valid, and are checked once at the end of the run,
  // where the interface has them at 0. prdata is checked in the STATUS
  // read's completing cycle.
  wire [5:0] control = {vid_in_ready, hist_in_ready, hist_out_valid, vid_out_valid,
                        apb_pready, apb_pslverr};
  string     control_names [6] = '{"vid_in_ready", "hist_in_ready", "hist_out_valid",
                                   "vid_out_valid", "apb_pready", "apb_pslverr"};

  bit released;
  int samples;
  int unknown;
  int clk_cycles;

  // Read mid-cycle, on the falling edge of each clock
  task automatic sample(string clock);
    if (!released) return;
    samples++;
    for (int i = 0; i < 6; i++)
      if ($isunknown(control[5 - i])) begin
        unknown++;
        if (unknown <= 10)
          $display("XRESET unknown %s = %b at %0.3f ns (%s)", control_names[i], control[5 - i], $realtime, clock);
      end
  endtask

  always @(negedge clk) begin
    if (released) clk_cycles++;
    sample("clk");
  end

  always @(negedge pclk) sample("pclk");

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int ready_cycle;
  bit read_done;
  bit read_error;
  logic [31:0] status;

  task automatic read_status();
    int waited = 0;
    @(posedge pclk);
    #(1.0);
    apb_psel  = 1'b1;
    apb_paddr = 12'h004;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_LIMIT);
    read_done  = apb_pready === 1'b1;
    read_error = apb_pslverr !== 1'b0;
    status     = apb_prdata;
    #(1.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    released    = 0;
    samples     = 0;
    unknown     = 0;
    clk_cycles  = 0;
    ready_cycle = -1;
    read_done   = 0;

    // Resets unknown at power-up, then asserted together for the minimum
    // length with both clocks running, and released between edges
    #(11.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    released = 1;
    $display("XRESET released at %0.3f ns after %0.1f ns of reset", $realtime, RESET_NS);

    while (clk_cycles < READY_LIMIT && !(vid_in_ready === 1'b1 && hist_in_ready === 1'b1))
      @(posedge clk);
    if (vid_in_ready === 1'b1 && hist_in_ready === 1'b1) ready_cycle = clk_cycles;

    // STATUS lags the clk domain by up to three pclk cycles
    repeat (STATUS_LAG) @(posedge pclk);
    read_status();
    repeat (TAIL_CYCLES) @(posedge clk);
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  task automatic report();
    bit failed;
    int data_unknown;
    data_unknown = $countbits({vid_out_header, vid_out_last, vid_out_data, hist_out_data}, 'x, 'z);
    $display("XRESET samples %0d unknown %0d over %0d clk cycles after release", samples, unknown, clk_cycles);
    $display("XRESET ready after %0d clk cycles", ready_cycle);
    $display("XRESET stream data unknown bits %0d", data_unknown);
    $display("XRESET status read %s, pslverr %b, prdata %h", read_done ? "done" : "not done",
             read_error, status);
    failed = unknown != 0 || ready_cycle < 0 || !read_done || read_error || $isunknown(status)
             || status[3:0] != 4'd0 || data_unknown != 0;
    $display("XRESET %s", failed ? "FAIL" : "PASS");
  endtask

endmodule
