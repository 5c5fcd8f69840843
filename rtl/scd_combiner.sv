// =============================================================================
// scd_combiner.sv : byte insert, four-value sort and rank select
// =============================================================================

module scd_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             e1_valid,
  input  logic             e1_header,
  input  logic [9:0]       e1_cell,
  input  logic             e1_read,

  input  logic             init_active,
  input  logic [8:0]       init_addr,

  input  logic             cfg_apply,
  input  logic [1:0]       stg_comb_rank,

  output logic [1:0]       comb_rd_en,
  output logic [8:0]       comb_rd_addr,
  input  logic [2*32-1:0]  comb_rd_data,
  output logic [1:0]       comb_wr_en,
  output logic [8:0]       comb_wr_addr,
  output logic [31:0]      comb_wr_data,
  output logic [31:0]      comb_wr_mask,

  input  logic             e7_valid,
  input  logic             e7_header,
  input  logic             e7_last,
  input  logic             e7_commit,
  input  logic [1:0]       e7_carrier,
  input  logic [9:0]       e7_cell,
  input  logic [15:0]      e7_payload,
  input  logic [7:0]       e7_norm,

  output logic             e9_valid,
  output logic             e9_header,
  output logic             e9_last,
  output logic             e9_commit,
  output logic [15:0]      e9_payload,
  output logic [7:0]       e9_value
);

  // ---------------------------------------------------------------------------
  // Cell beats in E2 to E6, valid bits of E8 and E9
  // ---------------------------------------------------------------------------

  logic e2_cell_beat;
  logic e2_bank;
  logic e3_cell_beat;
  logic e4_cell_beat;
  logic e5_cell_beat;
  logic e6_cell_beat;
  logic e8_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_cell_beat <= 1'b0;
      e2_bank      <= 1'b0;
      e3_cell_beat <= 1'b0;
      e4_cell_beat <= 1'b0;
      e5_cell_beat <= 1'b0;
      e6_cell_beat <= 1'b0;
      e8_valid     <= 1'b0;
      e9_valid     <= 1'b0;
    end else if (advance) begin
      e2_cell_beat <= e1_valid & ~e1_header;
      e2_bank      <= e1_cell[9];
      e3_cell_beat <= e2_cell_beat;
      e4_cell_beat <= e3_cell_beat;
      e5_cell_beat <= e4_cell_beat;
      e6_cell_beat <= e5_cell_beat;
      e8_valid     <= e7_valid;
      e9_valid     <= e8_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Active configuration
  // ---------------------------------------------------------------------------

  logic       config_load;
  logic       config_clk;
  logic [1:0] act_comb_rank;

  // Loads with the flagged header entering E8
  assign config_load = cfg_apply | (advance & e7_valid & e7_header & e7_commit);

  scd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_comb_rank <= 2'd1;
    end else begin
      act_comb_rank <= stg_comb_rank;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair channel: read register at E3, write register at E9
  // ---------------------------------------------------------------------------

  logic        read_load;
  logic        write_load;
  logic [31:0] e3_word;
  logic        e8_header;
  logic [1:0]  e8_carrier;
  logic [9:0]  e8_cell;
  logic [31:0] e8_word;
  logic [3:0]  byte_enable;
  logic [35:0] write_data;
  logic [35:0] port_data;

  assign read_load   = e2_cell_beat & advance;
  assign write_load  = advance & e8_valid & ~e8_header;
  assign byte_enable = 4'b0001 << e8_carrier;
  assign write_data  = {byte_enable, e8_word};

  // Byte enables travel above the data word and widen to the bit mask here
  scd_map_bank #(
    .WRITE_WIDTH (36)
  ) u_chan (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .read_request (e1_read),
    .read_cell    (e1_cell),
    .rd_en        (comb_rd_en),
    .rd_addr      (comb_rd_addr),
    .rd_data      (comb_rd_data),
    .read_load    (read_load),
    .read_bank    (e2_bank),
    .read_word    (e3_word),
    .write_load   (write_load),
    .write_cell   (e8_cell),
    .write_data   (write_data),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .init_data    ({4'b1111, 32'h0000_0000}),
    .wr_en        (comb_wr_en),
    .wr_addr      (comb_wr_addr),
    .wr_data      (port_data)
  );

  assign comb_wr_data = port_data[31:0];
  assign comb_wr_mask = {{8{port_data[35]}}, {8{port_data[34]}}, {8{port_data[33]}}, {8{port_data[32]}}};

  // ---------------------------------------------------------------------------
  // Combiner word, E4 to E7
  // ---------------------------------------------------------------------------

  logic        e4_load;
  logic        e5_load;
  logic        e6_load;
  logic        e7_load;
  logic        e4_clk;
  logic        e5_clk;
  logic        e6_clk;
  logic        e7_clk;
  logic [31:0] e4_word;
  logic [31:0] e5_word;
  logic [31:0] e6_word;
  logic [31:0] e7_word;

  assign e4_load = e3_cell_beat & advance;
  assign e5_load = e4_cell_beat & advance;
  assign e6_load = e5_cell_beat & advance;
  assign e7_load = e6_cell_beat & advance;

  scd_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e4_load),
    .test_enable (scan_en),
    .gclk        (e4_clk)
  );

  scd_clock_gate u_e5_gate (
    .clk         (clk),
    .enable      (e5_load),
    .test_enable (scan_en),
    .gclk        (e5_clk)
  );

  scd_clock_gate u_e6_gate (
    .clk         (clk),
    .enable      (e6_load),
    .test_enable (scan_en),
    .gclk        (e6_clk)
  );

  scd_clock_gate u_e7_gate (
    .clk         (clk),
    .enable      (e7_load),
    .test_enable (scan_en),
    .gclk        (e7_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_word <= e3_word;
  end

  always_ff @(posedge e5_clk) begin
    e5_word <= e4_word;
  end

  always_ff @(posedge e6_clk) begin
    e6_word <= e5_word;
  end

  always_ff @(posedge e7_clk) begin
    e7_word <= e6_word;
  end

  // ---------------------------------------------------------------------------
  // E8: byte insert and four-value sort
  // ---------------------------------------------------------------------------

  logic [31:0] inserted;
  logic [7:0]  layer1 [4];
  logic [7:0]  layer2 [4];
  logic [7:0]  sorted [4];

  // Written as a mask and a shift, since one reader of the RTL mistranslates
  // a part-select with a variable base here
  logic [4:0] byte_shift;

  assign byte_shift = {e7_carrier, 3'b000};
  assign inserted   = (e7_word & ~(32'h0000_00ff << byte_shift)) | ({24'd0, e7_norm} << byte_shift);

  // Compare-exchange network (0,1)(2,3), (0,2)(1,3), (1,2)
  always_comb begin
    if (inserted[7:0] <= inserted[15:8]) begin
      layer1[0] = inserted[7:0];
      layer1[1] = inserted[15:8];
    end else begin
      layer1[0] = inserted[15:8];
      layer1[1] = inserted[7:0];
    end

    if (inserted[23:16] <= inserted[31:24]) begin
      layer1[2] = inserted[23:16];
      layer1[3] = inserted[31:24];
    end else begin
      layer1[2] = inserted[31:24];
      layer1[3] = inserted[23:16];
    end

    if (layer1[0] <= layer1[2]) begin
      layer2[0] = layer1[0];
      layer2[2] = layer1[2];
    end else begin
      layer2[0] = layer1[2];
      layer2[2] = layer1[0];
    end

    if (layer1[1] <= layer1[3]) begin
      layer2[1] = layer1[1];
      layer2[3] = layer1[3];
    end else begin
      layer2[1] = layer1[3];
      layer2[3] = layer1[1];
    end

    sorted[0] = layer2[0];
    sorted[3] = layer2[3];
    if (layer2[1] <= layer2[2]) begin
      sorted[1] = layer2[1];
      sorted[2] = layer2[2];
    end else begin
      sorted[1] = layer2[2];
      sorted[2] = layer2[1];
    end
  end

  logic        e8_load;
  logic        e8_clk;
  logic        e8_last;
  logic        e8_commit;
  logic [15:0] e8_payload;
  logic [7:0]  e8_sorted [4];

  assign e8_load = e7_valid & advance;

  scd_clock_gate u_e8_gate (
    .clk         (clk),
    .enable      (e8_load),
    .test_enable (scan_en),
    .gclk        (e8_clk)
  );

  always_ff @(posedge e8_clk) begin
    e8_header  <= e7_header;
    e8_last    <= e7_last;
    e8_commit  <= e7_commit;
    e8_carrier <= e7_carrier;
    e8_cell    <= e7_cell;
    e8_payload <= e7_payload;
    e8_word    <= inserted;
    e8_sorted  <= sorted;
  end

  // ---------------------------------------------------------------------------
  // E9: rank select
  // ---------------------------------------------------------------------------

  logic e9_load;
  logic e9_clk;

  assign e9_load = e8_valid & advance;

  scd_clock_gate u_e9_gate (
    .clk         (clk),
    .enable      (e9_load),
    .test_enable (scan_en),
    .gclk        (e9_clk)
  );

  always_ff @(posedge e9_clk) begin
    e9_header  <= e8_header;
    e9_last    <= e8_last;
    e9_commit  <= e8_commit;
    e9_payload <= e8_payload;
    e9_value   <= e8_sorted[act_comb_rank];
  end

endmodule
