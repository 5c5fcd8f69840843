// =============================================================================
// scd_w16_top.sv : sea-clutter decorrelator on 1024x16 macros, top level
// =============================================================================

module scd_w16_top #(
  parameter int STAT_COUNT = 17
) (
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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic clk_rst_n;
  logic pclk_rst_n;

  scd_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  scd_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 9'd0;

  // ---------------------------------------------------------------------------
  // Pipeline control and stage E1
  // ---------------------------------------------------------------------------

  logic        advance;
  logic        e1_valid;
  logic        e1_header;
  logic        e1_last;
  logic        e1_commit;
  logic [1:0]  e1_carrier;
  logic [9:0]  e1_cell;
  logic [15:0] e1_payload;
  logic        e1_read;

  logic        init_active;
  logic [8:0]  init_addr;
  logic        hist_open;

  logic        cfg_pending;
  logic        cfg_apply;
  logic        cfg_taken;
  logic        cfg_release;
  logic        reinit_request;
  logic        init_busy;
  logic        sweep_count_inc;
  logic        frame_error_inc;
  logic        detect_count_inc;

  logic        vid_out_room;
  logic        hist_out_room;
  logic        hist_in_avail;

  scd_intake u_intake (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .vid_in_valid    (vid_in_valid),
    .vid_in_ready    (vid_in_ready),
    .vid_in_header   (vid_in_header),
    .vid_in_last     (vid_in_last),
    .vid_in_data     (vid_in_data),
    .vid_out_room    (vid_out_room),
    .hist_out_room   (hist_out_room),
    .hist_in_avail   (hist_in_avail),
    .advance         (advance),
    .e1_valid        (e1_valid),
    .e1_header       (e1_header),
    .e1_last         (e1_last),
    .e1_commit       (e1_commit),
    .e1_carrier      (e1_carrier),
    .e1_cell         (e1_cell),
    .e1_payload      (e1_payload),
    .e1_read         (e1_read),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .hist_open       (hist_open),
    .cfg_pending     (cfg_pending),
    .cfg_apply       (cfg_apply),
    .cfg_taken       (cfg_taken),
    .cfg_release     (cfg_release),
    .reinit_request  (reinit_request),
    .init_busy       (init_busy),
    .sweep_count_inc (sweep_count_inc),
    .frame_error_inc (frame_error_inc)
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [3:0]              stg_mean_rate;
  logic [3:0]              stg_dev_rate;
  logic [15:0]             stg_init_dev;
  logic [1:0]              stg_comb_rank;
  logic [STAT_COUNT*5-1:0] stg_stat_rank;
  logic [STAT_COUNT*8-1:0] stg_weight;
  logic [4:0]              stg_out_shift;
  logic [7:0]              stg_threshold;

  scd_apb_regs #(
    .STAT_COUNT (STAT_COUNT)
  ) u_apb (
    .pclk             (pclk),
    .pclk_rst_n       (pclk_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .scan_en          (scan_en),
    .stg_mean_rate    (stg_mean_rate),
    .stg_dev_rate     (stg_dev_rate),
    .stg_init_dev     (stg_init_dev),
    .stg_comb_rank    (stg_comb_rank),
    .stg_stat_rank    (stg_stat_rank),
    .stg_weight       (stg_weight),
    .stg_out_shift    (stg_out_shift),
    .stg_threshold    (stg_threshold),
    .cfg_pending      (cfg_pending),
    .cfg_apply        (cfg_apply),
    .cfg_taken        (cfg_taken),
    .cfg_release      (cfg_release),
    .reinit_request   (reinit_request),
    .init_busy        (init_busy),
    .sweep_count_inc  (sweep_count_inc),
    .frame_error_inc  (frame_error_inc),
    .detect_count_inc (detect_count_inc)
  );

  // ---------------------------------------------------------------------------
  // Normalization map engine, stages E2 to E8
  // ---------------------------------------------------------------------------

  logic [7:0]       map_rd_en;
  logic [4*9-1:0]   map_rd_addr;
  logic [8*32-1:0]  map_rd_data;
  logic [7:0]       map_wr_en;
  logic [4*9-1:0]   map_wr_addr;
  logic [4*32-1:0]  map_wr_data;

  logic        e7_valid;
  logic        e7_header;
  logic        e7_last;
  logic        e7_commit;
  logic [1:0]  e7_carrier;
  logic [9:0]  e7_cell;
  logic [15:0] e7_payload;
  logic [7:0]  e7_norm;

  scd_map_engine u_map (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .e1_valid     (e1_valid),
    .e1_header    (e1_header),
    .e1_last      (e1_last),
    .e1_commit    (e1_commit),
    .e1_carrier   (e1_carrier),
    .e1_cell      (e1_cell),
    .e1_payload   (e1_payload),
    .e1_read      (e1_read),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .cfg_apply    (cfg_apply),
    .stg_mean_rate(stg_mean_rate),
    .stg_dev_rate (stg_dev_rate),
    .stg_init_dev (stg_init_dev),
    .map_rd_en    (map_rd_en),
    .map_rd_addr  (map_rd_addr),
    .map_rd_data  (map_rd_data),
    .map_wr_en    (map_wr_en),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .e7_valid     (e7_valid),
    .e7_header    (e7_header),
    .e7_last      (e7_last),
    .e7_commit    (e7_commit),
    .e7_carrier   (e7_carrier),
    .e7_cell      (e7_cell),
    .e7_payload   (e7_payload),
    .e7_norm      (e7_norm)
  );

  // ---------------------------------------------------------------------------
  // Map macros: mean and deviation of carrier c, cell[9:0] on both ports
  // ---------------------------------------------------------------------------

  logic [3:0]      map_macro_rd_en;
  logic [4*10-1:0] map_macro_rd_addr;
  logic [4*32-1:0] map_macro_rd_data;
  logic [3:0]      map_macro_init_en;
  logic [4*10-1:0] map_macro_init_addr;
  logic [4*2-1:0]  map_macro_wr_en;
  logic [4*10-1:0] map_macro_wr_addr;

  scd_w16_pair_bridge u_map_bridge_c0 (
    .init_active     (init_active),
    .rd_en           (map_rd_en[1:0]),
    .rd_addr         (map_rd_addr[0*9 +: 9]),
    .rd_data         (map_rd_data[0*64 +: 64]),
    .wr_en           (map_wr_en[1:0]),
    .wr_addr         (map_wr_addr[0*9 +: 9]),
    .wr_mask         (32'hffff_ffff),
    .macro_rd_en     (map_macro_rd_en[0]),
    .macro_rd_addr   (map_macro_rd_addr[0*10 +: 10]),
    .macro_rd_data   (map_macro_rd_data[0*32 +: 32]),
    .macro_init_en   (map_macro_init_en[0]),
    .macro_init_addr (map_macro_init_addr[0*10 +: 10]),
    .macro_wr_en     (map_macro_wr_en[0*2 +: 2]),
    .macro_wr_addr   (map_macro_wr_addr[0*10 +: 10])
  );

  scd_sram_2p1024x16 u_map_c0_mean (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[0]),
    .rd_addr   (map_macro_rd_addr[0*10 +: 10]),
    .rd_data   (map_macro_rd_data[0*32 +: 16]),
    .init_en   (map_macro_init_en[0]),
    .init_addr (map_macro_init_addr[0*10 +: 10]),
    .wr_en     (map_macro_wr_en[0]),
    .wr_addr   (map_macro_wr_addr[0*10 +: 10]),
    .wr_data   (map_wr_data[0*32 +: 16]),
    .wr_mask   (16'hffff)
  );

  scd_sram_2p1024x16 u_map_c0_dev (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[0]),
    .rd_addr   (map_macro_rd_addr[0*10 +: 10]),
    .rd_data   (map_macro_rd_data[0*32 + 16 +: 16]),
    .init_en   (map_macro_init_en[0]),
    .init_addr (map_macro_init_addr[0*10 +: 10]),
    .wr_en     (map_macro_wr_en[1]),
    .wr_addr   (map_macro_wr_addr[0*10 +: 10]),
    .wr_data   (map_wr_data[0*32 + 16 +: 16]),
    .wr_mask   (16'hffff)
  );

  scd_w16_pair_bridge u_map_bridge_c1 (
    .init_active     (init_active),
    .rd_en           (map_rd_en[3:2]),
    .rd_addr         (map_rd_addr[1*9 +: 9]),
    .rd_data         (map_rd_data[1*64 +: 64]),
    .wr_en           (map_wr_en[3:2]),
    .wr_addr         (map_wr_addr[1*9 +: 9]),
    .wr_mask         (32'hffff_ffff),
    .macro_rd_en     (map_macro_rd_en[1]),
    .macro_rd_addr   (map_macro_rd_addr[1*10 +: 10]),
    .macro_rd_data   (map_macro_rd_data[1*32 +: 32]),
    .macro_init_en   (map_macro_init_en[1]),
    .macro_init_addr (map_macro_init_addr[1*10 +: 10]),
    .macro_wr_en     (map_macro_wr_en[1*2 +: 2]),
    .macro_wr_addr   (map_macro_wr_addr[1*10 +: 10])
  );

  scd_sram_2p1024x16 u_map_c1_mean (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[1]),
    .rd_addr   (map_macro_rd_addr[1*10 +: 10]),
    .rd_data   (map_macro_rd_data[1*32 +: 16]),
    .init_en   (map_macro_init_en[1]),
    .init_addr (map_macro_init_addr[1*10 +: 10]),
    .wr_en     (map_macro_wr_en[2]),
    .wr_addr   (map_macro_wr_addr[1*10 +: 10]),
    .wr_data   (map_wr_data[1*32 +: 16]),
    .wr_mask   (16'hffff)
  );

  scd_sram_2p1024x16 u_map_c1_dev (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[1]),
    .rd_addr   (map_macro_rd_addr[1*10 +: 10]),
    .rd_data   (map_macro_rd_data[1*32 + 16 +: 16]),
    .init_en   (map_macro_init_en[1]),
    .init_addr (map_macro_init_addr[1*10 +: 10]),
    .wr_en     (map_macro_wr_en[3]),
    .wr_addr   (map_macro_wr_addr[1*10 +: 10]),
    .wr_data   (map_wr_data[1*32 + 16 +: 16]),
    .wr_mask   (16'hffff)
  );

  scd_w16_pair_bridge u_map_bridge_c2 (
    .init_active     (init_active),
    .rd_en           (map_rd_en[5:4]),
    .rd_addr         (map_rd_addr[2*9 +: 9]),
    .rd_data         (map_rd_data[2*64 +: 64]),
    .wr_en           (map_wr_en[5:4]),
    .wr_addr         (map_wr_addr[2*9 +: 9]),
    .wr_mask         (32'hffff_ffff),
    .macro_rd_en     (map_macro_rd_en[2]),
    .macro_rd_addr   (map_macro_rd_addr[2*10 +: 10]),
    .macro_rd_data   (map_macro_rd_data[2*32 +: 32]),
    .macro_init_en   (map_macro_init_en[2]),
    .macro_init_addr (map_macro_init_addr[2*10 +: 10]),
    .macro_wr_en     (map_macro_wr_en[2*2 +: 2]),
    .macro_wr_addr   (map_macro_wr_addr[2*10 +: 10])
  );

  scd_sram_2p1024x16 u_map_c2_mean (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[2]),
    .rd_addr   (map_macro_rd_addr[2*10 +: 10]),
    .rd_data   (map_macro_rd_data[2*32 +: 16]),
    .init_en   (map_macro_init_en[2]),
    .init_addr (map_macro_init_addr[2*10 +: 10]),
    .wr_en     (map_macro_wr_en[4]),
    .wr_addr   (map_macro_wr_addr[2*10 +: 10]),
    .wr_data   (map_wr_data[2*32 +: 16]),
    .wr_mask   (16'hffff)
  );

  scd_sram_2p1024x16 u_map_c2_dev (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[2]),
    .rd_addr   (map_macro_rd_addr[2*10 +: 10]),
    .rd_data   (map_macro_rd_data[2*32 + 16 +: 16]),
    .init_en   (map_macro_init_en[2]),
    .init_addr (map_macro_init_addr[2*10 +: 10]),
    .wr_en     (map_macro_wr_en[5]),
    .wr_addr   (map_macro_wr_addr[2*10 +: 10]),
    .wr_data   (map_wr_data[2*32 + 16 +: 16]),
    .wr_mask   (16'hffff)
  );

  scd_w16_pair_bridge u_map_bridge_c3 (
    .init_active     (init_active),
    .rd_en           (map_rd_en[7:6]),
    .rd_addr         (map_rd_addr[3*9 +: 9]),
    .rd_data         (map_rd_data[3*64 +: 64]),
    .wr_en           (map_wr_en[7:6]),
    .wr_addr         (map_wr_addr[3*9 +: 9]),
    .wr_mask         (32'hffff_ffff),
    .macro_rd_en     (map_macro_rd_en[3]),
    .macro_rd_addr   (map_macro_rd_addr[3*10 +: 10]),
    .macro_rd_data   (map_macro_rd_data[3*32 +: 32]),
    .macro_init_en   (map_macro_init_en[3]),
    .macro_init_addr (map_macro_init_addr[3*10 +: 10]),
    .macro_wr_en     (map_macro_wr_en[3*2 +: 2]),
    .macro_wr_addr   (map_macro_wr_addr[3*10 +: 10])
  );

  scd_sram_2p1024x16 u_map_c3_mean (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[3]),
    .rd_addr   (map_macro_rd_addr[3*10 +: 10]),
    .rd_data   (map_macro_rd_data[3*32 +: 16]),
    .init_en   (map_macro_init_en[3]),
    .init_addr (map_macro_init_addr[3*10 +: 10]),
    .wr_en     (map_macro_wr_en[6]),
    .wr_addr   (map_macro_wr_addr[3*10 +: 10]),
    .wr_data   (map_wr_data[3*32 +: 16]),
    .wr_mask   (16'hffff)
  );

  scd_sram_2p1024x16 u_map_c3_dev (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (map_macro_rd_en[3]),
    .rd_addr   (map_macro_rd_addr[3*10 +: 10]),
    .rd_data   (map_macro_rd_data[3*32 + 16 +: 16]),
    .init_en   (map_macro_init_en[3]),
    .init_addr (map_macro_init_addr[3*10 +: 10]),
    .wr_en     (map_macro_wr_en[7]),
    .wr_addr   (map_macro_wr_addr[3*10 +: 10]),
    .wr_data   (map_wr_data[3*32 + 16 +: 16]),
    .wr_mask   (16'hffff)
  );

  // ---------------------------------------------------------------------------
  // Cross-carrier combiner, stages E8 to E10
  // ---------------------------------------------------------------------------

  logic [1:0]       comb_rd_en;
  logic [8:0]       comb_rd_addr;
  logic [2*32-1:0]  comb_rd_data;
  logic [1:0]       comb_wr_en;
  logic [8:0]       comb_wr_addr;
  logic [31:0]      comb_wr_data;
  logic [31:0]      comb_wr_mask;

  logic        e9_valid;
  logic        e9_header;
  logic        e9_last;
  logic        e9_commit;
  logic [15:0] e9_payload;
  logic [7:0]  e9_value;

  scd_combiner u_comb (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .e1_valid      (e1_valid),
    .e1_header     (e1_header),
    .e1_cell       (e1_cell),
    .e1_read       (e1_read),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .cfg_apply     (cfg_apply),
    .stg_comb_rank (stg_comb_rank),
    .comb_rd_en    (comb_rd_en),
    .comb_rd_addr  (comb_rd_addr),
    .comb_rd_data  (comb_rd_data),
    .comb_wr_en    (comb_wr_en),
    .comb_wr_addr  (comb_wr_addr),
    .comb_wr_data  (comb_wr_data),
    .comb_wr_mask  (comb_wr_mask),
    .e7_valid      (e7_valid),
    .e7_header     (e7_header),
    .e7_last       (e7_last),
    .e7_commit     (e7_commit),
    .e7_carrier    (e7_carrier),
    .e7_cell       (e7_cell),
    .e7_payload    (e7_payload),
    .e7_norm       (e7_norm),
    .e9_valid      (e9_valid),
    .e9_header     (e9_header),
    .e9_last       (e9_last),
    .e9_commit     (e9_commit),
    .e9_payload    (e9_payload),
    .e9_value      (e9_value)
  );

  // Byte k of macro h holds carrier 2h+k
  logic        comb_macro_rd_en;
  logic [9:0]  comb_macro_rd_addr;
  logic [31:0] comb_macro_rd_data;
  logic        comb_macro_init_en;
  logic [9:0]  comb_macro_init_addr;
  logic [1:0]  comb_macro_wr_en;
  logic [9:0]  comb_macro_wr_addr;

  scd_w16_pair_bridge u_comb_bridge (
    .init_active     (init_active),
    .rd_en           (comb_rd_en),
    .rd_addr         (comb_rd_addr),
    .rd_data         (comb_rd_data),
    .wr_en           (comb_wr_en),
    .wr_addr         (comb_wr_addr),
    .wr_mask         (comb_wr_mask),
    .macro_rd_en     (comb_macro_rd_en),
    .macro_rd_addr   (comb_macro_rd_addr),
    .macro_rd_data   (comb_macro_rd_data),
    .macro_init_en   (comb_macro_init_en),
    .macro_init_addr (comb_macro_init_addr),
    .macro_wr_en     (comb_macro_wr_en),
    .macro_wr_addr   (comb_macro_wr_addr)
  );

  scd_sram_2p1024x16 u_comb_h0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (comb_macro_rd_en),
    .rd_addr   (comb_macro_rd_addr),
    .rd_data   (comb_macro_rd_data[0*16 +: 16]),
    .init_en   (comb_macro_init_en),
    .init_addr (comb_macro_init_addr),
    .wr_en     (comb_macro_wr_en[0]),
    .wr_addr   (comb_macro_wr_addr),
    .wr_data   (comb_wr_data[0*16 +: 16]),
    .wr_mask   (comb_wr_mask[0*16 +: 16])
  );

  scd_sram_2p1024x16 u_comb_h1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (comb_macro_rd_en),
    .rd_addr   (comb_macro_rd_addr),
    .rd_data   (comb_macro_rd_data[1*16 +: 16]),
    .init_en   (comb_macro_init_en),
    .init_addr (comb_macro_init_addr),
    .wr_en     (comb_macro_wr_en[1]),
    .wr_addr   (comb_macro_wr_addr),
    .wr_data   (comb_wr_data[1*16 +: 16]),
    .wr_mask   (comb_wr_mask[1*16 +: 16])
  );

  // ---------------------------------------------------------------------------
  // Scan-to-scan integrator, stages E10 to E17
  // ---------------------------------------------------------------------------

  scd_integrator #(
    .STAT_COUNT (STAT_COUNT)
  ) u_integ (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .cfg_apply        (cfg_apply),
    .stg_stat_rank    (stg_stat_rank),
    .stg_weight       (stg_weight),
    .stg_out_shift    (stg_out_shift),
    .stg_threshold    (stg_threshold),
    .e9_valid         (e9_valid),
    .e9_header        (e9_header),
    .e9_last          (e9_last),
    .e9_commit        (e9_commit),
    .e9_payload       (e9_payload),
    .e9_value         (e9_value),
    .hist_open        (hist_open),
    .hist_in_valid    (hist_in_valid),
    .hist_in_ready    (hist_in_ready),
    .hist_in_data     (hist_in_data),
    .hist_out_valid   (hist_out_valid),
    .hist_out_ready   (hist_out_ready),
    .hist_out_data    (hist_out_data),
    .vid_out_valid    (vid_out_valid),
    .vid_out_ready    (vid_out_ready),
    .vid_out_header   (vid_out_header),
    .vid_out_last     (vid_out_last),
    .vid_out_data     (vid_out_data),
    .vid_out_room     (vid_out_room),
    .hist_out_room    (hist_out_room),
    .hist_in_avail    (hist_in_avail),
    .detect_count_inc (detect_count_inc)
  );

endmodule
