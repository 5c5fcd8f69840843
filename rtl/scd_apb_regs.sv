// =============================================================================
// scd_apb_regs.sv : APB registers, configuration copy, counters
// =============================================================================

module scd_apb_regs #(
  parameter int STAT_COUNT = 8
) (
  input  logic                    pclk,
  input  logic                    pclk_rst_n,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  // Byte address bits 1:0 and write data above bit 15 are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    clk,
  input  logic                    clk_rst_n,
  input  logic                    scan_en,

  output logic [3:0]              stg_mean_rate,
  output logic [3:0]              stg_dev_rate,
  output logic [15:0]             stg_init_dev,
  output logic [1:0]              stg_comb_rank,
  output logic [STAT_COUNT*5-1:0] stg_stat_rank,
  output logic [STAT_COUNT*8-1:0] stg_weight,
  output logic [4:0]              stg_out_shift,
  output logic [7:0]              stg_threshold,

  output logic                    cfg_pending,
  input  logic                    cfg_apply,
  input  logic                    cfg_taken,
  input  logic                    cfg_release,
  output logic                    reinit_request,
  input  logic                    init_busy,
  input  logic                    sweep_count_inc,
  input  logic                    frame_error_inc,
  input  logic                    detect_count_inc
);

  // ---------------------------------------------------------------------------
  // Register map, word offsets
  // ---------------------------------------------------------------------------

  localparam logic [9:0] ADDR_COMMAND      = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_PARAMS       = 10'h002;
  localparam logic [9:0] ADDR_MAP_RATES    = 10'h004;
  localparam logic [9:0] ADDR_INIT_DEV     = 10'h005;
  localparam logic [9:0] ADDR_COMB_RANK    = 10'h006;
  localparam logic [9:0] ADDR_OUTPUT       = 10'h007;
  localparam logic [9:0] ADDR_SWEEPS       = 10'h008;
  localparam logic [9:0] ADDR_FRAME_ERRORS = 10'h009;
  localparam logic [9:0] ADDR_DETECTIONS   = 10'h00a;
  localparam logic [9:0] ADDR_STAT         = 10'h040;

  localparam int COMMIT   = 0;
  localparam int REINIT   = 1;
  localparam int SNAPSHOT = 2;

  localparam logic [2:0] FETCH_COMMAND = 3'b001;

  // ---------------------------------------------------------------------------
  // Reset states and synchronizers
  // ---------------------------------------------------------------------------

  logic pclk_in_reset;
  logic clk_in_reset;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_in_reset <= 1'b1;
    end else begin
      pclk_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_in_reset <= 1'b1;
    end else begin
      clk_in_reset <= 1'b0;
    end
  end

  logic copy_req;
  logic copy_ack;
  logic fetch_req;

  logic copy_req_sync;
  logic pclk_reset_sync;
  logic copy_ack_sync;
  logic fetch_req_sync;
  logic clk_reset_sync;
  logic pending_sync;
  logic init_busy_sync;

  scd_sync u_copy_req_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (copy_req),
    .q     (copy_req_sync)
  );

  scd_sync u_pclk_reset_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (pclk_in_reset),
    .q     (pclk_reset_sync)
  );

  scd_sync u_copy_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (copy_ack),
    .q     (copy_ack_sync)
  );

  scd_sync u_fetch_req_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (fetch_req),
    .q     (fetch_req_sync)
  );

  scd_sync u_clk_reset_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (clk_in_reset),
    .q     (clk_reset_sync)
  );

  scd_sync u_pending_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (cfg_pending),
    .q     (pending_sync)
  );

  scd_sync u_init_busy_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (init_busy),
    .q     (init_busy_sync)
  );

  // ===========================================================================
  // pclk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [9:0]            word_addr;
  logic [STAT_COUNT-1:0] stat_hit;
  logic                  is_command;
  logic                  is_config;
  logic                  is_read_only;

  assign word_addr = apb_paddr[11:2];

  always_comb begin
    for (int s = 0; s < STAT_COUNT; s++) begin
      stat_hit[s] = (word_addr == ADDR_STAT + 10'(s));
    end
  end

  assign is_command   = (word_addr == ADDR_COMMAND);
  assign is_config    = (word_addr == ADDR_MAP_RATES) | (word_addr == ADDR_INIT_DEV)
                      | (word_addr == ADDR_COMB_RANK) | (word_addr == ADDR_OUTPUT)
                      | (|stat_hit);
  assign is_read_only = (word_addr == ADDR_STATUS) | (word_addr == ADDR_PARAMS)
                      | (word_addr == ADDR_SWEEPS) | (word_addr == ADDR_FRAME_ERRORS)
                      | (word_addr == ADDR_DETECTIONS);

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  logic       transfer_open;
  logic       write_done;
  logic       handshake_idle;
  logic       release_wait;
  logic       apb_owned;
  logic [2:0] command;
  logic       reject;
  logic [2:0] command_bits;
  logic       fetch_start;
  logic       command_start;
  logic       request_abandon;
  logic       handshake_done;
  logic       transfer_finish;
  logic       transfer_error;

  // A transfer is open from its setup cycle until the cycle that completes it
  assign transfer_open = apb_psel & ~(apb_penable & apb_pready);
  assign write_done    = apb_psel & apb_penable & apb_pready & apb_pwrite;

  assign handshake_idle = ~copy_req & ~release_wait;
  assign command_bits   = apb_pwdata[2:0];

  // A write completing at this edge keeps the copy back by one cycle
  assign fetch_start = handshake_idle & fetch_req_sync & ~clk_reset_sync & ~write_done;

  assign command_start = transfer_open & apb_pwrite & is_command & (|command_bits)
                       & handshake_idle & ~fetch_start & ~clk_reset_sync;

  assign request_abandon = copy_req & clk_reset_sync;
  assign handshake_done  = release_wait & ~copy_ack_sync;

  always_comb begin
    transfer_finish = 1'b0;
    transfer_error  = 1'b0;
    if (transfer_open) begin
      if (!apb_pwrite) begin
        transfer_finish = 1'b1;
        transfer_error  = ~(is_command | is_config | is_read_only);
      end else if (!(is_command | is_config)) begin
        transfer_finish = 1'b1;
        transfer_error  = 1'b1;
      end else if (handshake_idle && !fetch_start && !command_start) begin
        transfer_finish = 1'b1;
        transfer_error  = is_command & (|command_bits);
      end
    end
    if (apb_owned && request_abandon) begin
      transfer_finish = 1'b1;
      transfer_error  = 1'b1;
    end else if (apb_owned && handshake_done) begin
      transfer_finish = 1'b1;
      transfer_error  = reject;
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= transfer_finish;
      apb_pslverr <= transfer_finish & transfer_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Copy handshake, pclk side
  // ---------------------------------------------------------------------------

  logic copy_reject;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      copy_req     <= 1'b0;
      release_wait <= 1'b0;
      apb_owned    <= 1'b0;
      command      <= 3'd0;
      reject       <= 1'b0;
    end else begin
      if (fetch_start) begin
        copy_req  <= 1'b1;
        apb_owned <= 1'b0;
        command   <= FETCH_COMMAND;
      end else if (command_start) begin
        copy_req  <= 1'b1;
        apb_owned <= 1'b1;
        command   <= command_bits;
      end else if (request_abandon) begin
        copy_req <= 1'b0;
      end else if (copy_req && copy_ack_sync) begin
        copy_req     <= 1'b0;
        release_wait <= 1'b1;
        reject       <= copy_reject;
      end else if (handshake_done) begin
        release_wait <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  // Gated registers with a reset value also clock while their domain is in
  // reset, so the reset takes effect in simulation even where the reset net
  // starts low and never falls.
  logic                  pclk_reset_load;
  logic                  map_rates_load;
  logic                  init_dev_load;
  logic                  comb_rank_load;
  logic                  output_load;
  logic [STAT_COUNT-1:0] stat_load;

  assign pclk_reset_load = ~pclk_rst_n;

  assign map_rates_load = (write_done & (word_addr == ADDR_MAP_RATES)) | pclk_reset_load;
  assign init_dev_load  = (write_done & (word_addr == ADDR_INIT_DEV)) | pclk_reset_load;
  assign comb_rank_load = (write_done & (word_addr == ADDR_COMB_RANK)) | pclk_reset_load;
  assign output_load    = (write_done & (word_addr == ADDR_OUTPUT)) | pclk_reset_load;
  assign stat_load      = ({STAT_COUNT{write_done}} & stat_hit) | {STAT_COUNT{pclk_reset_load}};

  logic       map_rates_clk;
  logic       init_dev_clk;
  logic       comb_rank_clk;
  logic       output_clk;
  logic [3:0] shadow_mean_rate;
  logic [3:0] shadow_dev_rate;
  logic [15:0] shadow_init_dev;
  logic [1:0] shadow_comb_rank;
  logic [4:0] shadow_out_shift;
  logic [7:0] shadow_threshold;

  scd_clock_gate u_map_rates_gate (
    .clk         (pclk),
    .enable      (map_rates_load),
    .test_enable (scan_en),
    .gclk        (map_rates_clk)
  );

  scd_clock_gate u_init_dev_gate (
    .clk         (pclk),
    .enable      (init_dev_load),
    .test_enable (scan_en),
    .gclk        (init_dev_clk)
  );

  scd_clock_gate u_comb_rank_gate (
    .clk         (pclk),
    .enable      (comb_rank_load),
    .test_enable (scan_en),
    .gclk        (comb_rank_clk)
  );

  scd_clock_gate u_output_gate (
    .clk         (pclk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge map_rates_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      shadow_mean_rate <= 4'd4;
      shadow_dev_rate  <= 4'd4;
    end else begin
      shadow_mean_rate <= apb_pwdata[3:0];
      shadow_dev_rate  <= apb_pwdata[7:4];
    end
  end

  always_ff @(posedge init_dev_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      shadow_init_dev <= 16'h0100;
    end else begin
      shadow_init_dev <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge comb_rank_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      shadow_comb_rank <= 2'd1;
    end else begin
      shadow_comb_rank <= apb_pwdata[1:0];
    end
  end

  always_ff @(posedge output_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      shadow_out_shift <= 5'd7;
      shadow_threshold <= 8'd160;
    end else begin
      shadow_out_shift <= apb_pwdata[4:0];
      shadow_threshold <= apb_pwdata[15:8];
    end
  end

  logic [STAT_COUNT-1:0][4:0] shadow_stat_rank;
  logic [STAT_COUNT-1:0][7:0] shadow_weight;

  for (genvar s = 0; s < STAT_COUNT; s++) begin : g_stat
    localparam logic [4:0] RANK_RESET = (2 * s + 1 > 16) ? 5'd16 : 5'(2 * s + 1);

    logic       stat_clk;
    logic [4:0] rank;
    logic [7:0] weight;

    scd_clock_gate u_stat_gate (
      .clk         (pclk),
      .enable      (stat_load[s]),
      .test_enable (scan_en),
      .gclk        (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        rank   <= RANK_RESET;
        weight <= 8'd16;
      end else begin
        rank   <= apb_pwdata[4:0];
        weight <= apb_pwdata[15:8];
      end
    end

    assign shadow_stat_rank[s] = rank;
    assign shadow_weight[s]    = weight;
  end

  // ---------------------------------------------------------------------------
  // Status and counter copies
  // ---------------------------------------------------------------------------

  logic        shadow_stale;
  logic        snapshot_take;
  logic        copy_clk;
  logic [31:0] sweep_snapshot;
  logic [31:0] frame_error_snapshot;
  logic [31:0] detect_snapshot;
  logic [31:0] sweep_copy;
  logic [31:0] frame_error_copy;
  logic [31:0] detect_copy;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      shadow_stale <= 1'b1;
    end else if (handshake_done && command[COMMIT] && !reject) begin
      shadow_stale <= 1'b0;
    end
  end

  // While the clk domain is seen in reset its snapshots are held at 0, so
  // loading them then clears the copies.
  assign snapshot_take = (handshake_done & command[SNAPSHOT] & ~reject) | clk_reset_sync
                       | pclk_reset_load;

  scd_clock_gate u_snapshot_copy_gate (
    .clk         (pclk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      sweep_copy       <= 32'd0;
      frame_error_copy <= 32'd0;
      detect_copy      <= 32'd0;
    end else begin
      sweep_copy       <= sweep_snapshot;
      frame_error_copy <= frame_error_snapshot;
      detect_copy      <= detect_snapshot;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic        read_load;
  logic        read_clk;
  logic [31:0] read_data;

  assign read_load = (transfer_open & ~apb_pwrite) | pclk_reset_load;

  always_comb begin
    read_data = 32'd0;
    case (word_addr)
      ADDR_STATUS:       read_data[3:0]  = {init_busy_sync, clk_reset_sync, shadow_stale, pending_sync};
      ADDR_PARAMS:       read_data[4:0]  = 5'(STAT_COUNT);
      ADDR_MAP_RATES:    read_data[7:0]  = {shadow_dev_rate, shadow_mean_rate};
      ADDR_INIT_DEV:     read_data[15:0] = shadow_init_dev;
      ADDR_COMB_RANK:    read_data[1:0]  = shadow_comb_rank;
      ADDR_OUTPUT:       read_data[15:0] = {shadow_threshold, 3'd0, shadow_out_shift};
      ADDR_SWEEPS:       read_data       = sweep_copy;
      ADDR_FRAME_ERRORS: read_data       = frame_error_copy;
      ADDR_DETECTIONS:   read_data       = detect_copy;
      default: begin
        for (int s = 0; s < STAT_COUNT; s++) begin
          if (stat_hit[s]) begin
            read_data[15:0] = {shadow_weight[s], 3'd0, shadow_stat_rank[s]};
          end
        end
      end
    endcase
  end

  scd_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= read_data;
    end
  end

  // ===========================================================================
  // clk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Copy handshake, clk side
  // ---------------------------------------------------------------------------

  logic       copy_wait;
  logic [1:0] wait_count;
  logic [2:0] copy_command;
  logic       copy_start;
  logic       copy_abort;
  logic       copy_carry;
  logic       staging_clk;

  assign copy_start = ~copy_wait & ~copy_ack & copy_req_sync & ~pclk_reset_sync;
  assign copy_abort = ~copy_req_sync | pclk_reset_sync;
  assign copy_carry = copy_wait & ~copy_abort & (wait_count == 2'd2) & ~copy_reject;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      copy_wait    <= 1'b0;
      wait_count   <= 2'd0;
      copy_ack     <= 1'b0;
      copy_reject  <= 1'b0;
      copy_command <= 3'd0;
    end else begin
      if (copy_start) begin
        copy_wait    <= 1'b1;
        wait_count   <= 2'd0;
        copy_reject  <= command[COMMIT] & cfg_pending;
        copy_command <= command;
      end else if (copy_wait) begin
        if (copy_abort) begin
          copy_wait <= 1'b0;
        end else if (wait_count == 2'd2) begin
          copy_wait <= 1'b0;
          copy_ack  <= 1'b1;
        end else begin
          wait_count <= wait_count + 2'd1;
        end
      end else if (copy_ack && copy_abort) begin
        copy_ack <= 1'b0;
      end
    end
  end

  // A pending set stays untouched, whatever the command
  scd_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (copy_start & ~cfg_pending),
    .test_enable (scan_en),
    .gclk        (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    stg_mean_rate <= shadow_mean_rate;
    stg_dev_rate  <= shadow_dev_rate;
    stg_init_dev  <= shadow_init_dev;
    stg_comb_rank <= shadow_comb_rank;
    stg_stat_rank <= shadow_stat_rank;
    stg_weight    <= shadow_weight;
    stg_out_shift <= shadow_out_shift;
    stg_threshold <= shadow_threshold;
  end

  // ---------------------------------------------------------------------------
  // Pending set, fetch request, re-initialization
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_pending    <= 1'b0;
      fetch_req      <= 1'b1;
      reinit_request <= 1'b0;
    end else begin
      if (copy_carry && copy_command[COMMIT]) begin
        cfg_pending <= 1'b1;
        fetch_req   <= 1'b0;
      end else if (cfg_apply || cfg_release) begin
        cfg_pending <= 1'b0;
      end
      reinit_request <= copy_carry & copy_command[REINIT];
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  taken_while_pending : assert property (@(posedge clk) disable iff (!clk_rst_n) !cfg_taken || cfg_pending);
  /* verilator lint_on SYNCASYNCNET */

  // ---------------------------------------------------------------------------
  // Counters and snapshots
  // ---------------------------------------------------------------------------

  logic        sweep_step;
  logic        frame_error_step;
  logic        detect_step;
  logic [31:0] sweep_count;
  logic [31:0] frame_error_count;
  logic [31:0] detect_count;
  logic        snapshot_clk;

  // The increments arrive late from the input port, so each counter steps
  // one cycle after its event. A snapshot cannot resolve that cycle.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sweep_step       <= 1'b0;
      frame_error_step <= 1'b0;
      detect_step      <= 1'b0;
    end else begin
      sweep_step       <= sweep_count_inc;
      frame_error_step <= frame_error_inc;
      detect_step      <= detect_count_inc;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sweep_count       <= 32'd0;
      frame_error_count <= 32'd0;
      detect_count      <= 32'd0;
    end else begin
      if (sweep_step) begin
        sweep_count <= sweep_count + 32'd1;
      end
      if (frame_error_step) begin
        frame_error_count <= frame_error_count + 32'd1;
      end
      if (detect_step) begin
        detect_count <= detect_count + 32'd1;
      end
    end
  end

  scd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((copy_carry & copy_command[SNAPSHOT]) | ~clk_rst_n),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sweep_snapshot       <= 32'd0;
      frame_error_snapshot <= 32'd0;
      detect_snapshot      <= 32'd0;
    end else begin
      sweep_snapshot       <= sweep_count;
      frame_error_snapshot <= frame_error_count;
      detect_snapshot      <= detect_count;
    end
  end

endmodule
