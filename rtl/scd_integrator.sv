// =============================================================================
// scd_integrator.sv : scan-to-scan integrator, stages E10 to E17
// =============================================================================

module scd_integrator #(
  parameter int STAT_COUNT = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,

  input  logic                    cfg_apply,
  input  logic [STAT_COUNT*5-1:0] stg_stat_rank,
  input  logic [STAT_COUNT*8-1:0] stg_weight,
  input  logic [4:0]              stg_out_shift,
  input  logic [7:0]              stg_threshold,

  input  logic                    e9_valid,
  input  logic                    e9_header,
  input  logic                    e9_last,
  input  logic                    e9_commit,
  input  logic [15:0]             e9_payload,
  input  logic [7:0]              e9_value,

  input  logic                    hist_open,
  input  logic                    hist_in_valid,
  output logic                    hist_in_ready,
  input  logic [127:0]            hist_in_data,

  output logic                    hist_out_valid,
  input  logic                    hist_out_ready,
  output logic [127:0]            hist_out_data,

  output logic                    vid_out_valid,
  input  logic                    vid_out_ready,
  output logic                    vid_out_header,
  output logic                    vid_out_last,
  output logic [15:0]             vid_out_data,

  output logic                    vid_out_room,
  output logic                    hist_out_room,
  output logic                    hist_in_avail,
  output logic                    detect_count_inc
);

  localparam int VALUE_COUNT = 17;
  localparam int PAIR_COUNT  = VALUE_COUNT * (VALUE_COUNT - 1) / 2;
  localparam int GROUP_COUNT = (STAT_COUNT + 3) / 4;

  // Compare bit of values i < j
  function automatic int pair_index(input int i, input int j);
    return i * (2 * VALUE_COUNT - i - 1) / 2 + j - i - 1;
  endfunction

  // Population count
  function automatic logic [4:0] count_ones(input logic [VALUE_COUNT-2:0] bits);
    logic [4:0] count;
    count = '0;
    for (int k = 0; k < VALUE_COUNT - 1; k++) begin
      count = count + {4'd0, bits[k]};
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // History buffers
  // ---------------------------------------------------------------------------

  logic         hist_in_write;
  logic         hist_in_full;
  logic         hist_take;
  logic         hist_out_full;
  logic [127:0] hist_head;

  assign hist_in_write = hist_in_valid & hist_in_ready;
  assign hist_in_ready = hist_open & ~hist_in_full;

  // Cell beat leaving E9
  assign hist_take = advance & e9_valid & ~e9_header;

  scd_integrator_buffer #(
    .WIDTH (128)
  ) u_hist_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (hist_in_write),
    .in_data   (hist_in_data),
    .out_valid (hist_in_avail),
    .out_ready (hist_take),
    .out_data  (hist_head),
    .full      (hist_in_full)
  );

  scd_integrator_buffer #(
    .WIDTH (128)
  ) u_hist_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (hist_take),
    .in_data   ({hist_head[119:0], e9_value}),
    .out_valid (hist_out_valid),
    .out_ready (hist_out_ready),
    .out_data  (hist_out_data),
    .full      (hist_out_full)
  );

  assign hist_out_room = ~hist_out_full;

  history_present : assert property (@(posedge clk) !(hist_take && !hist_in_avail));

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  logic e10_valid;
  logic e11_valid;
  logic e12_valid;
  logic e13_valid;
  logic e14_valid;
  logic e15_valid;
  logic e16_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e10_valid <= 1'b0;
      e11_valid <= 1'b0;
      e12_valid <= 1'b0;
      e13_valid <= 1'b0;
      e14_valid <= 1'b0;
      e15_valid <= 1'b0;
      e16_valid <= 1'b0;
    end else if (advance) begin
      e10_valid <= e9_valid;
      e11_valid <= e10_valid;
      e12_valid <= e11_valid;
      e13_valid <= e12_valid;
      e14_valid <= e13_valid;
      e15_valid <= e14_valid;
      e16_valid <= e15_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Active configuration
  // ---------------------------------------------------------------------------

  logic                       rank_load;
  logic                       weight_load;
  logic                       output_load;
  logic                       rank_clk;
  logic                       weight_clk;
  logic                       output_clk;
  logic [STAT_COUNT-1:0][4:0] act_rank;
  logic [STAT_COUNT-1:0][7:0] act_weight;
  logic [4:0]                 act_out_shift;
  logic [7:0]                 act_threshold;

  logic                       e11_header;
  logic                       e11_commit;
  logic                       e12_header;
  logic                       e12_commit;
  logic                       e15_header;
  logic                       e15_commit;

  // A field loads as the flagged header enters the stage before the one that
  // uses it, so the beat ahead of the header still sees the old value.
  assign rank_load   = cfg_apply | (advance & e11_valid & e11_header & e11_commit);
  assign weight_load = cfg_apply | (advance & e12_valid & e12_header & e12_commit);
  assign output_load = cfg_apply | (advance & e15_valid & e15_header & e15_commit);

  scd_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank_load),
    .test_enable (scan_en),
    .gclk        (rank_clk)
  );

  scd_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  scd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAT_COUNT; s++) begin
        act_rank[s] <= (2 * s + 1 < 16) ? 5'(2 * s + 1) : 5'd16;
      end
    end else begin
      act_rank <= stg_stat_rank;
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAT_COUNT; s++) begin
        act_weight[s] <= 8'd16;
      end
    end else begin
      act_weight <= stg_weight;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_out_shift <= 5'd7;
      act_threshold <= 8'd160;
    end else begin
      act_out_shift <= stg_out_shift;
      act_threshold <= stg_threshold;
    end
  end

  // ---------------------------------------------------------------------------
  // E10: join with the history word
  // ---------------------------------------------------------------------------

  logic                        e10_load;
  logic                        e10_clk;
  logic                        e10_header;
  logic                        e10_last;
  logic                        e10_commit;
  logic [15:0]                 e10_payload;
  logic [VALUE_COUNT-1:0][7:0] e10_value;

  assign e10_load = advance & e9_valid;

  scd_clock_gate u_e10_gate (
    .clk         (clk),
    .enable      (e10_load),
    .test_enable (scan_en),
    .gclk        (e10_clk)
  );

  always_ff @(posedge e10_clk) begin
    e10_header  <= e9_header;
    e10_last    <= e9_last;
    e10_commit  <= e9_commit;
    e10_payload <= e9_payload;
    e10_value   <= {hist_head, e9_value};
  end

  // ---------------------------------------------------------------------------
  // E11: pairwise compares
  // ---------------------------------------------------------------------------

  logic                        e11_load;
  logic                        e11_clk;
  logic                        e11_last;
  logic [15:0]                 e11_payload;
  logic [VALUE_COUNT-1:0][7:0] e11_value;
  logic [PAIR_COUNT-1:0]       e11_less;

  assign e11_load = advance & e10_valid;

  scd_clock_gate u_e11_gate (
    .clk         (clk),
    .enable      (e11_load),
    .test_enable (scan_en),
    .gclk        (e11_clk)
  );

  // Bit (i, j) is set where v(j) < v(i)
  always_ff @(posedge e11_clk) begin
    e11_header  <= e10_header;
    e11_last    <= e10_last;
    e11_commit  <= e10_commit;
    e11_payload <= e10_payload;
    e11_value   <= e10_value;
    for (int i = 0; i < VALUE_COUNT; i++) begin
      for (int j = i + 1; j < VALUE_COUNT; j++) begin
        e11_less[pair_index(i, j)] <= e10_value[j] < e10_value[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E12: ranks by counting
  // ---------------------------------------------------------------------------

  logic [VALUE_COUNT-1:0][VALUE_COUNT-2:0] rank_votes;
  logic [VALUE_COUNT-1:0][4:0]             rank_count;

  // Smaller values count, and so do equal values with a lower index
  always_comb begin
    for (int i = 0; i < VALUE_COUNT; i++) begin
      for (int j = 0; j < i; j++) begin
        rank_votes[i][j] = ~e11_less[pair_index(j, i)];
      end
      for (int j = i + 1; j < VALUE_COUNT; j++) begin
        rank_votes[i][j - 1] = e11_less[pair_index(i, j)];
      end
      rank_count[i] = count_ones(rank_votes[i]);
    end
  end

  logic                                          e12_load;
  logic                                          e12_clk;
  logic                                          e12_last;
  logic [15:0]                                   e12_payload;
  logic [GROUP_COUNT-1:0][VALUE_COUNT-1:0][7:0]  e12_value;
  logic [GROUP_COUNT-1:0][VALUE_COUNT-1:0][4:0]  e12_rank;

  assign e12_load = advance & e11_valid;

  scd_clock_gate u_e12_gate (
    .clk         (clk),
    .enable      (e12_load),
    .test_enable (scan_en),
    .gclk        (e12_clk)
  );

  // One copy of values and ranks for each group of four selectors, placed
  // beside its group. Synthesis must keep the copies apart.
  always_ff @(posedge e12_clk) begin
    e12_header  <= e11_header;
    e12_last    <= e11_last;
    e12_commit  <= e11_commit;
    e12_payload <= e11_payload;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      e12_value[g] <= e11_value;
      e12_rank[g]  <= rank_count;
    end
  end

  // ---------------------------------------------------------------------------
  // E13: statistics by rank match
  // ---------------------------------------------------------------------------

  logic [STAT_COUNT-1:0][7:0] stat_pick;

  // The ranks are a permutation of 0 to 16, so at most one value matches, and
  // none where RANK_s is above 16
  for (genvar s = 0; s < STAT_COUNT; s++) begin : g_select
    logic [7:0] pick;

    always_comb begin
      pick = '0;
      for (int i = 0; i < VALUE_COUNT; i++) begin
        if (e12_rank[s / 4][i] == act_rank[s]) begin
          pick = pick | e12_value[s / 4][i];
        end
      end
    end

    assign stat_pick[s] = pick;
  end

  logic                       e13_load;
  logic                       e13_clk;
  logic                       e13_header;
  logic                       e13_last;
  logic                       e13_commit;
  logic [15:0]                e13_payload;
  logic [STAT_COUNT-1:0][7:0] e13_stat;

  assign e13_load = advance & e12_valid;

  scd_clock_gate u_e13_gate (
    .clk         (clk),
    .enable      (e13_load),
    .test_enable (scan_en),
    .gclk        (e13_clk)
  );

  always_ff @(posedge e13_clk) begin
    e13_header  <= e12_header;
    e13_last    <= e12_last;
    e13_commit  <= e12_commit;
    e13_payload <= e12_payload;
    e13_stat    <= stat_pick;
  end

  // ---------------------------------------------------------------------------
  // E14: weight products
  // ---------------------------------------------------------------------------

  logic signed [15:0] product [STAT_COUNT];

  for (genvar s = 0; s < STAT_COUNT; s++) begin : g_product
    logic signed [8:0] stat;
    logic signed [7:0] weight;

    assign stat       = {1'b0, e13_stat[s]};
    assign weight     = act_weight[s];
    assign product[s] = stat * weight;
  end

  logic               e14_load;
  logic               e14_clk;
  logic               e14_header;
  logic               e14_last;
  logic               e14_commit;
  logic [15:0]        e14_payload;
  logic signed [15:0] e14_product [STAT_COUNT];

  assign e14_load = advance & e13_valid;

  scd_clock_gate u_e14_gate (
    .clk         (clk),
    .enable      (e14_load),
    .test_enable (scan_en),
    .gclk        (e14_clk)
  );

  always_ff @(posedge e14_clk) begin
    e14_header  <= e13_header;
    e14_last    <= e13_last;
    e14_commit  <= e13_commit;
    e14_payload <= e13_payload;
    e14_product <= product;
  end

  // ---------------------------------------------------------------------------
  // E15: partial sums of four products
  // ---------------------------------------------------------------------------

  logic signed [17:0] partial [GROUP_COUNT];

  for (genvar g = 0; g < GROUP_COUNT; g++) begin : g_partial
    localparam int FIRST = 4 * g;
    localparam int LAST  = (4 * g + 3 < STAT_COUNT) ? 4 * g + 3 : STAT_COUNT - 1;

    logic signed [17:0] sum;

    always_comb begin
      sum = '0;
      for (int s = FIRST; s <= LAST; s++) begin
        sum = sum + 18'(e14_product[s]);
      end
    end

    assign partial[g] = sum;
  end

  logic               e15_load;
  logic               e15_clk;
  logic               e15_last;
  logic [15:0]        e15_payload;
  logic signed [17:0] e15_partial [GROUP_COUNT];

  assign e15_load = advance & e14_valid;

  scd_clock_gate u_e15_gate (
    .clk         (clk),
    .enable      (e15_load),
    .test_enable (scan_en),
    .gclk        (e15_clk)
  );

  always_ff @(posedge e15_clk) begin
    e15_header  <= e14_header;
    e15_last    <= e14_last;
    e15_commit  <= e14_commit;
    e15_payload <= e14_payload;
    e15_partial <= partial;
  end

  // ---------------------------------------------------------------------------
  // E16: sum
  // ---------------------------------------------------------------------------

  logic signed [21:0] total;

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      total = total + 22'(e15_partial[g]);
    end
  end

  logic               e16_load;
  logic               e16_clk;
  logic               e16_header;
  logic               e16_last;
  logic [15:0]        e16_payload;
  logic signed [21:0] e16_sum;

  assign e16_load = advance & e15_valid;

  scd_clock_gate u_e16_gate (
    .clk         (clk),
    .enable      (e16_load),
    .test_enable (scan_en),
    .gclk        (e16_clk)
  );

  always_ff @(posedge e16_clk) begin
    e16_header  <= e15_header;
    e16_last    <= e15_last;
    e16_payload <= e15_payload;
    e16_sum     <= total;
  end

  // ---------------------------------------------------------------------------
  // E17: saturation, threshold and the vid_out buffer
  // ---------------------------------------------------------------------------

  logic signed [21:0] sum_shifted;
  logic [7:0]         video;
  logic               detect;
  logic               detect_kept;
  logic               vid_write;
  logic               vid_out_full;
  logic [17:0]        vid_word;
  logic [17:0]        vid_out_word;

  assign sum_shifted = e16_sum >>> act_out_shift;

  always_comb begin
    if (sum_shifted[21]) begin
      video = 8'd0;
    end else if (|sum_shifted[20:8]) begin
      video = 8'd255;
    end else begin
      video = sum_shifted[7:0];
    end
  end

  assign detect    = video >= act_threshold;

  // The scan converter writes its end-of-sweep marker over the last cell, so
  // that cell never carries a detection (Specification, section 11, the
  // release 1.3 rule).
  assign detect_kept = detect & ~e16_last;

  assign vid_word  = e16_header ? {1'b1, e16_last, e16_payload} : {1'b0, e16_last, 7'd0, detect_kept, video};
  assign vid_write = advance & e16_valid;

  scd_integrator_buffer #(
    .WIDTH (18)
  ) u_vid_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (vid_write),
    .in_data   (vid_word),
    .out_valid (vid_out_valid),
    .out_ready (vid_out_ready),
    .out_data  (vid_out_word),
    .full      (vid_out_full)
  );

  assign vid_out_header   = vid_out_word[17];
  assign vid_out_last     = vid_out_word[16];
  assign vid_out_data     = vid_out_word[15:0];
  assign vid_out_room     = ~vid_out_full;
  assign detect_count_inc = vid_write & ~e16_header & detect_kept;

endmodule
