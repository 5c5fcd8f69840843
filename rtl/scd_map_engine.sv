// =============================================================================
// scd_map_engine.sv : map read, normalization, update and write-back
// =============================================================================

module scd_map_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             e1_valid,
  input  logic             e1_header,
  input  logic             e1_last,
  input  logic             e1_commit,
  input  logic [1:0]       e1_carrier,
  input  logic [9:0]       e1_cell,
  input  logic [15:0]      e1_payload,
  input  logic             e1_read,

  input  logic             init_active,
  input  logic [8:0]       init_addr,

  input  logic             cfg_apply,
  input  logic [3:0]       stg_mean_rate,
  input  logic [3:0]       stg_dev_rate,
  input  logic [15:0]      stg_init_dev,

  output logic [7:0]       map_rd_en,
  output logic [4*9-1:0]   map_rd_addr,
  input  logic [8*32-1:0]  map_rd_data,
  output logic [7:0]       map_wr_en,
  output logic [4*9-1:0]   map_wr_addr,
  output logic [4*32-1:0]  map_wr_data,

  output logic             e7_valid,
  output logic             e7_header,
  output logic             e7_last,
  output logic             e7_commit,
  output logic [1:0]       e7_carrier,
  output logic [9:0]       e7_cell,
  output logic [15:0]      e7_payload,
  output logic [7:0]       e7_norm
);

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  logic e2_valid;
  logic e3_valid;
  logic e4_valid;
  logic e5_valid;
  logic e6_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      e7_valid <= 1'b0;
    end else if (advance) begin
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      e7_valid <= e6_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // E2 tags
  // ---------------------------------------------------------------------------

  logic        e2_load;
  logic        e2_clk;
  logic        e2_header;
  logic        e2_last;
  logic        e2_commit;
  logic [1:0]  e2_carrier;
  logic [9:0]  e2_cell;
  logic [15:0] e2_payload;

  assign e2_load = e1_valid & advance;

  scd_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e2_load),
    .test_enable (scan_en),
    .gclk        (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_header  <= e1_header;
    e2_last    <= e1_last;
    e2_commit  <= e1_commit;
    e2_carrier <= e1_carrier;
    e2_cell    <= e1_cell;
    e2_payload <= e1_payload;
  end

  // ---------------------------------------------------------------------------
  // E3 tags
  // ---------------------------------------------------------------------------

  logic        e3_load;
  logic        e3_clk;
  logic        e3_header;
  logic        e3_last;
  logic        e3_commit;
  logic [1:0]  e3_carrier;
  logic [9:0]  e3_cell;
  logic [15:0] e3_payload;

  assign e3_load = e2_valid & advance;

  scd_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e3_load),
    .test_enable (scan_en),
    .gclk        (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_header  <= e2_header;
    e3_last    <= e2_last;
    e3_commit  <= e2_commit;
    e3_carrier <= e2_carrier;
    e3_cell    <= e2_cell;
    e3_payload <= e2_payload;
  end

  // ---------------------------------------------------------------------------
  // E4: carrier select of the map word
  // ---------------------------------------------------------------------------

  logic        e4_load;
  logic        e4_clk;
  logic        e4_header;
  logic        e4_last;
  logic        e4_commit;
  logic [1:0]  e4_carrier;
  logic [9:0]  e4_cell;
  logic [15:0] e4_payload;
  logic [31:0] e4_word;
  logic [31:0] read_word [4];

  assign e4_load = e3_valid & advance;

  scd_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e4_load),
    .test_enable (scan_en),
    .gclk        (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_header  <= e3_header;
    e4_last    <= e3_last;
    e4_commit  <= e3_commit;
    e4_carrier <= e3_carrier;
    e4_cell    <= e3_cell;
    e4_payload <= e3_payload;
    e4_word    <= read_word[e3_carrier];
  end

  // ---------------------------------------------------------------------------
  // Active configuration
  // ---------------------------------------------------------------------------

  logic        config_load;
  logic        config_clk;
  logic [3:0]  act_mean_rate;
  logic [3:0]  act_dev_rate;
  logic [15:0] act_init_dev;

  // Loads with the flagged header entering E5
  assign config_load = cfg_apply | (advance & e4_valid & e4_header & e4_commit);

  scd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_mean_rate <= 4'd4;
      act_dev_rate  <= 4'd4;
      act_init_dev  <= 16'h0100;
    end else begin
      act_mean_rate <= stg_mean_rate;
      act_dev_rate  <= stg_dev_rate;
      act_init_dev  <= stg_init_dev;
    end
  end

  // ---------------------------------------------------------------------------
  // Initialization deviation
  // ---------------------------------------------------------------------------

  // A copy of the active INIT_DEV that holds while an initialization runs, so
  // that a flagged header entering E5 meanwhile cannot change the words still
  // to be written. It loads with the active set outside an initialization and
  // once more at the end of one, to take up a set loaded during it.
  logic        init_was_active;
  logic        init_dev_load;
  logic        init_dev_clk;
  logic [15:0] init_dev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_was_active <= 1'b0;
    end else begin
      init_was_active <= init_active;
    end
  end

  assign init_dev_load = ~init_active & (config_load | init_was_active);

  scd_clock_gate u_init_dev_gate (
    .clk         (clk),
    .enable      (init_dev_load),
    .test_enable (scan_en),
    .gclk        (init_dev_clk)
  );

  always_ff @(posedge init_dev_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_dev <= 16'h0100;
    end else if (config_load) begin
      init_dev <= stg_init_dev;
    end else begin
      init_dev <= act_init_dev;
    end
  end

  // ---------------------------------------------------------------------------
  // E5: difference, magnitude, exponent and reciprocal
  // ---------------------------------------------------------------------------

  logic [15:0]        sample;
  logic [15:0]        mean;
  logic [15:0]        deviation;
  logic signed [16:0] difference;
  logic [15:0]        magnitude;
  logic [3:0]         exponent;
  logic [19:0]        mantissa_window;
  logic [4:0]         mantissa;
  logic [8:0]         reciprocal;

  assign sample    = e4_payload;
  assign mean      = e4_word[15:0];
  assign deviation = e4_word[31:16];

  assign difference = $signed({1'b0, sample}) - $signed({1'b0, mean});
  assign magnitude  = difference[16] ? mean - sample : sample - mean;

  // A deviation of 0 falls through to exponent 0 and mantissa 0, as 1 does
  always_comb begin
    exponent = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (deviation[position]) begin
        exponent = 4'(position);
      end
    end
  end

  // Five bits below the leading one, zero-filled under bit 0
  assign mantissa_window = {deviation[14:0], 5'b00000};
  assign mantissa        = mantissa_window[{1'b0, exponent} +: 5];

  // floor(8192 / (32 + mantissa))
  always_comb begin
    case (mantissa)
      5'd0:    reciprocal = 9'd256;
      5'd1:    reciprocal = 9'd248;
      5'd2:    reciprocal = 9'd240;
      5'd3:    reciprocal = 9'd234;
      5'd4:    reciprocal = 9'd227;
      5'd5:    reciprocal = 9'd221;
      5'd6:    reciprocal = 9'd215;
      5'd7:    reciprocal = 9'd210;
      5'd8:    reciprocal = 9'd204;
      5'd9:    reciprocal = 9'd199;
      5'd10:   reciprocal = 9'd195;
      5'd11:   reciprocal = 9'd190;
      5'd12:   reciprocal = 9'd186;
      5'd13:   reciprocal = 9'd182;
      5'd14:   reciprocal = 9'd178;
      5'd15:   reciprocal = 9'd174;
      5'd16:   reciprocal = 9'd170;
      5'd17:   reciprocal = 9'd167;
      5'd18:   reciprocal = 9'd163;
      5'd19:   reciprocal = 9'd160;
      5'd20:   reciprocal = 9'd157;
      5'd21:   reciprocal = 9'd154;
      5'd22:   reciprocal = 9'd151;
      5'd23:   reciprocal = 9'd148;
      5'd24:   reciprocal = 9'd146;
      5'd25:   reciprocal = 9'd143;
      5'd26:   reciprocal = 9'd141;
      5'd27:   reciprocal = 9'd138;
      5'd28:   reciprocal = 9'd136;
      5'd29:   reciprocal = 9'd134;
      5'd30:   reciprocal = 9'd132;
      default: reciprocal = 9'd130;
    endcase
  end

  logic               e5_load;
  logic               e5_clk;
  logic               e5_header;
  logic               e5_last;
  logic               e5_commit;
  logic [1:0]         e5_carrier;
  logic [9:0]         e5_cell;
  logic [15:0]        e5_payload;
  logic signed [16:0] e5_difference;
  logic [15:0]        e5_magnitude;
  logic [3:0]         e5_exponent;
  logic [8:0]         e5_reciprocal;
  logic [15:0]        e5_mean;
  logic [15:0]        e5_deviation;

  assign e5_load = e4_valid & advance;

  scd_clock_gate u_e5_gate (
    .clk         (clk),
    .enable      (e5_load),
    .test_enable (scan_en),
    .gclk        (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    e5_header     <= e4_header;
    e5_last       <= e4_last;
    e5_commit     <= e4_commit;
    e5_carrier    <= e4_carrier;
    e5_cell       <= e4_cell;
    e5_payload    <= e4_payload;
    e5_difference <= difference;
    e5_magnitude  <= magnitude;
    e5_exponent   <= exponent;
    e5_reciprocal <= reciprocal;
    e5_mean       <= mean;
    e5_deviation  <= deviation;
  end

  // ---------------------------------------------------------------------------
  // E6: product, mean and deviation update
  // ---------------------------------------------------------------------------

  logic signed [9:0]  reciprocal_signed;
  logic signed [16:0] mean_step;
  logic signed [16:0] deviation_error;
  logic signed [16:0] deviation_step;

  assign reciprocal_signed = $signed({1'b0, e5_reciprocal});
  assign mean_step         = e5_difference >>> act_mean_rate;
  assign deviation_error   = $signed({1'b0, e5_magnitude}) - $signed({1'b0, e5_deviation});
  assign deviation_step    = deviation_error >>> act_dev_rate;

  logic               e6_load;
  logic               e6_clk;
  logic               e6_header;
  logic               e6_last;
  logic               e6_commit;
  logic [1:0]         e6_carrier;
  logic [9:0]         e6_cell;
  logic [15:0]        e6_payload;
  logic signed [25:0] e6_product;
  logic [3:0]         e6_exponent;
  logic [15:0]        e6_updated_mean;
  logic [15:0]        e6_updated_dev;

  assign e6_load = e5_valid & advance;

  scd_clock_gate u_e6_gate (
    .clk         (clk),
    .enable      (e6_load),
    .test_enable (scan_en),
    .gclk        (e6_clk)
  );

  // Both updates stay between the old value and the target, so the sums
  // are taken modulo 2^16 without saturation.
  always_ff @(posedge e6_clk) begin
    e6_header       <= e5_header;
    e6_last         <= e5_last;
    e6_commit       <= e5_commit;
    e6_carrier      <= e5_carrier;
    e6_cell         <= e5_cell;
    e6_payload      <= e5_payload;
    e6_product      <= 26'(e5_difference * reciprocal_signed);
    e6_exponent     <= e5_exponent;
    e6_updated_mean <= 16'($signed({1'b0, e5_mean}) + mean_step);
    e6_updated_dev  <= 16'($signed({1'b0, e5_deviation}) + deviation_step);
  end

  // ---------------------------------------------------------------------------
  // E7: rounding shift and clamp
  // ---------------------------------------------------------------------------

  logic signed [25:0] rounded;
  logic signed [21:0] scaled;
  logic [7:0]         normalized;

  assign rounded = e6_product + (26'sd8 <<< e6_exponent);
  assign scaled  = 22'(rounded >>> ({1'b0, e6_exponent} + 5'd4));

  always_comb begin
    if (scaled > 22'sd127) begin
      normalized = 8'd255;
    end else if (scaled < -22'sd128) begin
      normalized = 8'd0;
    end else begin
      normalized = 8'(scaled + 22'sd128);
    end
  end

  logic e7_load;
  logic e7_clk;

  assign e7_load = e6_valid & advance;

  scd_clock_gate u_e7_gate (
    .clk         (clk),
    .enable      (e7_load),
    .test_enable (scan_en),
    .gclk        (e7_clk)
  );

  always_ff @(posedge e7_clk) begin
    e7_header  <= e6_header;
    e7_last    <= e6_last;
    e7_commit  <= e6_commit;
    e7_carrier <= e6_carrier;
    e7_cell    <= e6_cell;
    e7_payload <= e6_payload;
    e7_norm    <= normalized;
  end

  // ---------------------------------------------------------------------------
  // Pair channels: port A at E1, read register at E3, write register at E7
  // ---------------------------------------------------------------------------

  logic [3:0]  read_request;
  logic [3:0]  read_load;
  logic [3:0]  write_load;
  logic [31:0] init_word;

  always_comb begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_request[carrier] = e1_read & (e1_carrier == 2'(carrier));
      read_load[carrier]    = advance & e2_valid & ~e2_header & (e2_carrier == 2'(carrier));
      write_load[carrier]   = advance & e6_valid & ~e6_header & (e6_carrier == 2'(carrier));
    end
  end

  assign init_word = {init_dev, 16'h0000};

  scd_map_bank u_chan_c0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .read_request (read_request[0]),
    .read_cell    (e1_cell),
    .rd_en        (map_rd_en[1:0]),
    .rd_addr      (map_rd_addr[0*9 +: 9]),
    .rd_data      (map_rd_data[0*64 +: 64]),
    .read_load    (read_load[0]),
    .read_bank    (e2_cell[9]),
    .read_word    (read_word[0]),
    .write_load   (write_load[0]),
    .write_cell   (e6_cell),
    .write_data   ({e6_updated_dev, e6_updated_mean}),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .init_data    (init_word),
    .wr_en        (map_wr_en[1:0]),
    .wr_addr      (map_wr_addr[0*9 +: 9]),
    .wr_data      (map_wr_data[0*32 +: 32])
  );

  scd_map_bank u_chan_c1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .read_request (read_request[1]),
    .read_cell    (e1_cell),
    .rd_en        (map_rd_en[3:2]),
    .rd_addr      (map_rd_addr[1*9 +: 9]),
    .rd_data      (map_rd_data[1*64 +: 64]),
    .read_load    (read_load[1]),
    .read_bank    (e2_cell[9]),
    .read_word    (read_word[1]),
    .write_load   (write_load[1]),
    .write_cell   (e6_cell),
    .write_data   ({e6_updated_dev, e6_updated_mean}),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .init_data    (init_word),
    .wr_en        (map_wr_en[3:2]),
    .wr_addr      (map_wr_addr[1*9 +: 9]),
    .wr_data      (map_wr_data[1*32 +: 32])
  );

  scd_map_bank u_chan_c2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .read_request (read_request[2]),
    .read_cell    (e1_cell),
    .rd_en        (map_rd_en[5:4]),
    .rd_addr      (map_rd_addr[2*9 +: 9]),
    .rd_data      (map_rd_data[2*64 +: 64]),
    .read_load    (read_load[2]),
    .read_bank    (e2_cell[9]),
    .read_word    (read_word[2]),
    .write_load   (write_load[2]),
    .write_cell   (e6_cell),
    .write_data   ({e6_updated_dev, e6_updated_mean}),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .init_data    (init_word),
    .wr_en        (map_wr_en[5:4]),
    .wr_addr      (map_wr_addr[2*9 +: 9]),
    .wr_data      (map_wr_data[2*32 +: 32])
  );

  scd_map_bank u_chan_c3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .read_request (read_request[3]),
    .read_cell    (e1_cell),
    .rd_en        (map_rd_en[7:6]),
    .rd_addr      (map_rd_addr[3*9 +: 9]),
    .rd_data      (map_rd_data[3*64 +: 64]),
    .read_load    (read_load[3]),
    .read_bank    (e2_cell[9]),
    .read_word    (read_word[3]),
    .write_load   (write_load[3]),
    .write_cell   (e6_cell),
    .write_data   ({e6_updated_dev, e6_updated_mean}),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .init_data    (init_word),
    .wr_en        (map_wr_en[7:6]),
    .wr_addr      (map_wr_addr[3*9 +: 9]),
    .wr_data      (map_wr_data[3*32 +: 32])
  );

endmodule
