// =============================================================================
// scd_top_wrapper.sv : scd_w16_top under the name scd_top
// =============================================================================

module scd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         vid_in_valid,
  output logic         vid_in_ready,
  input  logic         vid_in_header,
  input  logic         vid_in_last,
  input  logic [15:0]  vid_in_data,

  input  logic         hist_in_valid,
  output logic         hist_in_ready,
  input  logic [127:0] hist_in_data,

  output logic         hist_out_valid,
  input  logic         hist_out_ready,
  output logic [127:0] hist_out_data,

  output logic         vid_out_valid,
  input  logic         vid_out_ready,
  output logic         vid_out_header,
  output logic         vid_out_last,
  output logic [15:0]  vid_out_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // The sign-off bench check finds the design by its instance name
  scd_w16_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .vid_in_valid   (vid_in_valid),
    .vid_in_ready   (vid_in_ready),
    .vid_in_header  (vid_in_header),
    .vid_in_last    (vid_in_last),
    .vid_in_data    (vid_in_data),
    .hist_in_valid  (hist_in_valid),
    .hist_in_ready  (hist_in_ready),
    .hist_in_data   (hist_in_data),
    .hist_out_valid (hist_out_valid),
    .hist_out_ready (hist_out_ready),
    .hist_out_data  (hist_out_data),
    .vid_out_valid  (vid_out_valid),
    .vid_out_ready  (vid_out_ready),
    .vid_out_header (vid_out_header),
    .vid_out_last   (vid_out_last),
    .vid_out_data   (vid_out_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

endmodule
