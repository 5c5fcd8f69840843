// =============================================================================
// scd_tb.sv : self-checking testbench of the decorrelator
// =============================================================================

`timescale 1ns/1ps

// =============================================================================
// Stimulus plan and random numbers
// =============================================================================

typedef struct {
  bit        header;
  bit        last;
  bit [15:0] data;
  int        gap;
} beat_t;

class scd_random;
  int unsigned rng_state;

  function new(int unsigned seed, int unsigned stream);
    reseed(seed, stream);
  endfunction

  function void reseed(int unsigned seed, int unsigned stream);
    rng_state = seed * 32'h9e37_79b9 + stream * 32'h6d2b_79f5 + 32'h1234_5677;
    if (rng_state == 0) rng_state = 1;
  endfunction

  function int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction
endclass

class scd_stimulus extends scd_random;
  beat_t beats [$];
  int    cells [$];
  bit    open;
  int    next_index;
  int    azimuth;
  int    scans [4];

  function new(int unsigned seed);
    super.new(seed, 0);
    open       = 0;
    next_index = 0;
    azimuth    = 0;
    foreach (scans[k]) scans[k] = 0;
  endfunction

  // Cells to come, framed as the block will frame them
  function void frame(beat_t beat);
    if (beat.header) begin
      open       = !beat.last;
      next_index = 0;
    end else if (open) begin
      if (next_index < 1024) cells.push_back(next_index);
      next_index++;
      if (beat.last) open = 0;
    end
  endfunction

  function void add_beat(bit header, bit last, bit [15:0] data, int gap = 0);
    beat_t beat;
    beat.header = header;
    beat.last   = last;
    beat.data   = data;
    beat.gap    = gap;
    beats.push_back(beat);
    frame(beat);
  endfunction

  function bit [15:0] sample(int carrier, int index);
    int level;
    int spread;
    int value;
    level  = 30000 - 12 * index + 700 * carrier + 150 * (scans[carrier] % 5);
    spread = 600 + 350 * (index % 9);
    value  = level + random_range(-spread, spread);
    if (index % 89 == 13 || index % 211 == 5) value += 9000 + random_range(0, 3000);
    if (chance(1)) value = chance(50) ? 0 : 65535;
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return 16'(value);
  endfunction

  function void header(int carrier, bit last = 0, int gap = 0);
    add_beat(1, last, {2'(carrier), 14'(azimuth)}, gap);
    azimuth++;
  endfunction

  function void cells_from(int carrier, int first, int count, bit last_flag = 1, int gap = 0);
    for (int i = 0; i < count; i++)
      add_beat(0, last_flag && i == count - 1, sample(carrier, first + i), i == 0 ? gap : 0);
  endfunction

  function void sweep(int carrier, int count, int gap = 0);
    header(carrier, count == 0, gap);
    cells_from(carrier, 0, count);
    scans[carrier]++;
  endfunction

  // rst_n closes the sweep, so the cells still to come are framed again
  function void replan(bit offered, beat_t offered_beat);
    cells.delete();
    open       = 0;
    next_index = 0;
    if (offered) frame(offered_beat);
    foreach (beats[i]) frame(beats[i]);
  endfunction
endclass

module scd_tb;

  import scd_model_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int     LATENCY       = 18;
  localparam int     INIT_CYCLES   = 512;
  localparam int     REINIT_SLACK  = 48;
  localparam int     FETCH_SLACK   = 400;
  localparam int     APB_LIMIT     = 400;
  localparam int     MAX_ERRORS    = 8;
  localparam int     STALL_LIMIT   = 20000;
  localparam real    PCLK_NS       = 20.0;
  localparam real    PCLK_START_NS = 3.3;
  localparam longint PCLK_PS       = 20000;
  localparam real    EDGE_NS       = 0.0011;
  localparam int     RELEASE_EDGE  = 16;
  localparam int     DECIDE_EDGE   = 3;
  localparam int     FIRST_OFFSET  = -4;
  localparam int     LAST_OFFSET   = 3;
  localparam int     PROBE_ROUNDS  = 3;

  localparam bit [11:0] ADDR_COMMAND      = 12'h000;
  localparam bit [11:0] ADDR_STATUS       = 12'h004;
  localparam bit [11:0] ADDR_PARAMS       = 12'h008;
  localparam bit [11:0] ADDR_MAP_RATES    = 12'h010;
  localparam bit [11:0] ADDR_INIT_DEV     = 12'h014;
  localparam bit [11:0] ADDR_COMB_RANK    = 12'h018;
  localparam bit [11:0] ADDR_OUTPUT       = 12'h01C;
  localparam bit [11:0] ADDR_SWEEPS       = 12'h020;
  localparam bit [11:0] ADDR_FRAME_ERRORS = 12'h024;
  localparam bit [11:0] ADDR_DETECTIONS   = 12'h028;
  localparam bit [11:0] ADDR_STAT         = 12'h100;

  localparam bit [31:0] CMD_COMMIT   = 32'h1;
  localparam bit [31:0] CMD_REINIT   = 32'h2;
  localparam bit [31:0] CMD_SNAPSHOT = 32'h4;

  localparam bit [31:0] ST_PENDING   = 32'h1;
  localparam bit [31:0] ST_STALE     = 32'h2;
  localparam bit [31:0] ST_CLK_RESET = 32'h4;
  localparam bit [31:0] ST_INIT_BUSY = 32'h8;

  // ===========================================================================
  // Ports of the block
  // ===========================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic         vid_in_valid;
  logic         vid_in_ready;
  logic         vid_in_header;
  logic         vid_in_last;
  logic [15:0]  vid_in_data;

  logic         hist_in_valid;
  logic         hist_in_ready;
  logic [127:0] hist_in_data;

  logic         hist_out_valid;
  logic         hist_out_ready;
  logic [127:0] hist_out_data;

  logic         vid_out_valid;
  logic         vid_out_ready;
  logic         vid_out_header;
  logic         vid_out_last;
  logic [15:0]  vid_out_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  scd_top dut (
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

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct {
    int  cycle;
    int  epoch;
    int  seq;
    int  index;
    int  carrier;
    int  sample;
    bit  readback;
  } accept_t;

  scd_scoreboard scoreboard;
  scd_stimulus   stim;
  scd_random     source_random;
  scd_random     fabric_random;
  scd_random     sink_random;
  scd_random     bus_random;
  scd_random     command_random;
  scd_cfg_t      shadow;

  string       test_name;
  int unsigned seed;
  int          errors;
  real         period_ns;
  real         reset_ns;
  real         watchdog_ns;
  int          cycle;

  // Stimulus
  bit          vid_fire;
  bit          vid_head_armed;
  int          vid_gap_left;
  int          vid_stall_percent;
  int          hist_return_cells [$];
  bit          hist_fire;
  int          hist_stall_percent;
  bit [127:0]  hist_store [CELLS];
  int          out_stall_percent;
  int          out_burst_max;
  int          vid_out_low_left;
  int          hist_out_low_left;
  bit          vid_out_hold;
  bit          hist_hold;

  // Framing as the block sees it
  bit          frame_open;
  int          frame_next;
  int          frame_carrier;
  int          last_accept [CELLS];

  // Ordering, latency and history timing
  bit          stall_free;
  int          epoch;
  int          beat_seq;
  int          output_seq;
  accept_t     beat_records [$];
  accept_t     cell_records [$];
  int          consume_at [$];
  int          hist_count;
  int          max_latency;
  int          accepted_beats;
  int          output_beats;
  int          last_progress;

  // Outputs held while not valid
  bit [17:0]   vid_out_held;
  bit [127:0]  hist_out_held;
  bit          vid_out_waiting;
  bit          hist_out_waiting;
  bit [17:0]   vid_out_offered;
  bit [127:0]  hist_out_offered;

  // Resets and initialization
  bit          reset_window;
  bit          clk_released;
  int          release_cycle;
  real         clk_reset_time;
  real         clk_release_time;
  real         pclk_reset_time;
  real         pclk_release_time;
  int          pclk_resets;
  bit          reinit_requested;
  bit          reinit_committed;
  bit          reinit_window;
  bit          reinit_optional;
  int          reinit_settle_cycle;
  bit          command_in_reset;
  int          low_run;
  real         init_done_time;
  int          ready_fall_cycle;
  int          init_end_cycle;

  // Commands and counters
  bit          apb_busy;
  int          apb_started;
  real         apb_setup_time;
  int          command_id;
  int          commits_ok;
  bit          set_outstanding;
  bit          set_certain;
  int          set_end_cycle;
  int          set_carrier_seq;
  int          set_idle_run;
  real         set_end_time;
  real         set_clear_time;
  bit          commit_in_flight;
  bit          stale_state;
  bit          stale_dirty;
  int          count_sweeps;
  int          count_frame_errors;
  int          count_detections;
  bit          snap_known;
  int          snap_low  [3];
  int          snap_high [3];

  bit          prdata_armed;
  bit [31:0]   prdata_held;
  int          prdata_cycles;

  int          checked_beats;
  int          checked_words;
  int          exact_latency;
  int          exact_ready;
  int          commits_rejected;
  int          initializations;
  int          status_reads;
  int          counter_reads;
  int          headers_seen;
  int          cells_seen;
  int          last_cell_index;
  int          set_start_headers;
  bit          apb_quiet;
  bit          checks_armed;

  // Last cells of sweeps
  int          last_cell_videos [$];
  int          planned_last_videos [$];
  int          level_weight;
  int          level_shift;
  int          detection_checks;
  int          cleared_checks;
  int          cleared_at_check;
  bit          open_cell_seen;
  bit          open_cell_flag;
  int          cut_cells;
  int          cut_cells_flagged;

  // Pipeline tracked by beat number, 0 for a bubble
  int          input_seqs [$];
  int          input_cells [$];
  int          stage_seqs [17];
  int          stage_cells [17];
  int          vid_out_seqs [$];
  int          hist_in_words;
  int          hist_out_words;
  int          incoming_seq;
  int          incoming_cell;
  bit          stall_made;
  int          tracked_cycles;
  int          tracked_beats;

  // Map words read back after an initialization
  bit          readback_armed;
  bit [15:0]   readback_dev;
  scd_cfg_t    readback_cfg;
  bit [31:0]   readback_map   [CARRIERS][CELLS];
  bit [31:0]   readback_comb  [CELLS];
  bit          readback_seen  [CARRIERS][CELLS];
  bit          readback_wrong [CARRIERS][CELLS];
  int          readback_words;
  int          e5_offsets [int];

  // Flagged header and its hold
  int          cells_taken;
  int          words_taken;
  int          flag_seq;
  int          flag_cells;
  int          flag_accept;
  int          flag_release;
  bit          hold_armed;
  int          hold_stage;
  int          hold_from_seq;
  int          hold_stage_seen;
  int          hold_cycles;
  int          holds_taken;
  int          longest_hold;

  // Deciding edge of the last COMMAND
  real         clk_edge_ns;
  real         clk_step_ns;
  real         pclk_edge_ns;
  real         setup_end_ns;
  int          setup_edges;
  int          decide_cycle;
  bit          decide_ambiguous;
  int          probe_count [int];
  int          probes_ambiguous;

  // ===========================================================================
  // Messages, random numbers, watchdog
  // ===========================================================================

  function automatic void finish_run();
    $display("%s: %0d beats and %0d history words checked, %0d at exact latency, vid_in_ready exact on %0d cycles",
             test_name, checked_beats, checked_words, exact_latency, exact_ready);
    $display("%s: %0d commits accepted, %0d rejected, %0d initializations, %0d status and %0d counter reads, %0d model forks, %0d states at most",
             test_name, commits_ok, commits_rejected, initializations, status_reads, counter_reads,
             scoreboard.forks, scoreboard.widest);
    $display("%s: apb_prdata checked on %0d pclk cycles", test_name, prdata_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t] MISMATCH %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  initial begin
    watchdog_ns = 3.0e6;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail("watchdog expired");
        finish_run();
      end
    end
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  int clk_period_ps;
  int clk_high_ps;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;
    clk = 1'b0;
    forever begin
      #((clk_period_ps - clk_high_ps) / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START_NS);
    forever begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
    end
  end

  // ===========================================================================
  // Register map of the bench
  // ===========================================================================

  function automatic bit [31:0] config_register(scd_cfg_t cfg, bit [11:0] addr);
    int s;
    case (addr & 12'hffc)
      ADDR_MAP_RATES: return {24'd0, cfg.dev_rate, cfg.mean_rate};
      ADDR_INIT_DEV:  return {16'd0, cfg.init_dev};
      ADDR_COMB_RANK: return {30'd0, cfg.comb_rank};
      ADDR_OUTPUT:    return {16'd0, cfg.threshold, 3'd0, cfg.out_shift};
      default: begin
        s = int'((addr & 12'hffc) - ADDR_STAT) / 4;
        return {16'd0, cfg.weight[s], 3'd0, cfg.stat_rank[s]};
      end
    endcase
  endfunction

  function automatic bit is_config_register(bit [11:0] addr);
    bit [11:0] word = addr & 12'hffc;
    if (word inside {ADDR_MAP_RATES, ADDR_INIT_DEV, ADDR_COMB_RANK, ADDR_OUTPUT}) return 1;
    return word >= ADDR_STAT && word < ADDR_STAT + 4 * stat_count;
  endfunction

  function automatic void shadow_write(bit [11:0] addr, bit [31:0] data);
    int s;
    case (addr & 12'hffc)
      ADDR_MAP_RATES: begin
        shadow.mean_rate = data[3:0];
        shadow.dev_rate  = data[7:4];
      end
      ADDR_INIT_DEV:  shadow.init_dev  = data[15:0];
      ADDR_COMB_RANK: shadow.comb_rank = data[1:0];
      ADDR_OUTPUT: begin
        shadow.out_shift = data[4:0];
        shadow.threshold = data[15:8];
      end
      default: begin
        s = int'((addr & 12'hffc) - ADDR_STAT) / 4;
        shadow.stat_rank[s] = data[4:0];
        shadow.weight[s]    = data[15:8];
      end
    endcase
  endfunction

  function automatic bit [11:0] stat_address(int s);
    return ADDR_STAT + 12'(4 * s);
  endfunction

  function automatic scd_cfg_t random_config(scd_random gen);
    scd_cfg_t cfg;
    cfg = reset_config();
    cfg.mean_rate = 4'(gen.chance(80) ? gen.random_range(1, 6) : gen.random_range(0, 15));
    cfg.dev_rate  = 4'(gen.chance(80) ? gen.random_range(1, 6) : gen.random_range(0, 15));
    cfg.init_dev  = 16'(gen.random_range(1, 65535));
    cfg.init_dev  = gen.chance(10) ? 16'd0 : cfg.init_dev >> gen.random_range(0, 12);
    cfg.comb_rank = 2'(gen.random_range(0, 3));
    cfg.out_shift = 5'(gen.chance(85) ? gen.random_range(3, 9) : gen.random_range(0, 31));
    cfg.threshold = 8'(gen.random_range(40, 255));
    for (int s = 0; s < stat_count; s++) begin
      cfg.stat_rank[s] = 5'(gen.chance(90) ? gen.random_range(0, 16) : gen.random_range(17, 31));
      cfg.weight[s]    = 8'(gen.chance(70) ? gen.random_range(0, 40) : gen.random_range(-128, 127));
    end
    return cfg;
  endfunction

  // ===========================================================================
  // Video source, history fabric and sinks
  // ===========================================================================

  // The word of the cell hold_stage - 9 beats behind the flagged header is
  // withheld, so that the pipeline stops when that cell reaches E9 with the
  // header in hold_stage (Specification 4.2). Only a header accepted after
  // the hold was armed counts, so the header of an earlier set is never held.
  function automatic bit word_withheld();
    if (!hold_armed || flag_seq <= hold_from_seq) return 0;
    if (words_taken != flag_cells + hold_stage - 10) return 0;
    if (stall_free) stall_made = 1;
    return 1;
  endfunction

  function automatic void replan_history();
    beat_t offered;
    offered.header = vid_in_header;
    offered.last   = vid_in_last;
    offered.data   = vid_in_data;
    offered.gap    = 0;
    hist_return_cells.delete();
    stim.replan(vid_in_valid && !vid_fire, offered);
    cells_taken = 0;
    words_taken = 0;
  endfunction

  always @(negedge clk) if (stim != null) begin
    beat_t beat;
    if (vid_fire) begin
      vid_in_valid = 1'b0;
      vid_fire     = 1'b0;
    end
    if (!vid_in_valid) begin
      vid_in_header = 1'(source_random.next_random());
      vid_in_last   = 1'(source_random.next_random());
      vid_in_data   = 16'(source_random.next_random());
      if (stim.beats.size() > 0) begin
        if (!vid_head_armed) begin
          vid_head_armed = 1;
          vid_gap_left   = stim.beats[0].gap;
        end
        if (vid_gap_left > 0) begin
          vid_gap_left--;
        end else if (vid_stall_percent == 0 || !source_random.chance(vid_stall_percent)) begin
          beat           = stim.beats.pop_front();
          vid_head_armed = 0;
          vid_in_valid   = 1'b1;
          vid_in_header  = beat.header;
          vid_in_last    = beat.last;
          vid_in_data    = beat.data;
        end
      end
    end
  end

  always @(negedge clk) if (stim != null) begin
    if (hist_fire) begin
      hist_in_valid = 1'b0;
      hist_fire     = 1'b0;
    end
    if (!hist_in_valid) begin
      for (int k = 0; k < 4; k++) hist_in_data[32*k +: 32] = fabric_random.next_random();
      if (stim.cells.size() > 0 && !hist_hold && !word_withheld()
          && (hist_stall_percent == 0 || !fabric_random.chance(hist_stall_percent))) begin
        hist_in_valid = 1'b1;
        hist_in_data  = hist_store[stim.cells[0]];
      end
    end
  end

  always @(negedge clk) if (stim != null) begin
    if (stall_free) begin
      vid_out_ready  = !vid_out_hold;
      hist_out_ready = 1'b1;
    end else begin
      if (vid_out_low_left == 0 && sink_random.chance(out_stall_percent)) vid_out_low_left = sink_random.random_range(1, out_burst_max);
      if (hist_out_low_left == 0 && sink_random.chance(out_stall_percent)) hist_out_low_left = sink_random.random_range(1, out_burst_max);
      vid_out_ready  = vid_out_low_left == 0 && !vid_out_hold;
      hist_out_ready = hist_out_low_left == 0;
      if (vid_out_low_left > 0) vid_out_low_left--;
      if (hist_out_low_left > 0) hist_out_low_left--;
    end
  end

  // ===========================================================================
  // Monitor
  // ===========================================================================

  function automatic void accept_beat();
    accept_t record;
    int      index;
    beat_seq++;
    record.cycle = cycle;
    record.epoch = epoch;
    record.seq      = beat_seq;
    record.index    = -1;
    record.readback = 0;
    if (reinit_committed)
      fail("beat accepted after the REINIT transfer completed and before the initialization");
    if (vid_in_header) begin
      count_sweeps++;
      if (frame_open) count_frame_errors++;
      frame_open    = !vid_in_last;
      frame_next    = 0;
      frame_carrier = int'(vid_in_data[15:14]);
      scoreboard.header(frame_carrier, vid_in_data, vid_in_last);
      beat_records.push_back(record);
      accepted_beats++;
      if (set_outstanding && set_carrier_seq < 0 && cycle > set_end_cycle) begin
        set_carrier_seq = beat_seq;
        flag_seq        = beat_seq;
        flag_cells      = cells_taken;
        flag_accept     = cycle;
        flag_release    = -1;
      end
      incoming_seq  = beat_seq;
      incoming_cell = -1;
      headers_seen++;
    end else if (!frame_open || frame_next >= CELLS) begin
      count_frame_errors++;
      if (frame_open && vid_in_last) frame_open = 0;
    end else begin
      index           = frame_next;
      frame_next++;
      record.index    = index;
      record.carrier  = frame_carrier;
      record.sample   = int'(vid_in_data);
      record.readback = readback_armed;
      last_accept[index] = cycle;
      scoreboard.cell_beat(frame_carrier, index, vid_in_data, vid_in_last);
      beat_records.push_back(record);
      cell_records.push_back(record);
      accepted_beats++;
      if (stall_free) consume_at.push_back(cycle + 10);
      if (vid_in_last) frame_open = 0;
      last_cell_index = index;
      cells_seen++;
      cells_taken++;
      incoming_seq  = beat_seq;
      incoming_cell = index;
    end
    vid_fire = 1'b1;
  endfunction

  function automatic void take_history_word();
    int index;
    if (stim.cells.size() == 0) begin
      fail("history word transferred with no cell planned");
      return;
    end
    index = stim.cells.pop_front();
    hist_return_cells.push_back(index);
    scoreboard.add_history(index, hist_in_data);
    hist_count++;
    words_taken++;
    hist_fire = 1'b1;
  endfunction

  function automatic void history_returned();
    bit [127:0] expected;
    accept_t    record;
    int         index;
    checked_words++;
    if (!scoreboard.check_history(hist_out_data, expected))
      fail($sformatf("hist_out word %0d: expected %032h, seen %032h",
                     output_seq, expected, hist_out_data));
    if (cell_records.size() == 0) begin
      fail("hist_out word with no cell accepted");
      return;
    end
    record = cell_records.pop_front();
    if (record.readback) readback_result(record, hist_out_data[7:0]);
    if (stall_free && !stall_made && record.epoch == epoch) begin
      if (cycle != record.cycle + 11)
        fail($sformatf("cell %0d returned its history %0d cycles after acceptance, expected 11",
                       record.index, cycle - record.cycle));
    end else if (cycle < record.cycle + 11) begin
      fail($sformatf("cell %0d returned its history after %0d cycles", record.index, cycle - record.cycle));
    end
    if (hist_return_cells.size() > 0) begin
      index = hist_return_cells.pop_front();
      hist_store[index] = hist_out_data;
    end
  endfunction

  function automatic void video_out();
    bit [17:0] seen;
    bit [17:0] expected;
    accept_t   record;
    int        latency;
    seen = {vid_out_header, vid_out_last, vid_out_data};
    checked_beats++;
    if (!scoreboard.check_video(seen, expected))
      fail($sformatf("vid_out beat %0d: expected header %0b last %0b data %04h, seen header %0b last %0b data %04h",
                     output_seq + 1, expected[17], expected[16], expected[15:0], seen[17], seen[16], seen[15:0]));
    if (beat_records.size() == 0) begin
      fail("vid_out beat with no beat accepted");
      return;
    end
    record  = beat_records.pop_front();
    latency = cycle - record.cycle;
    if (stall_free && !stall_made && record.epoch == epoch) begin
      exact_latency++;
      if (latency != LATENCY)
        fail($sformatf("beat %0d latency %0d cycles without stalls, expected %0d", record.seq, latency, LATENCY));
      if (latency > max_latency) max_latency = latency;
    end else if (latency < LATENCY) begin
      fail($sformatf("beat %0d latency %0d cycles, below %0d", record.seq, latency, LATENCY));
    end
    output_seq = record.seq;
    output_beats++;
    last_progress = cycle;
    if (!vid_out_header && vid_out_data[8]) count_detections++;

    // Last cells carry no flag
    if (!vid_out_header && vid_out_last) begin
      last_cell_videos.push_back(int'(vid_out_data[7:0]));
      if (vid_out_data[8])
        fail($sformatf("vid_out beat %0d, the last cell of its sweep, carries the detection flag", output_seq));
    end

    // Final cells of cut sweeps
    if (vid_out_header && open_cell_seen) begin
      cut_cells++;
      if (open_cell_flag) cut_cells_flagged++;
    end
    open_cell_seen = !vid_out_header && !vid_out_last;
    open_cell_flag = vid_out_data[8];
  endfunction

  function automatic void ready_rose(int run);
    if (reset_window && clk_released) begin
      if (cycle - release_cycle < INIT_CYCLES)
        fail($sformatf("vid_in_ready rose %0d cycles after rst_n, before the initialization", cycle - release_cycle));
      if (cycle - release_cycle > INIT_CYCLES + FETCH_SLACK)
        fail($sformatf("vid_in_ready rose %0d cycles after rst_n", cycle - release_cycle));
      reset_window   = 0;
      init_done_time = $realtime;
      snap_known     = 1;
      foreach (snap_low[i]) begin
        snap_low[i]  = 0;
        snap_high[i] = 0;
      end
      // presetn after the release of rst_n may leave the own copy answered
      // in clk but never completed in pclk, so SHADOW_STALE may stay set
      stale_state = 0;
      stale_dirty = pclk_reset_time > clk_release_time;
      scoreboard.reset_end();
      check_note();
    end else if (reinit_requested && run >= INIT_CYCLES) begin
      if (stall_free && run > INIT_CYCLES + REINIT_SLACK)
        fail($sformatf("re-initialization held vid_in_ready low for %0d cycles", run));
      reinit_requested = 0;
      reinit_committed = 0;
      reinit_window    = 0;
      init_done_time   = $realtime;
      init_end_cycle   = cycle;
      initializations++;
      scoreboard.reinit();
      check_note();
    end
  endfunction

  function automatic void check_ready_rules();
    bit interlock;
    bit exact;
    interlock = frame_open && frame_next < CELLS && last_accept[frame_next] >= cycle - 8;
    if (vid_in_ready === 1'b1 && interlock)
      fail($sformatf("vid_in_ready high while cell %0d was accepted %0d cycles ago",
                     frame_next, cycle - last_accept[frame_next]));
    exact = stall_free && !stall_made && !reset_window && !reinit_window && rst_n;
    if (exact) exact_ready++;
    if (exact && vid_in_ready !== !interlock)
      fail($sformatf("vid_in_ready %0b, expected %0b from the interlock rule (predicted cell %0d)",
                     vid_in_ready, !interlock, frame_open ? frame_next : -1));
    if (vid_in_ready !== 1'b1) begin
      if (low_run == 0) ready_fall_cycle = cycle;
      low_run++;
    end else begin
      if (low_run > 0) ready_rose(low_run);
      low_run = 0;
    end
    if (reset_window && (!clk_released || cycle - release_cycle < INIT_CYCLES) && hist_in_ready !== 1'b0)
      fail("hist_in_ready high during reset or initialization");
    if (stall_free && !stall_made && !reset_window && rst_n && hist_in_ready !== (hist_count < 2))
      fail($sformatf("hist_in_ready %0b with %0d words in the input buffer", hist_in_ready, hist_count));
  endfunction

  function automatic void check_scan_out();
    if (scan_out !== 9'd0) fail($sformatf("scan_out %03h in functional mode", scan_out));
  endfunction

  function automatic void check_held_outputs();
    bit [17:0] video;
    video = {vid_out_header, vid_out_last, vid_out_data};
    check_scan_out();
    if (!rst_n) begin
      if (vid_in_ready !== 1'b0 || hist_in_ready !== 1'b0 || vid_out_valid !== 1'b0 || hist_out_valid !== 1'b0)
        fail("stream handshake outputs not low in reset");
    end
    if (vid_out_waiting && (vid_out_valid !== 1'b1 || video !== vid_out_offered))
      fail("vid_out beat withdrawn or changed before it transferred");
    if (hist_out_waiting && (hist_out_valid !== 1'b1 || hist_out_data !== hist_out_offered))
      fail("hist_out word withdrawn or changed before it transferred");
    if (vid_out_valid === 1'b1) begin
      vid_out_held = video;
    end else if (video !== vid_out_held) begin
      fail($sformatf("vid_out outputs %05h while not valid, expected %05h held", video, vid_out_held));
    end
    if (hist_out_valid === 1'b1) begin
      hist_out_held = hist_out_data;
    end else if (hist_out_data !== hist_out_held) begin
      fail("hist_out_data changed while not valid");
    end
    vid_out_waiting  = vid_out_valid === 1'b1 && vid_out_ready !== 1'b1;
    hist_out_waiting = hist_out_valid === 1'b1 && hist_out_ready !== 1'b1;
    vid_out_offered  = video;
    hist_out_offered = hist_out_data;
  endfunction

  // ---------------------------------------------------------------------------
  // Pipeline tracking (Specification 4.2 and 4.4)
  // ---------------------------------------------------------------------------

  function automatic void clear_pipeline();
    input_seqs.delete();
    input_cells.delete();
    vid_out_seqs.delete();
    foreach (stage_seqs[k]) begin
      stage_seqs[k]  = 0;
      stage_cells[k] = -1;
    end
    hist_in_words  = 0;
    hist_out_words = 0;
    incoming_seq   = 0;
  endfunction

  // 0 in the input buffer, 1 to 16 in E1 to E16, 17 in the vid_out buffer,
  // 18 once it has left
  function automatic int stage_of(int seq);
    foreach (input_seqs[i]) if (input_seqs[i] == seq) return 0;
    for (int k = 1; k <= 16; k++) if (stage_seqs[k] == seq) return k;
    foreach (vid_out_seqs[i]) if (vid_out_seqs[i] == seq) return 17;
    return 18;
  endfunction

  function automatic bit pipeline_advance();
    return vid_out_seqs.size() < 2 && hist_out_words < 2 && (stage_cells[9] < 0 || hist_in_words > 0);
  endfunction

  // Interlock before acceptance
  function automatic bit predicted_hazard();
    if (!frame_open || frame_next >= CELLS) return 0;
    foreach (input_cells[i]) if (input_cells[i] == frame_next) return 1;
    for (int k = 1; k <= 7; k++) if (stage_cells[k] == frame_next) return 1;
    return 0;
  endfunction

  // Interlock at entry to E1
  function automatic bit head_blocked();
    if (input_cells.size() == 0 || input_cells[0] < 0) return 0;
    for (int k = 1; k <= 8; k++) if (stage_cells[k] == input_cells[0]) return 1;
    return 0;
  endfunction

  // A deliberate stall voids the stall-free rules of Ports and Registers 1.6
  // and 2.2 until the pipeline drains, so the ports are then compared with
  // the tracked pipeline in every cycle (Ports and Registers 1.2, 1.5, 2.1)
  function automatic void check_tracked_ports();
    bit ready;
    if (!stall_free || !stall_made || reset_window || reinit_window || !rst_n) return;
    tracked_cycles++;
    ready = input_seqs.size() < 2 && !predicted_hazard();
    if (vid_out_valid !== (vid_out_seqs.size() > 0))
      fail($sformatf("vid_out_valid %0b with %0d beats in the tracked vid_out buffer", vid_out_valid,
                     vid_out_seqs.size()));
    if (hist_out_valid !== (hist_out_words > 0))
      fail($sformatf("hist_out_valid %0b with %0d words in the tracked hist_out buffer", hist_out_valid,
                     hist_out_words));
    if (hist_in_ready !== (hist_in_words < 2))
      fail($sformatf("hist_in_ready %0b with %0d words in the tracked hist_in buffer", hist_in_ready,
                     hist_in_words));
    if (vid_in_ready !== ready)
      fail($sformatf("vid_in_ready %0b, expected %0b with %0d beats in the tracked input buffer", vid_in_ready,
                     ready, input_seqs.size()));
  endfunction

  function automatic void track_edge(bit vid_out_taken, bit hist_out_taken, bit hist_in_taken);
    bit advance = pipeline_advance();
    bit pop     = advance && input_seqs.size() > 0 && !head_blocked();
    if (!advance && hold_armed && flag_seq > hold_from_seq && stage_cells[9] >= 0 && hist_in_words == 0) begin
      hold_cycles++;
      if (hold_stage_seen == 0) hold_stage_seen = stage_of(flag_seq);
    end

    // Port transfers, vid_out in the order of acceptance (Ports and Registers 1.4)
    if (vid_out_taken && vid_out_seqs.size() > 0) begin
      if (stall_free && stall_made) begin
        tracked_beats++;
        if (vid_out_seqs[0] != output_seq)
          fail($sformatf("beat %0d on vid_out, beat %0d tracked at the head of its buffer", output_seq,
                         vid_out_seqs[0]));
      end
      void'(vid_out_seqs.pop_front());
    end
    if (hist_out_taken && hist_out_words > 0) hist_out_words--;
    if (hist_in_taken) hist_in_words++;

    // Advance, the release edge being the one that loads the flagged header
    // into E16 (Specification 4.5)
    if (advance) begin
      if (stage_seqs[16] != 0) vid_out_seqs.push_back(stage_seqs[16]);
      if (stage_cells[9] >= 0) begin
        hist_in_words--;
        hist_out_words++;
      end
      if (flag_seq > 0 && stage_seqs[15] == flag_seq) flag_release = cycle;
      for (int k = 16; k > 1; k--) begin
        stage_seqs[k]  = stage_seqs[k-1];
        stage_cells[k] = stage_cells[k-1];
      end
      stage_seqs[1]  = 0;
      stage_cells[1] = -1;
      if (pop) begin
        stage_seqs[1]  = input_seqs.pop_front();
        stage_cells[1] = input_cells.pop_front();
      end
    end
    if (incoming_seq != 0) begin
      input_seqs.push_back(incoming_seq);
      input_cells.push_back(incoming_cell);
      incoming_seq = 0;
    end
  endfunction

  function automatic void track_commit_release();
    if (!set_outstanding) return;
    if (set_carrier_seq > 0 && output_seq >= set_carrier_seq) begin
      set_outstanding = 0;
    end else if (!frame_open && accepted_beats == output_beats && !reinit_window && !reset_window) begin
      set_idle_run++;
      if (set_idle_run >= 4) set_outstanding = 0;
    end else begin
      set_idle_run = 0;
    end
    if (!set_outstanding) set_clear_time = $realtime;
  endfunction

  function automatic void check_note();
    if (scoreboard.note != "") begin
      fail(scoreboard.note);
      scoreboard.note = "";
    end
  endfunction

  // Handshake outputs come from registers, so they hold from just after one
  // rising edge to the next, while the inputs change at the falling edge
  bit [3:0] handshake_early;
  real      handshake_time;

  always @(posedge clk) begin
    #(0.001);
    handshake_early = {vid_in_ready, hist_in_ready, vid_out_valid, hist_out_valid};
    handshake_time  = $realtime;
  end

  function automatic void check_handshake_source();
    bit [3:0] now = {vid_in_ready, hist_in_ready, vid_out_valid, hist_out_valid};
    if (handshake_time > clk_reset_time && handshake_time > clk_release_time && handshake_time > pclk_reset_time
        && handshake_time > pclk_release_time && rst_n && now !== handshake_early)
      fail($sformatf("handshake outputs changed within a cycle (ready %02b valid %02b, then %02b %02b)",
                     handshake_early[3:2], handshake_early[1:0], now[3:2], now[1:0]));
  endfunction

  // The deciding edge of a COMMAND is the third clk edge after the pclk edge
  // that ends its setup phase (Ports and Registers 4.4). Edges of the two
  // clocks within 1 ps of each other leave the order open.
  always @(posedge pclk) begin
    pclk_edge_ns = $realtime;
    if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1
        && apb_paddr[11:2] == ADDR_COMMAND[11:2]) begin
      setup_end_ns     = $realtime;
      setup_edges      = 0;
      decide_cycle     = -1;
      decide_ambiguous = $realtime - clk_edge_ns < EDGE_NS;
    end
  end

  always @(posedge clk) begin
    cycle++;
    clk_step_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
    if (setup_edges < DECIDE_EDGE) begin
      if ($realtime - setup_end_ns < EDGE_NS) begin
        decide_ambiguous = 1;
      end else begin
        setup_edges++;
        if (setup_edges == DECIDE_EDGE) decide_cycle = cycle;
      end
    end
    if (!checks_armed) begin
      check_scan_out();
      if (!rst_n && cycle >= 3) checks_armed = 1;
    end else begin
      monitor_edge();
    end
  end

  function automatic void monitor_edge();
    bit hist_in_taken;
    bit hist_out_taken;
    bit vid_out_taken;
    check_handshake_source();
    check_held_outputs();
    check_ready_rules();
    check_tracked_ports();
    hist_in_taken  = hist_in_valid === 1'b1 && hist_in_ready === 1'b1;
    hist_out_taken = hist_out_valid === 1'b1 && hist_out_ready === 1'b1;
    vid_out_taken  = vid_out_valid === 1'b1 && vid_out_ready === 1'b1;
    if (vid_in_valid === 1'b1 && vid_in_ready === 1'b1) accept_beat();
    if (hist_in_taken) take_history_word();
    if (hist_out_taken) history_returned();
    if (vid_out_taken) video_out();
    track_edge(vid_out_taken, hist_out_taken, hist_in_taken);
    while (consume_at.size() > 0 && consume_at[0] <= cycle) begin
      void'(consume_at.pop_front());
      hist_count--;
    end
    track_commit_release();
    if (reinit_optional && cycle >= reinit_settle_cycle) begin
      reinit_optional = 0;
      if (low_run < 20) begin
        reinit_requested = 0;
        reinit_window    = 0;
      end
    end
    check_note();
    if (accepted_beats > output_beats && cycle - last_progress > STALL_LIMIT) begin
      fail("no output beat for too long");
      finish_run();
    end
    if (accepted_beats == output_beats) last_progress = cycle;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  function automatic void clear_clk_state();
    scoreboard.reset_begin();
    beat_records.delete();
    cell_records.delete();
    consume_at.delete();
    hist_count       = 0;
    frame_open       = 0;
    frame_next       = 0;
    foreach (last_accept[i]) last_accept[i] = -1000;
    accepted_beats   = 0;
    output_beats     = 0;
    output_seq       = beat_seq;
    open_cell_seen   = 0;
    vid_out_held     = '0;
    hist_out_held    = '0;
    vid_out_waiting  = 0;
    hist_out_waiting = 0;
    count_sweeps       = 0;
    count_frame_errors = 0;
    count_detections   = 0;
    snap_known       = 0;
    set_outstanding  = 0;
    set_certain      = 0;
    reinit_requested = 0;
    reinit_committed = 0;
    reinit_window    = 0;
    reinit_optional  = 0;
    reset_window     = 1;
    clk_released     = 0;
    stall_made       = 0;
    clear_pipeline();
    epoch++;
    hist_in_valid = 1'b0;
    hist_fire     = 1'b0;
    replan_history();
  endfunction

  task automatic assert_clk_reset();
    rst_n          = 1'b0;
    clk_reset_time = $realtime;
    clear_clk_state();
  endtask

  task automatic release_clk_reset();
    rst_n            = 1'b1;
    clk_released     = 1;
    release_cycle    = cycle;
    clk_release_time = $realtime;
    scoreboard.reset_choice(shadow);
  endtask

  task automatic assert_pclk_reset();
    presetn         = 1'b0;
    pclk_resets++;
    pclk_reset_time = $realtime;
    shadow          = reset_config();
    stale_state     = 1;
    stale_dirty     = 0;
    snap_known      = 1;
    apb_psel        = 1'b0;
    foreach (snap_low[i]) begin
      snap_low[i]  = 0;
      snap_high[i] = 0;
    end
    apb_penable     = 1'b0;
    if (reset_window) scoreboard.reset_choice(shadow);
  endtask

  task automatic release_pclk_reset();
    presetn           = 1'b1;
    pclk_release_time = $realtime;
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  typedef enum int {
    APB_WRITE,
    APB_READ,
    APB_CHECK,
    APB_FAULT,
    APB_COMMAND,
    APB_STATUS,
    APB_COUNTER
  } apb_kind_e;

  typedef struct {
    apb_kind_e kind;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] mask;
    int        expect_error;
  } apb_request_t;

  apb_request_t apb_queue [$];
  int           apb_issued;
  int           apb_completed;
  bit           apb_error;
  bit [31:0]    apb_value;
  int           apb_waits;

  always @(negedge pclk) if (stim != null) begin
    if (!apb_busy) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'(bus_random.next_random());
      apb_paddr   = 12'(bus_random.next_random());
      apb_pwdata  = bus_random.next_random();
    end
  end

  // apb_prdata changes only in the completing cycle of a read, and is 0 from
  // presetn until the first read after it
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      prdata_armed = 1;
      prdata_held  = '0;
    end
    if (prdata_armed) begin
      prdata_cycles++;
      if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
          && apb_pwrite === 1'b0) begin
        prdata_held = apb_prdata;
      end else if (apb_prdata !== prdata_held) begin
        fail($sformatf("apb_prdata %08h outside a completing read, expected %08h held", apb_prdata, prdata_held));
        prdata_held = apb_prdata;
      end
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output int waits,
                              output bit abandoned);
    int resets_at_start = pclk_resets;
    apb_busy  = 1;
    abandoned = 0;
    waits     = 0;
    rdata     = '0;
    error     = 0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_setup_time = $realtime;
    apb_started++;
    @(negedge pclk or negedge presetn);
    if (presetn && pclk_resets == resets_at_start) apb_penable = 1'b1;
    forever begin
      if (!presetn || pclk_resets != resets_at_start) begin
        abandoned = 1;
        break;
      end
      @(posedge pclk or negedge presetn);
      if (!presetn) continue;
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_LIMIT) begin
        fail($sformatf("APB transfer to %03h never completed", addr));
        finish_run();
      end
    end
    if (abandoned) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end else begin
      rdata = apb_prdata;
      error = apb_pslverr === 1'b1;
    end
    apb_busy = 0;
  endtask

  function automatic bit pclk_settled(real start);
    return presetn && start > pclk_release_time + 3 * PCLK_NS;
  endfunction

  function automatic bit clk_side_idle(real start);
    return !reset_window && rst_n && start > init_done_time + 4 * PCLK_NS;
  endfunction

  // Bits whose value is settled at both ends of the read are compared
  function automatic void status_expectation(output bit [31:0] expected, output bit [31:0] mask);
    real now = $realtime;
    expected = 0;
    mask     = 0;
    if (!rst_n && now > clk_reset_time + 4 * PCLK_NS) begin
      expected |= ST_CLK_RESET;
      mask     |= ST_CLK_RESET;
    end else if (rst_n && now > clk_release_time + 6 * PCLK_NS) begin
      mask |= ST_CLK_RESET;
    end
    if (clk_side_idle(now) && !reinit_window) begin
      mask |= ST_INIT_BUSY;
    end else if (reinit_committed && low_run > 40 && low_run < INIT_CYCLES - 40 && stall_free) begin
      expected |= ST_INIT_BUSY;
      mask     |= ST_INIT_BUSY;
    end
    if (!set_outstanding && !commit_in_flight && clk_side_idle(now) && now > set_clear_time + 4 * PCLK_NS) begin
      mask |= ST_PENDING;
    end else if (set_outstanding && set_certain && headers_seen == set_start_headers && frame_open
                 && now > set_end_time + 4 * PCLK_NS && rst_n && !reset_window) begin
      expected |= ST_PENDING;
      mask     |= ST_PENDING;
    end
    if (presetn && now > pclk_release_time + 3 * PCLK_NS) begin
      if (stale_state) begin
        expected |= ST_STALE;
        mask     |= ST_STALE;
      end else if (!stale_dirty && !reset_window) begin
        mask |= ST_STALE;
      end
    end
    // The status synchronizers restart with the pclk domain
    if (!presetn || now < pclk_release_time + 6 * PCLK_NS) mask &= ~(ST_PENDING | ST_CLK_RESET | ST_INIT_BUSY);
    mask |= 32'hffff_fff0;
  endfunction

  function automatic void command_start(apb_request_t request, output bit must_accept, output int counts [3]);
    bit [31:0] bits = request.data;
    real       now  = $realtime;
    must_accept = bits[0] && !set_outstanding && !commit_in_flight && clk_side_idle(now)
                  && pclk_settled(now - 8 * PCLK_NS);
    counts = '{count_sweeps, count_frame_errors, count_detections};
    command_in_reset = reset_window;
    command_id++;
    if (bits[0]) begin
      scoreboard.commit_start(command_id, shadow);
      commit_in_flight  = 1;
      set_start_headers = headers_seen;
    end
    if (bits[1]) begin
      reinit_requested = 1;
      reinit_window    = 1;
    end
  endfunction

  // Wait cycles of a COMMAND over every phase of clk against the pclk edge
  // that ends the setup phase. The clk side answers at the sixth clk edge
  // after that edge and drops its acknowledge at the third after the
  // request falls (Specification 5.2). The pclk side acts at the third pclk
  // edge after each change, behind its synchronizer, and the master sees
  // apb_pready one edge after it is raised (Specification 5.1, 5.3). At
  // 7.692 ns a clk edge at most 4 ps after the end of the setup phase gives
  // 7 wait cycles, one fewer than Ports and Registers 4.1 gives.
  int command_waits_low;
  int command_waits_high;

  function automatic void command_wait_bounds();
    longint answer;
    longint drop;
    longint fall;
    longint waits;
    command_waits_low  = 1 << 20;
    command_waits_high = 0;
    for (longint phase = 1; phase <= clk_period_ps; phase++) begin
      answer = phase + 5 * clk_period_ps;
      drop   = (answer / PCLK_PS + 3) * PCLK_PS;
      fall   = phase + ((drop - phase) / clk_period_ps + 3) * clk_period_ps;
      waits  = answer / PCLK_PS + (fall - drop) / PCLK_PS + 6;
      if (waits < command_waits_low) command_waits_low = int'(waits);
      if (waits > command_waits_high) command_waits_high = int'(waits);
    end
  endfunction

  function automatic void command_end(apb_request_t request, bit must_accept, int counts [3], bit error,
                                      int waits, bit abandoned, real start);
    bit [31:0] bits   = request.data;
    real       access = start + PCLK_NS / 2.0;
    bit        discarded;
    int        detections;

    // The clk side answers no earlier than 2 synchronizer edges, 1 edge and
    // 3 wait cycles after copy_req rises at the start of the access phase
    discarded = abandoned && pclk_reset_time > start && pclk_reset_time < access + 3 * period_ns;
    if (bits[2:0] != 3'd0 && !abandoned && !error && clk_reset_time > start && clk_reset_time < access + 4 * period_ns)
      fail($sformatf("COMMAND %0h completed without error, though rst_n fell %0.1f ns into its access phase",
                     bits, clk_reset_time - access));
    if (bits[2:0] != 3'd0 && !abandoned && !error && clk_reset_time < start && pclk_settled(start)
        && waits < command_waits_low)
      fail($sformatf("COMMAND %0h completed after %0d wait cycles, too early to have been carried out", bits, waits));
    if (bits[2:0] == 3'd0 && !abandoned && (waits != 0 || error) && pclk_settled(start) && !reset_window)
      fail($sformatf("COMMAND %0h with no bit set took %0d wait cycles, pslverr %0b", bits, waits, error));
    if (bits[2:0] != 3'd0 && !abandoned && clk_side_idle(start) && clk_reset_time < start && pclk_settled(start)
        && (waits < command_waits_low || waits > command_waits_high))
      fail($sformatf("COMMAND %0h held pready low for %0d cycles, expected %0d to %0d", bits, waits,
                     command_waits_low, command_waits_high));
    if (bits[2:0] != 3'd0 && !abandoned && !rst_n && start > clk_reset_time + 4 * PCLK_NS
        && (waits != 0 || !error))
      fail($sformatf("COMMAND %0h during rst_n took %0d wait cycles, pslverr %0b", bits, waits, error));
    if (bits[2:0] != 3'd0 && !abandoned && clk_reset_time > start && $realtime > clk_reset_time + 8 * PCLK_NS)
      fail($sformatf("COMMAND %0h in progress at rst_n completed %0.1f ns after it", bits, $realtime - clk_reset_time));
    if (bits[0]) begin
      commit_in_flight = 0;
      scoreboard.commit_end(command_id, discarded ? END_ERROR : abandoned ? END_UNKNOWN : error ? END_ERROR : END_OK,
                            frame_open);
      check_note();
      if (must_accept && !abandoned && error && clk_reset_time < start) fail("COMMIT rejected with no set pending");
      if ((abandoned && !discarded) || !error) begin
        set_outstanding = 1;
        set_certain     = !abandoned;
        set_end_cycle   = cycle;
        set_end_time    = $realtime;
        set_carrier_seq = -1;
        set_idle_run    = 0;
      end
      if (!abandoned && error) commits_rejected++;
      if (!abandoned && !error) begin
        commits_ok++;
        stale_state = 0;
        stale_dirty = 0;
      end
    end
    // A REINIT carried out while an initialization is running or due adds
    // nothing. Where the documents leave it open whether it acted, the
    // monitor settles it from vid_in_ready once the clk side has decided.
    if (bits[1]) begin
      if ((!abandoned && error) || discarded || reset_window) begin
        reinit_requested = 0;
        reinit_window    = 0;
      end else if (abandoned || command_in_reset) begin
        reinit_optional     = 1;
        reinit_settle_cycle = cycle + 40;
      end else if (reinit_requested) begin
        reinit_committed = 1;
      end
    end
    if (bits[2] && !abandoned && !error) begin
      detections = count_detections + ((accepted_beats > output_beats) ? 2 : 0);
      snap_low   = counts;
      snap_high  = '{count_sweeps, count_frame_errors, detections};
      if (clk_reset_time > start) begin
        snap_low  = '{0, 0, 0};
        snap_high = '{0, 0, 0};
      end
      snap_known = 1;
    end
    if (!abandoned && request.expect_error >= 0 && error != request.expect_error[0])
      fail($sformatf("COMMAND %0h answered pslverr %0b, expected %0d", bits, error, request.expect_error));
  endfunction

  function automatic void write_end(apb_request_t request, bit error, int waits, real start);
    if (error) fail($sformatf("write to %03h answered with pslverr", request.addr));
    if (waits != 0 && pclk_settled(start) && !reset_window)
      fail($sformatf("write to %03h took %0d wait cycles with no copy running", request.addr, waits));
    shadow_write(request.addr, request.data);
    stale_dirty = 1;
    if (reset_window && clk_released) scoreboard.reset_choice(shadow);
  endfunction

  function automatic void read_end(apb_request_t request, bit [31:0] value, bit error, int waits, real start);
    bit [31:0] expected = request.expected;
    bit [31:0] mask     = request.mask;
    string     name [3] = '{"SWEEPS", "FRAME_ERRORS", "DETECTIONS"};
    int        counter;
    if (error) fail($sformatf("read of %03h answered with pslverr", request.addr));
    if (waits != 0 && pclk_settled(start)) fail($sformatf("read of %03h took %0d wait cycles", request.addr, waits));
    if (request.kind == APB_CHECK) begin
      expected = config_register(shadow, request.addr);
      mask     = 32'hffff_ffff;
    end
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", request.addr, value, expected, mask));
    if (request.kind == APB_COUNTER) counter_reads++;
    if (request.kind == APB_COUNTER && snap_known) begin
      counter = int'(request.addr - ADDR_SWEEPS) / 4;
      if (int'(value) < snap_low[counter] || int'(value) > snap_high[counter])
        fail($sformatf("%s reads %0d, expected %0d to %0d", name[counter], value,
                       snap_low[counter], snap_high[counter]));
    end
  endfunction

  function automatic void status_end(apb_request_t request, bit [31:0] value, bit error,
                                     bit [31:0] expected_start, bit [31:0] mask_start);
    bit [31:0] expected_end;
    bit [31:0] mask_end;
    bit [31:0] mask;
    status_reads++;
    status_expectation(expected_end, mask_end);
    mask = mask_start & mask_end & ~(expected_start ^ expected_end);
    if (error) fail("STATUS read answered with pslverr");
    if ((value & mask) !== (expected_start & mask))
      fail($sformatf("STATUS %01h, expected %01h under mask %01h", value[3:0], expected_start[3:0], mask[3:0]));
    if ((value & request.mask) !== (request.expected & request.mask))
      fail($sformatf("STATUS %01h, test expected %01h under mask %01h",
                     value[3:0], request.expected[3:0], request.mask[3:0]));
  endfunction

  initial begin : apb_engine
    apb_request_t request;
    bit [31:0]    rdata;
    bit           error;
    int           waits;
    bit           abandoned;
    bit           must_accept;
    int           counts [3];
    bit [31:0]    expected_start;
    bit [31:0]    mask_start;
    real          start;
    apb_issued    = 0;
    apb_completed = 0;
    forever begin
      wait (apb_queue.size() > 0);
      request = apb_queue.pop_front();
      apb_busy = 1;
      @(negedge pclk);
      start   = $realtime;
      if (request.kind == APB_COMMAND) command_start(request, must_accept, counts);
      if (request.kind == APB_STATUS) status_expectation(expected_start, mask_start);
      apb_transfer(request.write, request.addr, request.data, rdata, error, waits, abandoned);
      apb_error = error;
      apb_value = rdata;
      apb_waits = waits;
      case (request.kind)
        APB_COMMAND: command_end(request, must_accept, counts, error, waits, abandoned, start);
        APB_WRITE:   if (!abandoned) write_end(request, error, waits, start);
        APB_STATUS:  if (!abandoned) status_end(request, rdata, error, expected_start, mask_start);
        APB_FAULT: begin
          if (!abandoned && !error)
            fail($sformatf("%s of %03h completed without pslverr", request.write ? "write" : "read", request.addr));
        end
        default:     if (!abandoned) read_end(request, rdata, error, waits, start);
      endcase
      apb_completed++;
    end
  end

  task automatic apb_call(apb_kind_e kind, bit write, bit [11:0] addr, bit [31:0] data = 0,
                          bit [31:0] expected = 0, bit [31:0] mask = 0, int expect_error = -1);
    apb_request_t request;
    int           ticket;
    request.kind         = kind;
    request.write        = write;
    request.addr         = addr;
    request.data         = data;
    request.expected     = expected;
    request.mask         = mask;
    request.expect_error = expect_error;
    apb_queue.push_back(request);
    ticket = ++apb_issued;

    // Waits on a change of the count rather than on the comparison. The
    // simulator inlines this task at every call site and would otherwise
    // evaluate one comparison for each site in every scheduling pass.
    while (apb_completed < ticket) @(apb_completed);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    apb_call(APB_WRITE, 1, addr, data);
  endtask

  task automatic reg_read(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask);
    apb_call(APB_READ, 0, addr, command_random.next_random(), expected, mask);
  endtask

  task automatic reg_check(bit [11:0] addr);
    apb_call(APB_CHECK, 0, addr, command_random.next_random());
  endtask

  task automatic reg_error(bit write, bit [11:0] addr);
    apb_call(APB_FAULT, write, addr, command_random.next_random());
  endtask

  task automatic command(bit [31:0] bits, int expect_error, output bit error);
    apb_call(APB_COMMAND, 1, ADDR_COMMAND, bits, 0, 0, expect_error);
    error = apb_error;
  endtask

  // The model follows the block's STAT_COUNT, which the specification
  // allows from 4 to 17 and synthesis fixes
  task automatic read_params();
    apb_call(APB_READ, 0, ADDR_PARAMS, command_random.next_random());
    if (apb_value[31:5] != 0 || apb_value[4:0] < 4 || apb_value[4:0] > 17)
      fail($sformatf("PARAMS reads %08h, STAT_COUNT outside 4 to 17", apb_value));
    else
      stat_count = int'(apb_value[4:0]);
  endtask

  task automatic check_status(bit [31:0] required = 0, bit [31:0] required_mask = 0);
    apb_call(APB_STATUS, 0, ADDR_STATUS, command_random.next_random(), required, required_mask);
  endtask

  task automatic check_counters();
    for (int i = 0; i < 3; i++) apb_call(APB_COUNTER, 0, ADDR_SWEEPS + 12'(4 * i), command_random.next_random());
  endtask

  function automatic bit [31:0] config_field(scd_cfg_t cfg, int register_index, bit [31:0] noise);
    scd_cfg_t  all_ones = '1;
    bit [31:0] value    = config_register(cfg, config_address(register_index));
    bit [31:0] used     = config_register(all_ones, config_address(register_index));
    return (value & used) | (noise & ~used);
  endfunction

  function automatic bit [11:0] config_address(int register_index);
    bit [11:0] fixed [4] = '{ADDR_MAP_RATES, ADDR_INIT_DEV, ADDR_COMB_RANK, ADDR_OUTPUT};
    return register_index < 4 ? fixed[register_index] : stat_address(register_index - 4);
  endfunction

  task automatic write_config(scd_cfg_t cfg);
    for (int i = 0; i < 4 + stat_count; i++) reg_write(config_address(i), config_field(cfg, i, command_random.next_random()));
  endtask

  task automatic check_config_registers();
    for (int i = 0; i < 4 + stat_count; i++) reg_check(config_address(i));
  endtask

  task automatic commit_until_accepted(int tries = 200);
    bit error;
    for (int attempt = 0; attempt < tries; attempt++) begin
      command(CMD_COMMIT, -1, error);
      if (!error) return;
      repeat (20) @(posedge clk);
    end
    fail("COMMIT never accepted");
  endtask

  task automatic snapshot_and_check();
    bit error;
    command(CMD_SNAPSHOT, 0, error);
    check_counters();
  endtask

  // ===========================================================================
  // Test steps
  // ===========================================================================

  function automatic void step(string name);
    $display("[%0t] %s: %s", $realtime, test_name, name);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_plan_done();
    while (stim.beats.size() > 0 || vid_in_valid) @(posedge clk);
  endtask

  task automatic wait_drained();
    wait_plan_done();
    while (accepted_beats != output_beats || cell_records.size() > 0 || reset_window) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_ready();
    while (reset_window || reinit_window) @(posedge clk);
  endtask

  // STATUS follows the clk domain within three pclk cycles (Ports and
  // Registers 4.6), however fast clk runs
  task automatic wait_status_lag();
    repeat (3) @(posedge pclk);
  endtask

  task automatic set_stall_free(bit on);
    if (on) begin
      vid_out_hold = 0;
      wait_drained();
      hist_count = 0;
      consume_at.delete();
      clear_pipeline();
      stall_made = 0;
    end
    epoch++;
    stall_free = on;
    if (on) begin
      vid_stall_percent  = 0;
      hist_stall_percent = 0;
    end
  endtask

  task automatic startup();
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 9'd0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    #(100.0);
    release_pclk_reset();
    #(7.0);
    release_clk_reset();
    wait_ready();
    read_params();
    wait_status_lag();
    check_status(0, 32'hf);
    check_config_registers();
  endtask

  task automatic wait_headers(int count);
    int target = headers_seen + count;
    while (headers_seen < target) @(headers_seen);
  endtask

  task automatic wait_cell_index(int index);
    do @(cells_seen);
    while (last_cell_index != index);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Back-to-back full sweeps, then idle
  task automatic test_workload();
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    int  first_cycle;
    int  first_beats;
    startup();
    set_stall_free(1);
    for (int round = 0; round < 2; round++)
      for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, CELLS);
    wait_headers(2);
    busy_start  = $realtime;
    first_cycle = cycle;
    first_beats = beat_seq;
    wait_headers(5);
    busy_end = $realtime;
    $display("FIGURE beats_per_kcycle %0d", (beat_seq - first_beats) * 1000 / (cycle - first_cycle));
    wait_drained();
    wait_cycles(200);
    idle_start = $realtime;
    wait_cycles(2000);
    idle_end = $realtime;
    snapshot_and_check();
    check_status(0, 32'hf);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE busy_start_ns %0d", int'(busy_start));
    $display("FIGURE busy_end_ns %0d", int'(busy_end));
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    if (max_latency != LATENCY) fail($sformatf("largest latency %0d", max_latency));
  endtask

  // Random sweeps with stalls on every stream, and commands in between
  bit traffic_done;

  task automatic random_traffic(int sweeps);
    int carrier;
    int cells;
    int kind;
    int stray;
    for (int i = 0; i < sweeps; i++) begin
      while (stim.beats.size() > 600) @(posedge clk);
      carrier = stim.random_range(0, 3);
      kind    = stim.random_range(0, 99);
      if (kind < 30)      cells = stim.random_range(0, 9);
      else if (kind < 75) cells = stim.random_range(10, 120);
      else if (kind < 92) cells = stim.random_range(400, 1023);
      else                cells = stim.random_range(1024, 1040);
      if (stim.chance(6)) begin
        stray = stim.random_range(1, 3);
        stim.cells_from(carrier, 0, stray, stim.chance(50));
      end
      if (stim.chance(6)) begin
        stim.header(carrier, 0, stim.random_range(0, 3));
        stim.cells_from(carrier, 0, stim.random_range(0, 12), 0);
      end
      stim.sweep(carrier, cells, stim.chance(20) ? stim.random_range(1, 30) : 0);
    end
    wait_plan_done();
    traffic_done = 1;
  endtask

  task automatic random_commands(bit with_reinit);
    bit error;
    int statistic;
    int reinit_left = with_reinit ? 2 : 0;
    int action;
    while (!traffic_done) begin
      wait_cycles(command_random.random_range(20, 400));
      if (traffic_done) break;
      action = command_random.random_range(0, 99);
      if (action < 30) begin
        write_config(random_config(command_random));
        command(CMD_COMMIT, -1, error);
      end else if (action < 50) begin
        statistic = command_random.random_range(0, stat_count - 1);
        reg_write(stat_address(statistic), command_random.next_random());
        reg_check(ADDR_OUTPUT);
      end else if (action < 70) begin
        check_status();
      end else if (action < 85) begin
        snapshot_and_check();
      end else if (reinit_left > 0) begin
        reinit_left--;
        command(CMD_REINIT, 0, error);
        wait_ready();
      end
    end
  endtask

  task automatic test_stalls();
    startup();
    write_config(random_config(stim));
    commit_until_accepted();
    set_stall_free(0);
    vid_stall_percent  = 10;
    hist_stall_percent = 25;
    out_stall_percent  = 8;
    out_burst_max  = 12;
    fork
      random_traffic(70);
      random_commands(1);
    join
    set_stall_free(1);
    snapshot_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // Flagged header held by a stall
  // ---------------------------------------------------------------------------

  // The next header to take a pending set is held in the given stage, E10 to
  // E17, until release_hold. A stall that takes effect in another stage is a
  // fault of the advance rule or of the hold (Specification 4.2).
  function automatic void hold_flagged_header(int stage);
    hold_stage      = stage;
    hold_from_seq   = beat_seq;
    hold_stage_seen = 0;
    hold_cycles     = 0;
    hold_armed      = 1;
  endfunction

  function automatic void release_hold();
    hold_armed = 0;
    if (hold_stage_seen == 0) return;
    holds_taken++;
    if (hold_cycles > longest_hold) longest_hold = hold_cycles;
    if (hold_stage_seen != hold_stage)
      fail($sformatf("the stall took effect with the flagged header in E%0d, planned E%0d", hold_stage_seen,
                     hold_stage));
  endfunction

  task automatic wait_hold_taken();
    for (int i = 0; i < 400 && hold_stage_seen == 0; i++) @(posedge clk);
    if (hold_stage_seen == 0) fail("the flagged header was never held");
  endtask

  // Ports and Registers 4.4: a COMMIT decided after the release edge is
  // accepted
  task automatic wait_flag_release();
    while (flag_seq > 0 && flag_release < 0) @(posedge clk);
  endtask

  // Ports and Registers 4.4: a COMMIT while a set is pending is rejected
  // when the release edge is its deciding edge or a later one
  function automatic bit rejected_by_release();
    return flag_release < 0 || decide_cycle <= flag_release;
  endfunction

  // An open sweep, a set pending for the next header, and another set in the
  // shadow registers for a second COMMIT
  task automatic pending_for_next_header(int carrier);
    bit error;
    while (set_outstanding) @(posedge clk);
    write_config(random_config(stim));
    stim.header(carrier);
    stim.cells_from(carrier, 0, 20, 0);
    wait_headers(1);
    command(CMD_COMMIT, 0, error);
    write_config(random_config(stim));
    wait_plan_done();
  endtask

  // With no header accepted during a COMMAND transfer the order is not free
  // (Ports and Registers 4.4), so one model state must remain
  function automatic void check_single_state();
    if (scoreboard.states.size() != 1)
      fail($sformatf("%0d model states open after a COMMIT with no header in its transfer",
                     scoreboard.states.size()));
  endfunction

  // The setup phase of the COMMIT ends on a pclk edge clear of the clk edges.
  // The flagged header is then placed so that the deciding edge, the third
  // clk edge after that pclk edge, falls target edges after the release edge,
  // 16 edges after the header's transfer without stalls. The answer is judged
  // from the edges that the monitor saw (Ports and Registers 4.4).
  task automatic release_probe(int target, int carrier);
    bit  error;
    real period;
    real setup;
    real header_ns;
    int  edge_before;
    int  header_edge;
    int  offset;
    pending_for_next_header(carrier);

    // Setup end and header edge
    @(negedge clk);
    period = clk_step_ns;
    setup  = pclk_edge_ns;
    do begin
      setup      += PCLK_NS;
      edge_before = cycle + int'($floor((setup - clk_edge_ns) / period));
      header_edge = edge_before + DECIDE_EDGE - RELEASE_EDGE - target;
      header_ns   = clk_edge_ns + (header_edge - cycle) * period;
    end while (header_edge < cycle + 2 || setup - 15.0 < $realtime
               || setup - (clk_edge_ns + (edge_before - cycle) * period) < EDGE_NS
               || clk_edge_ns + (edge_before + 1 - cycle) * period - setup < EDGE_NS);

    // The header is offered at the falling edge before its transfer, and the
    // request reaches the APB master between the falling edges before the
    // setup phase
    fork
      begin
        #(header_ns - 0.75 * period - $realtime);
        stim.header((carrier + 1) % CARRIERS);
        stim.cells_from((carrier + 1) % CARRIERS, 0, 20);
      end
      begin
        #(setup - 15.0 - $realtime);
        command(CMD_COMMIT, -1, error);
      end
    join
    wait_flag_release();
    check_single_state();

    // Ports and Registers 2.1: nothing holds vid_in_ready low here
    if (flag_accept != header_edge)
      fail($sformatf("flagged header accepted at edge %0d, planned %0d", flag_accept, header_edge));

    // Judged against the exact rule, or left open by coinciding edges
    offset = decide_cycle - flag_release;
    if (decide_ambiguous) begin
      probes_ambiguous++;
    end else begin
      if (!probe_count.exists(offset)) probe_count[offset] = 0;
      probe_count[offset]++;
      if (error != rejected_by_release())
        fail($sformatf("COMMIT decided %0d edges after the release edge answered pslverr %0b", offset, error));
    end

    // The next sweep takes the second set if it was accepted
    stim.sweep((carrier + 2) % CARRIERS, 12);
  endtask

  // A withheld history word stops the pipeline with the flagged header in
  // E15, E16 or E17 (Specification 4.2), and a COMMIT arrives during the
  // stall. In E15 the set is still pending, from E16 on it has been released
  // (Specification 4.5, Ports and Registers 4.4).
  task automatic held_header_commit(int stage, int carrier);
    bit error;
    pending_for_next_header(carrier);
    hold_flagged_header(stage);
    stim.header((carrier + 1) % CARRIERS);
    stim.cells_from((carrier + 1) % CARRIERS, 0, 30);
    stim.sweep((carrier + 2) % CARRIERS, 12);
    wait_hold_taken();
    command(CMD_COMMIT, (stage <= 15) ? 1 : 0, error);
    release_hold();
    check_single_state();
    if (!decide_ambiguous && error != rejected_by_release())
      fail($sformatf("COMMIT with the flagged header held in E%0d answered pslverr %0b against its release edge",
                     stage, error));
  endtask

  // R1: a new set at every header of back-to-back sweeps
  task automatic test_commits();
    bit    error;
    string counts;
    startup();
    set_stall_free(1);
    write_config(random_config(stim));
    for (int round = 0; round < 6; round++)
      for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, 160);
    for (int sweep = 0; sweep < 24; sweep++) begin
      wait (headers_seen > sweep);
      wait_cycles(LATENCY + 6);
      wait_flag_release();
      command(CMD_COMMIT, 0, error);

      // The next header takes the set and is held in E15 until the transfers
      // of this sweep are done. The set then stays pending for the STATUS
      // read and the second COMMIT, which must be rejected (Ports and
      // Registers 4.4, 4.6), and with clk fast against pclk the sweeps cannot
      // run ahead of the transfers.
      hold_flagged_header(15);
      if (sweep % 3 == 1) begin
        wait_cycles(4);
        check_status(ST_PENDING, ST_PENDING);
        write_config(random_config(stim));
        command(CMD_COMMIT, 1, error);
      end else begin
        write_config(random_config(stim));
      end
      release_hold();
    end
    wait_drained();
    wait_cycles(20);
    check_status(0, ST_PENDING);
    $display("%s: flagged header held in E15 in %0d of 24 sweeps, for up to %0d cycles", test_name, holds_taken,
             longest_hold);

    // The flagged header is held until the STATUS read has completed, so
    // that the set is pending at any clk period (Ports and Registers 4.4)
    step("commit in a 40-cycle gap of an open sweep");
    set_stall_free(1);
    write_config(random_config(stim));
    stim.header(1);
    stim.cells_from(1, 0, 80, 0);
    stim.cells_from(1, 80, 80, 1, 40);
    stim.sweep(2, 60);
    wait_cell_index(79);
    wait_cycles(2);
    command(CMD_COMMIT, 0, error);
    hold_flagged_header(15);
    check_status(ST_PENDING, ST_PENDING);
    release_hold();
    wait_drained();
    snapshot_and_check();

    step("COMMIT decided at each clk edge around the release edge");
    set_stall_free(1);
    for (int round = 0; round < PROBE_ROUNDS; round++)
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++)
        release_probe(target, (round + target + 8) % CARRIERS);
    wait_drained();

    // Every offset of the window probed
    counts = "";
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      counts = {counts, $sformatf(" %0d:%0d", offset, probe_count.exists(offset) ? probe_count[offset] : 0)};
      if (!probe_count.exists(offset))
        fail($sformatf("no COMMIT decided %0d edges after the release edge", offset));
    end
    $display("%s: probes per offset of the deciding edge from the release edge:%s, %0d left open by coinciding edges",
             test_name, counts, probes_ambiguous);

    step("COMMIT with the flagged header held in E15, E16 and E17");
    set_stall_free(1);
    for (int stage = 15; stage <= 17; stage++) held_header_commit(stage, stage % CARRIERS);
    wait_drained();
    snapshot_and_check();
    $display("%s: %0d cycles and %0d beats checked against the tracked pipeline", test_name, tracked_cycles,
             tracked_beats);
  endtask

  // R2: writes right behind a commit, headers at varied phases of it
  task automatic test_shadow();
    bit       error;
    int       cells;
    scd_cfg_t next;
    startup();
    set_stall_free(1);

    step("commit with no video, then writes at once");
    for (int i = 0; i < 3; i++) begin
      write_config(random_config(stim));
      command(CMD_COMMIT, 0, error);
      write_config(random_config(stim));
      wait_cycles(8);
      check_status(0, ST_PENDING);
      for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, 40);
      wait_drained();
    end
    command(CMD_COMMIT, 0, error);
    write_config(random_config(stim));
    command(CMD_COMMIT, 0, error);
    write_config(random_config(stim));
    stim.sweep(1, 30);
    wait_drained();

    // The second header comes one cycle after the first sweep's last cell.
    // The sweep is long enough for that header to follow a COMMIT started at
    // phase 0 after it has completed and the bus is idle again, and the
    // phases run past the header (Ports and Registers 4.4).
    step("header at every phase of the commit");
    cells = int'((command_waits_high + 4) * PCLK_NS / period_ns) + 1;
    if (cells < 40) cells = 40;
    for (int phase = 0; phase < cells + 8; phase++) begin
      stim.sweep(phase % 4, cells);
      stim.sweep((phase + 1) % 4, 20);
      wait_headers(1);
      wait_cycles(phase);
      command(CMD_COMMIT, -1, error);
      write_config(random_config(stim));
      wait_drained();
    end

    // The sweep stays open until the second COMMIT has been answered, so
    // that the first set is still pending however long the register writes
    // take at this clk period (Ports and Registers 4.4)
    step("a second commit while the first is pending");
    commit_until_accepted();
    stim.header(2);
    stim.cells_from(2, 0, 300, 0);
    wait_headers(1);
    wait_cycles(5);
    command(CMD_COMMIT, 0, error);
    write_config(random_config(stim));
    command(CMD_COMMIT, 1, error);
    check_status(ST_PENDING, ST_PENDING);
    stim.cells_from(2, 300, 1);
    stim.sweep(3, 50);
    wait_headers(1);
    wait_cycles(LATENCY + 8);
    command(CMD_COMMIT, 0, error);
    wait_drained();
    snapshot_and_check();
  endtask

  // R3: each reset at minimum length in mid-traffic
  task automatic background_traffic();
    int carrier;
    while (!traffic_done) begin
      if (stim.beats.size() < 200) begin
        carrier = stim.random_range(0, 3);
        stim.sweep(carrier, stim.random_range(5, 260));
      end
      @(posedge clk);
    end
  endtask

  task automatic apb_activity(int count);
    bit error;
    int statistic;
    int action;
    for (int i = 0; i < count && !apb_quiet; i++) begin
      action = command_random.random_range(0, 9);
      statistic = command_random.random_range(0, stat_count - 1);
      if (action < 4)      reg_write(stat_address(statistic), command_random.next_random());
      else if (action < 7) reg_check(ADDR_OUTPUT);
      else if (action < 8) check_status();
      else                 command(CMD_COMMIT, -1, error);
    end
  endtask

  // Resets are applied between clock edges of both domains, and released
  // one reset length later, also clear of the edges, so that no edge sees
  // them change
  task automatic wait_reset_moment();
    #((reset_moment(now_ps(), now_ps() + 4 * PCLK_PS) - now_ps()) / 1000.0);
  endtask

  task automatic reset_pulse(int kind, real skew);
    bit [11:0] addr;
    bit [31:0] value;
    fork
      begin
        if (kind != 1) assert_clk_reset();
        if (kind != 0) assert_pclk_reset();
        #(reset_ns);
        if (kind == 2 && skew > 0) begin
          release_clk_reset();
          #(skew);
          release_pclk_reset();
        end else begin
          if (kind != 0) release_pclk_reset();
          if (kind != 1) release_clk_reset();
        end
      end
      begin
        #(reset_ns + (kind == 2 ? skew : 0.0));
        if (kind == 1) reg_check(ADDR_COMB_RANK);
        else begin
          addr = command_random.chance(50) ? ADDR_OUTPUT : ADDR_INIT_DEV;
          reg_write(addr, command_random.next_random());
        end
      end
    join
  endtask

  // kind 0 is rst_n alone, 1 presetn alone, 2 both
  task automatic reset_once(int kind);
    if (kind != 1) assert_clk_reset();
    if (kind != 0) assert_pclk_reset();
    #(reset_ns);
    if (kind != 0) release_pclk_reset();
    if (kind != 1) release_clk_reset();
  endtask

  task automatic random_shadow_writes(int count);
    for (int i = 0; i < count; i++)
      reg_write(stat_address(command_random.random_range(0, stat_count - 1)), command_random.next_random());
  endtask

  // After every episode the block must take commands and pass traffic again.
  // The rest of a sweep that rst_n cut off arrives as stray cells, which are
  // discarded, so the first output beat can take a few hundred cycles.
  task automatic check_recovery(int kind);
    int beats = checked_beats;
    int limit;
    wait_ready();
    limit = cycle + 1000;
    while (checked_beats == beats && cycle < limit) @(posedge clk);
    if (checked_beats == beats) fail("no output beat in the 1,000 cycles after recovery");
    snapshot_and_check();
    check_status();
    if (kind != 0) check_config_registers();
  endtask

  // ===========================================================================
  // Reset placement
  // ===========================================================================

  localparam longint EDGE_CLEAR_PS  = 400;
  localparam longint CLOSE_CLEAR_PS = 50;
  localparam longint MOMENT_STEP_PS = 25;

  function automatic longint to_ps(real ns);
    return longint'(ns * 1000.0);
  endfunction

  function automatic longint now_ps();
    return to_ps($realtime);
  endfunction

  // Rising clk edges up to a time, and the time of rising edge number n
  function automatic longint clk_edges(longint at);
    longint first;
    first = clk_period_ps - clk_high_ps;
    if (at < first) return 0;
    return (at - first) / clk_period_ps + 1;
  endfunction

  function automatic longint clk_edge_at(longint number);
    return clk_period_ps - clk_high_ps + (number - 1) * clk_period_ps;
  endfunction

  // Rising pclk edges up to a time
  function automatic longint pclk_edges(longint at);
    longint first;
    first = to_ps(PCLK_START_NS) + PCLK_PS / 2;
    if (at < first) return 0;
    return (at - first) / PCLK_PS + 1;
  endfunction

  function automatic longint nearer(longint distance, longint phase, longint edge_phase);
    longint gap;
    gap = phase > edge_phase ? phase - edge_phase : edge_phase - phase;
    return gap < distance ? gap : distance;
  endfunction

  // Distance from a time to the nearest edge, rising or falling, of either clock
  function automatic longint edge_distance(longint at);
    longint clk_phase;
    longint pclk_phase;
    longint distance;
    clk_phase  = at % clk_period_ps;
    pclk_phase = (at - to_ps(PCLK_START_NS)) % (PCLK_PS / 2);
    distance   = nearer(PCLK_PS, clk_phase, 0);
    distance   = nearer(distance, clk_phase, clk_period_ps - clk_high_ps);
    distance   = nearer(distance, clk_phase, clk_period_ps);
    distance   = nearer(distance, pclk_phase, 0);
    distance   = nearer(distance, pclk_phase, PCLK_PS / 2);
    return distance;
  endfunction

  // The next falling pclk edge after a time
  function automatic longint pclk_fall_after(longint at);
    longint first;
    first = to_ps(PCLK_START_NS) + PCLK_PS;
    if (at < first) return first;
    return first + ((at - first) / PCLK_PS + 1) * PCLK_PS;
  endfunction

  // Time from a moment to the next rising clk edge
  function automatic longint clk_room(longint at);
    return clk_edge_at(clk_edges(at) + 1) - at;
  endfunction

  // A random moment after from and before to at which a reset is asserted,
  // and released after its length, clear of every edge of both clocks; -1 if
  // the window has none. A window too short for 400 ps of clearance takes
  // 50 ps, which still keeps every edge apart from the reset in simulation.
  // The release can also be asked to leave some room before the next rising
  // clk edge, or to fall in the high half of pclk.
  function automatic longint reset_moment(longint from, longint to, longint room = 0, bit high_half = 0);
    longint moments [$];
    longint release_at;
    longint clearance;
    clearance = EDGE_CLEAR_PS;
    repeat (2) begin
      for (longint at = from + clearance; at < to; at += MOMENT_STEP_PS) begin
        release_at = at + to_ps(reset_ns);
        if (edge_distance(at) < clearance || edge_distance(release_at) < clearance) continue;
        if (clk_room(release_at) < room) continue;
        if (high_half && release_at < pclk_fall_after(release_at) - PCLK_PS / 2) continue;
        moments.push_back(at);
      end
      if (moments.size() > 0) return moments[command_random.random_range(0, moments.size() - 1)];
      clearance = CLOSE_CLEAR_PS;
    end
    return -1;
  endfunction

  task automatic reset_at(int kind, longint at);
    #((at - now_ps()) / 1000.0);
    reset_once(kind);
  endtask

  task automatic reset_clear(int kind, longint room = 0, bit high_half = 0);
    longint at;
    at = reset_moment(now_ps(), now_ps() + 4 * PCLK_PS, room, high_half);
    if (at < 0) at = reset_moment(now_ps(), now_ps() + 4 * PCLK_PS);
    reset_at(kind, at);
  endtask

  // A reset in clk cycle target after origin, counted in rising clk edges
  // from origin, or in the setup phase before it for target -1. A window too
  // short to hold a clear moment passes the reset to the next cycles, and
  // hit returns the cycle that it fell in.
  task automatic reset_in_cycle(int kind, longint origin, longint setup, int target, output int hit);
    longint base;
    longint from;
    longint to;
    longint at;
    base = clk_edges(origin);
    from = target < 0 ? setup : target == 0 ? origin : clk_edge_at(base + target);
    to   = target < 0 ? origin : clk_edge_at(base + target + 1);
    at   = reset_moment(from, to);
    if (at < 0) at = reset_moment(to, to + 3 * clk_period_ps + PCLK_PS);
    reset_at(kind, at);
    hit = at < origin ? -1 : int'(clk_edges(at) - base);
  endtask

  // ===========================================================================
  // Reset sweeps across the copy handshakes
  // ===========================================================================

  localparam int SWEEP_PASSES = 4;

  string reset_names [3] = '{"rst_n alone", "presetn alone", "both resets"};
  bit    sweep_hits [string];

  // Measured on undisturbed transfers: the cycle of the completion edge and
  // the last cycle of the idle pclk cycle after it
  int    copy_complete;
  int    copy_last;
  int    fetch_complete;
  int    fetch_last;
  int    fetch_pclk_complete;
  int    fetch_pclk_last;
  int    sweep_margin;

  function automatic string hit_key(string sweep, int kind, int cycle);
    return $sformatf("%s/%0d/%0d", sweep, kind, cycle);
  endfunction

  function automatic bit was_hit(string sweep, int kind, int cycle);
    return sweep_hits.exists(hit_key(sweep, kind, cycle));
  endfunction

  // One line for each kind with the cycles that it hit, against the
  // transfer's cycles from first to last, each of which must be hit
  function automatic void report_sweep(string sweep, string what, string kind_name, int kind, int first,
                                       string unit, int complete, int last);
    int    low;
    int    high;
    string lead;
    string missing;
    low     = last + 100;
    high    = first - 100;
    missing = "";
    for (int cycle = first - 1; cycle <= last + 4 * sweep_margin; cycle++) begin
      if (!was_hit(sweep, kind, cycle)) continue;
      if (cycle < low) low = cycle;
      if (cycle > high) high = cycle;
    end
    for (int cycle = first; cycle <= last; cycle++)
      if (!was_hit(sweep, kind, cycle)) missing = {missing, $sformatf(" %0d", cycle)};
    lead = "";
    if (low < 0) begin
      lead = "the setup phase and ";
      low  = 0;
    end
    $display("%s: %s, %s hit %s%s cycles %0d to %0d; undisturbed, it completes in cycle %0d and is idle to %0d",
             test_name, what, kind_name, lead, unit, low, high, complete, last);
    if (missing != "")
      fail($sformatf("%s, %s missed %s cycles%s", what, kind_name, unit, missing));
  endfunction

  // Undisturbed COMMAND copies of both kinds of the sweep. Their setup
  // phases start 11 pclk cycles apart, so that the ends of the setup phases
  // fall at spread phases of clk. Cycles count rising clk edges after the
  // pclk edge that ends the setup phase.
  task automatic time_commands(int count);
    bit        error;
    bit [31:0] bits;
    longint    setup;
    longint    origin;
    longint    done;
    int        low;
    int        complete;
    low   = 1 << 20;
    setup = pclk_fall_after(now_ps() + PCLK_PS);
    for (int i = 0; i < count; i++) begin
      bits = (i % 4 == 3) ? CMD_REINIT | CMD_SNAPSHOT : CMD_COMMIT | CMD_SNAPSHOT;
      while (setup - 2000 < now_ps()) setup += PCLK_PS;
      #((setup - 2000 - now_ps()) / 1000.0);
      command(bits, -1, error);
      done     = now_ps();
      origin   = to_ps(apb_setup_time + PCLK_NS / 2.0);
      complete = int'(clk_edges(done) - clk_edges(origin));
      if (complete < low) low = complete;
      if (complete > copy_complete) copy_complete = complete;
      if (int'(clk_edges(done + PCLK_PS) - clk_edges(origin)) > copy_last)
        copy_last = int'(clk_edges(done + PCLK_PS) - clk_edges(origin));
      if (bits[1]) wait_ready();
      setup += 11 * PCLK_PS;
    end
    $display("%s: %0d undisturbed COMMAND copies completed in clk cycles %0d to %0d after the setup phase",
             test_name, count, low, copy_complete);
  endtask

  // The copy after rst_n holds configuration writes until it has finished
  // (Ports and Registers 4.4), so the first write that waits marks its end.
  // Each write gives the shadow register its own value, so that the copy
  // takes the same set whichever write it meets. Each copy is cut off by
  // the next rst_n as soon as its write completes.
  task automatic time_fetches(int count);
    longint origin;
    longint done;
    int     tries;
    int     low;
    int     complete;
    low = 1 << 20;
    for (int i = 0; i < count; i++) begin
      reset_clear(0);
      origin = now_ps();
      tries  = 0;
      do begin
        reg_write(ADDR_COMB_RANK, config_register(shadow, ADDR_COMB_RANK));
        tries++;
      end while (apb_waits == 0 && tries < 40);
      done = now_ps();
      if (apb_waits == 0) fail("no register write was held by the copy after rst_n");
      complete = int'(clk_edges(done) - clk_edges(origin));
      if (complete < low) low = complete;
      if (complete > fetch_complete) fetch_complete = complete;
      if (int'(clk_edges(done + PCLK_PS) - clk_edges(origin)) > fetch_last)
        fetch_last = int'(clk_edges(done + PCLK_PS) - clk_edges(origin));
      if (int'(pclk_edges(done) - pclk_edges(origin)) > fetch_pclk_complete)
        fetch_pclk_complete = int'(pclk_edges(done) - pclk_edges(origin));
    end
    fetch_pclk_last = fetch_pclk_complete + 1;
    check_recovery(0);
    $display("%s: %0d copies after rst_n released their held write in clk cycles %0d to %0d after the release",
             test_name, count, low, fetch_complete);
  endtask

  // Cycle 0 needs room for a clear moment between the end of the setup
  // phase and the next rising clk edge, so its command waits for the phase
  // with the most room in the next 64 pclk cycles, or for the first with a
  // third of a clk period
  task automatic cut_command(int kind, int target, bit [31:0] bits);
    bit     error;
    int     started;
    int     hit;
    longint setup;
    longint best;
    longint origin;
    wait_cycles(command_random.random_range(20, 200));
    write_config(random_config(command_random));
    commit_until_accepted();
    while (set_outstanding) @(posedge clk);
    write_config(random_config(command_random));
    if (target == 0) begin
      setup = pclk_fall_after(now_ps() + 4000);
      best  = setup;
      for (int i = 0; i < 64 && clk_room(best + PCLK_PS / 2) < clk_period_ps / 3; i++) begin
        if (clk_room(setup + PCLK_PS / 2) > clk_room(best + PCLK_PS / 2)) best = setup;
        setup += PCLK_PS;
      end
      #((best - 2000 - now_ps()) / 1000.0);
    end
    started = apb_started;
    fork
      command(bits, -1, error);
      begin
        wait (apb_started > started);
        origin = to_ps(apb_setup_time + PCLK_NS / 2.0);
        reset_in_cycle(kind, origin, to_ps(apb_setup_time), target, hit);
        sweep_hits[hit_key("copy", kind, hit)] = 1;
      end
    join
    check_recovery(kind);
  endtask

  task automatic cut_fetch(int kind, int target);
    int hit;
    wait_cycles(command_random.random_range(20, 200));
    random_shadow_writes(2);
    reset_clear(0, target == 0 ? clk_period_ps / 3 : 0);
    reset_in_cycle(kind, now_ps(), 0, target, hit);
    sweep_hits[hit_key("fetch", kind, hit)] = 1;
    check_recovery(kind);
  endtask

  // The setup phase starts at the falling pclk edge after target rising
  // edges from the release of rst_n. For cycle 0 the release falls while
  // pclk is high, so that such a falling edge exists.
  task automatic command_behind_fetch(int target, bit [31:0] bits);
    bit     error;
    longint origin;
    longint setup;
    wait_cycles(command_random.random_range(20, 200));
    random_shadow_writes(2);
    reset_clear(0, 0, target == 0);
    origin = now_ps();
    setup  = to_ps(PCLK_START_NS) + PCLK_PS * (target + pclk_edges(origin));
    if (setup <= origin) setup += PCLK_PS;
    if (setup - 2000 > now_ps()) #((setup - 2000 - now_ps()) / 1000.0);
    command(bits, -1, error);
    sweep_hits[hit_key("command", 0, int'(pclk_edges(to_ps(apb_setup_time)) - pclk_edges(origin)))] = 1;
    check_recovery(0);
  endtask

  // Each sweep places one reset in every cycle of an undisturbed transfer,
  // which completes once the handshake has returned to idle (Ports and
  // Registers 4.4, Specification 5.1, 5.2), and a margin of one pclk cycle
  // past the idle cycle after it. It then repeats the cycles that a short
  // window passed on.
  task automatic sweep_copy();
    for (int pass = 0; pass < SWEEP_PASSES; pass++)
      for (int kind = 0; kind < 3; kind++)
        for (int target = -1; target <= copy_last + sweep_margin; target++)
          if (pass == 0 || (target <= copy_last && !was_hit("copy", kind, target)))
            cut_command(kind, target, ((target + seed) % 2 == 0) ? CMD_COMMIT | CMD_SNAPSHOT
                                                                 : CMD_REINIT | CMD_SNAPSHOT);
    for (int kind = 0; kind < 3; kind++)
      report_sweep("copy", "COMMAND copy", reset_names[kind], kind, -1, "clk", copy_complete, copy_last);
  endtask

  task automatic sweep_fetch();
    for (int pass = 0; pass < SWEEP_PASSES; pass++)
      for (int kind = 0; kind < 3; kind++)
        for (int target = 0; target <= fetch_last + sweep_margin; target++)
          if (pass == 0 || (target <= fetch_last && !was_hit("fetch", kind, target))) cut_fetch(kind, target);
    for (int kind = 0; kind < 3; kind++)
      report_sweep("fetch", "copy after rst_n", reset_names[kind], kind, 0, "clk", fetch_complete, fetch_last);
  endtask

  task automatic sweep_commands();
    for (int pass = 0; pass < SWEEP_PASSES; pass++)
      for (int target = 0; target <= fetch_pclk_last + 1; target++)
        if (pass == 0 || (target <= fetch_pclk_last && !was_hit("command", 0, target)))
          command_behind_fetch(target, ((target + seed) % 2 == 0) ? CMD_REINIT | CMD_SNAPSHOT
                                                                  : CMD_COMMIT | CMD_SNAPSHOT);
    report_sweep("command", "copy after rst_n", "COMMAND setup phases", 0, 0, "pclk", fetch_pclk_complete,
                 fetch_pclk_last);
  endtask

  task automatic test_resets();
    bit error;
    int kind;
    int delay;
    watchdog_ns = 6.0e6;
    startup();
    set_stall_free(1);
    traffic_done = 0;
    fork
      background_traffic();
    join_none
    for (int episode = 0; episode < 6; episode++) begin
      kind = episode / 2;
      wait_cycles(command_random.random_range(100, 500));
      while (commits_ok % 2 != (episode + 1) % 2) begin
        write_config(random_config(command_random));
        commit_until_accepted();
      end
      apb_quiet = 0;
      delay     = command_random.random_range(0, 80);
      fork
        apb_activity(command_random.random_range(2, 8));
        begin
          wait_cycles(delay);
          if (kind == 0) wait (!commit_in_flight);
          wait_reset_moment();
          apb_quiet = 1;
          reset_pulse(kind, (episode == 5) ? 40.0 : 0.0);
        end
      join
      wait_ready();
      wait_cycles(command_random.random_range(50, 300));
      check_status();
      check_counters();
      if (kind != 0) check_config_registers();
    end

    step("undisturbed copies at this clk period");
    sweep_margin = int'((PCLK_PS + clk_period_ps - 1) / clk_period_ps);
    time_commands(16);
    time_fetches(40);

    step("each reset at every clk cycle of a COMMAND copy");
    sweep_copy();

    step("each reset at every clk cycle of the copy after rst_n");
    sweep_fetch();

    step("a COMMAND at every pclk cycle of the copy after rst_n");
    sweep_commands();

    step("commands rejected while rst_n is held");
    wait_cycles(50);
    wait_reset_moment();
    assert_clk_reset();
    #(300.0);
    check_status(ST_CLK_RESET, ST_CLK_RESET);
    command(CMD_COMMIT, 1, error);
    wait_reset_moment();
    release_clk_reset();
    wait_ready();
    check_counters();
    traffic_done = 1;
    wait_drained();
    snapshot_and_check();
  endtask

  // ===========================================================================
  // Map words after an initialization
  // ===========================================================================

  localparam int INIT_DEV_EDGE  = 5;
  localparam int E5_OFFSET_LOW  = -1;
  localparam int E5_OFFSET_HIGH = 4;
  localparam int READ_SAMPLE    = 300;
  localparam int CLEAR_SAMPLE   = 0;
  localparam int OPEN_CELLS     = 10;
  localparam int OPEN_SAMPLE    = 100;

  function automatic scd_cfg_t init_dev_config(bit [15:0] init_dev);
    scd_cfg_t cfg;
    cfg           = reset_config();
    cfg.comb_rank = 2'd3;
    cfg.init_dev  = init_dev;
    return cfg;
  endfunction

  function automatic string edge_name(string origin, int offset);
    return $sformatf("%s%s%0d", origin, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic void flat_sweep(int carrier, int count, int sample, bit close = 1);
    stim.header(carrier);
    for (int i = 0; i < count; i++) stim.add_beat(0, close && i == count - 1, 16'(sample));
  endfunction

  // Every map word is taken to hold mean 0 and deviation init_dev, and each
  // combined value returned on hist_out is compared with what that gives
  function automatic void arm_readback(bit [15:0] init_dev, scd_cfg_t cfg);
    foreach (readback_map[k, i]) begin
      readback_map[k][i]   = {init_dev, 16'h0000};
      readback_seen[k][i]  = 0;
      readback_wrong[k][i] = 0;
    end
    foreach (readback_comb[i]) readback_comb[i] = 32'd0;
    readback_dev   = init_dev;
    readback_cfg   = cfg;
    readback_words = 0;
    readback_armed = 1;
  endfunction

  function automatic void readback_result(accept_t record, bit [7:0] seen);
    bit [31:0] map;
    bit [31:0] comb;
    int        norm;
    int        expected;
    map  = readback_map[record.carrier][record.index];
    comb = readback_comb[record.index];
    norm = normalize(record.sample, int'(map[15:0]), int'(map[31:16]));
    comb[8*record.carrier +: 8] = norm[7:0];
    readback_map[record.carrier][record.index] = map_update(record.sample, map, readback_cfg);
    readback_comb[record.index] = comb;
    expected = combine(comb, int'(readback_cfg.comb_rank));
    readback_seen[record.carrier][record.index] = 1;
    if (int'(seen) == expected || readback_wrong[record.carrier][record.index]) return;
    readback_wrong[record.carrier][record.index] = 1;
    readback_words++;
    if (readback_words == 1)
      fail($sformatf("carrier %0d cell %0d read back %0d, INIT_DEV %04h in every map word gives %0d",
                     record.carrier, record.index, seen, readback_dev, expected));
  endfunction

  // Each carrier is read over every cell and then swept with samples of 0.
  // A first read gives 128 or more and a sample of 0 leaves the carrier's
  // combiner byte at 128 or less, so no byte left by an earlier carrier can
  // hide a word that gives a lower value. Carrier 2 goes first.
  task automatic read_back_maps(string what);
    int order [CARRIERS] = '{2, 0, 1, 3};
    int missing;
    foreach (order[i]) begin
      flat_sweep(order[i], CELLS, READ_SAMPLE);
      if (i < CARRIERS - 1) flat_sweep(order[i], CELLS, CLEAR_SAMPLE);
    end
    wait_drained();
    readback_armed = 0;
    missing = 0;
    foreach (readback_seen[k, i]) if (!readback_seen[k][i]) missing++;
    if (missing > 0) fail($sformatf("%s: %0d map words not read back", what, missing));
    if (readback_words > 0)
      fail($sformatf("%s: %0d of %0d map words read back with another INIT_DEV than %04h", what, readback_words,
                     CARRIERS * CELLS, readback_dev));
  endtask

  // A sweep of carrier 0 left open, its cells written back
  task automatic open_sweep();
    flat_sweep(0, OPEN_CELLS, OPEN_SAMPLE, 0);
    wait_drained();
  endtask

  // The maps at INIT_DEV 0x0100, then an open sweep and a set with INIT_DEV
  // 0x0003 pending for the next header. A REINIT follows, and the flagged
  // header is accepted header_back edges before the last edge at which the
  // REINIT leaves vid_in_ready high, the open sweep's last cell gap edges
  // before the header. Edges count from the REINIT's deciding edge, and the
  // initialization's 512 cycles end at the edge before vid_in_ready is seen
  // high again.
  task automatic reinit_behind_header(int header_back, int gap);
    bit        error;
    real       period;
    real       setup;
    real       last_ns;
    real       header_ns;
    int        open_edges;
    int        edge_before;
    int        decide;
    int        header_edge;
    int        last_edge;
    int        start;
    int        offset;
    bit [15:0] expected;
    string     position;

    // Maps at 0x0100, and the edges that a REINIT leaves vid_in_ready high
    foreach (hist_store[i]) hist_store[i] = '0;
    reg_write(ADDR_INIT_DEV, 32'h0100);
    command(CMD_COMMIT, 0, error);
    while (set_outstanding) @(posedge clk);
    do begin
      command(CMD_REINIT, 0, error);
      wait_ready();
    end while (decide_ambiguous);
    open_edges = ready_fall_cycle - 1 - decide_cycle;

    open_sweep();
    reg_write(ADDR_INIT_DEV, 32'h0003);
    command(CMD_COMMIT, 0, error);

    // Setup end clear of the clk edges, and the last cell still ahead
    @(negedge clk);
    period = clk_step_ns;
    setup  = pclk_edge_ns;
    do begin
      setup      += PCLK_NS;
      edge_before = cycle + int'($floor((setup - clk_edge_ns) / period));
      decide      = edge_before + DECIDE_EDGE;
      header_edge = decide + open_edges - header_back;
      last_edge   = header_edge - gap;
    end while (last_edge < cycle + 2 || setup - 15.0 < $realtime
               || setup - (clk_edge_ns + (edge_before - cycle) * period) < EDGE_NS
               || clk_edge_ns + (edge_before + 1 - cycle) * period - setup < EDGE_NS);
    last_ns   = clk_edge_ns + (last_edge - cycle) * period;
    header_ns = clk_edge_ns + (header_edge - cycle) * period;

    fork
      begin
        #(last_ns - 0.75 * period - $realtime);
        stim.add_beat(0, 1, 16'(OPEN_SAMPLE));
      end
      begin
        #(header_ns - 0.75 * period - $realtime);
        stim.header(1);
      end
      begin
        #(setup - 15.0 - $realtime);
        command(CMD_REINIT, 0, error);
      end
    join
    wait_ready();

    if (decide_cycle != decide)
      fail($sformatf("REINIT decided at edge %0d, planned %0d", decide_cycle, decide));
    if (last_accept[OPEN_CELLS] != last_edge)
      fail($sformatf("last cell accepted at edge %0d, planned %0d", last_accept[OPEN_CELLS], last_edge));
    if (flag_accept != header_edge)
      fail($sformatf("flagged header accepted at edge %0d, planned %0d", flag_accept, header_edge));

    // A header that enters E5 at the start edge S or before has loaded its
    // set by the first write
    start    = init_end_cycle - INIT_CYCLES - 1;
    offset   = flag_accept + INIT_DEV_EDGE - start;
    expected = (offset <= 0) ? 16'h0003 : 16'h0100;
    if (!e5_offsets.exists(offset)) e5_offsets[offset] = 0;
    e5_offsets[offset]++;
    position = $sformatf("header at %s, last cell at %s", edge_name("D", header_edge - decide),
                         edge_name("D", last_edge - decide));
    $display("%s: %s, E5 at %s, INIT_DEV %04h expected", test_name, position, edge_name("S", offset), expected);

    // Carrier 1 is closed by a cell of sample 0, which gives 128 whatever
    // the word, so that it hides nothing in carrier 2
    arm_readback(expected, init_dev_config(16'h0003));
    stim.add_beat(0, 1, 16'(CLEAR_SAMPLE));
    read_back_maps(position);
  endtask

  // R4: re-initialization in the last cells of a full sweep
  task automatic test_reinit();
    bit       error;
    scd_cfg_t cfg;
    int       header_backs [9] = '{0, 0, 1, 0, 0, 0, 2, 1, 0};
    int       gaps         [9] = '{5, 6, 6, 7, 8, 9, 8, 9, 10};
    string    counts;
    startup();
    set_stall_free(1);
    cfg = random_config(stim);
    cfg.init_dev = 16'h0800;
    write_config(cfg);
    command(CMD_COMMIT, 0, error);
    for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, CELLS);
    stim.sweep(1, CELLS);
    wait_headers(5);
    wait_cell_index(1000);
    command(CMD_REINIT, 0, error);
    wait_cycles(150);
    check_status(ST_INIT_BUSY, ST_INIT_BUSY);
    wait_ready();
    for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, CELLS);
    wait_drained();

    step("the same with vid_out held");
    cfg.init_dev = 16'h0033;
    write_config(cfg);
    command(CMD_COMMIT, 0, error);
    set_stall_free(0);
    stim.sweep(2, CELLS);
    wait_headers(1);
    wait_cell_index(990);
    vid_out_hold = 1;
    wait_cycles(6);
    command(CMD_REINIT, 0, error);
    wait_cycles(40);
    vid_out_hold = 0;
    wait_ready();
    set_stall_free(1);
    for (int carrier = 3; carrier >= 0; carrier--) stim.sweep(carrier, CELLS);
    wait_drained();

    // The sweep starts at a different offset from the REINIT each time, so
    // that in some pass the initialization begins with cells of low address
    // in flight, which it writes first. Cells 0 to 7 are read again before
    // the next REINIT can cover a late write-back.
    step("re-initialization at each phase of a sweep's first cells");
    cfg.init_dev = 16'h0123;
    write_config(cfg);
    command(CMD_COMMIT, 0, error);
    for (int offset = 0; offset < 48; offset += 4) begin
      stim.sweep(offset / 4 % CARRIERS, 40, offset);
      command(CMD_REINIT, 0, error);
      wait_ready();
      stim.sweep(offset / 4 % CARRIERS, 8);
      wait_drained();
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, 64);
    wait_drained();

    // The fabric withholds the word of cell 0, so cells 0 to 7 stand in E2
    // to E9 when the REINIT arrives. The hold outlasts an initialization,
    // because it overwrites write-backs made while it runs, and only those
    // made after it would show that it started too early.
    step("re-initialization with cells held in E2 to E9");
    set_stall_free(0);
    hist_hold = 1;
    stim.sweep(1, 8);
    wait_plan_done();
    wait_cycles(20);
    command(CMD_REINIT, 0, error);
    wait_cycles(INIT_CYCLES + 80);
    hist_hold = 0;
    wait_ready();
    for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, 16);
    wait_drained();

    // vid_out held stops the pipeline with the cells of the first sweep past
    // E9. The next header and its cell 0 then wait in the input buffer, the
    // cell in the second entry, when the REINIT arrives.
    step("re-initialization with a cell in the second input buffer entry");
    vid_out_hold = 1;
    stim.sweep(2, 4);
    stim.sweep(1, 1, 30);
    wait_plan_done();
    command(CMD_REINIT, 0, error);
    wait_cycles(100);
    vid_out_hold = 0;
    wait_ready();
    set_stall_free(1);
    for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, 16);
    wait_drained();
    snapshot_and_check();

    // Pairs of header edge before the last open edge and last cell gap,
    // from E5 before the start to E5 at the fourth edge after it
    step("flagged header entering E5 around the start of a re-initialization");
    set_stall_free(1);
    write_config(init_dev_config(16'h0100));
    foreach (gaps[i]) reinit_behind_header(header_backs[i], gaps[i]);
    counts = "";
    for (int offset = E5_OFFSET_LOW; offset <= E5_OFFSET_HIGH; offset++) begin
      if (!e5_offsets.exists(offset)) begin
        e5_offsets[offset] = 0;
        fail($sformatf("no flagged header entered E5 at %s for the start S of an initialization",
                       edge_name("S", offset)));
      end
      counts = {counts, $sformatf(" %s:%0d", edge_name("S", offset), e5_offsets[offset])};
    end
    $display("%s: positions by the edge of E5 against the start S of the initialization:%s", test_name, counts);

    step("second re-initialization with no COMMIT between");
    command(CMD_REINIT, 0, error);
    wait_ready();
    arm_readback(16'h0003, init_dev_config(16'h0003));
    read_back_maps("second re-initialization");

    // Cell 10 of carrier 0 closes the open sweep after the initialization
    step("re-initialization with a set pending and no header");
    open_sweep();
    reg_write(ADDR_INIT_DEV, 32'h0400);
    command(CMD_COMMIT, 0, error);
    command(CMD_REINIT, 0, error);
    wait_ready();
    check_status(ST_PENDING, ST_PENDING);
    arm_readback(16'h0003, init_dev_config(16'h0400));
    stim.add_beat(0, 1, 16'(CLEAR_SAMPLE));
    read_back_maps("set pending");

    step("COMMIT applied at once, then re-initialization");
    reg_write(ADDR_INIT_DEV, 32'h0200);
    command(CMD_COMMIT, 0, error);
    while (set_outstanding) @(posedge clk);
    wait_status_lag();
    check_status(0, ST_PENDING);
    command(CMD_REINIT, 0, error);
    wait_ready();
    arm_readback(16'h0200, init_dev_config(16'h0200));
    read_back_maps("set applied at once");
    snapshot_and_check();
  endtask

  // R5: sweeps of 0 to 8 cells, every pair of carrier and length
  task automatic test_short();
    int symbols = CARRIERS * 9;
    int order [$];
    startup();
    set_stall_free(1);
    for (int first = 0; first < symbols; first++) begin
      order.push_back(first);
      for (int second = first + 1; second < symbols; second++) begin
        order.push_back(first);
        order.push_back(second);
      end
    end
    order.push_back(order[0]);
    foreach (order[i]) stim.sweep(order[i] / 9, order[i] % 9);
    stim.header(0);
    stim.cells_from(0, 0, 3);
    stim.header(1, 1);
    stim.header(2);
    stim.cells_from(2, 0, 2);
    wait_drained();
    snapshot_and_check();
  endtask

  // R6: back-to-back sweeps of 512 to 520 cells
  task automatic test_half();
    startup();
    set_stall_free(1);
    for (int cells = 512; cells <= 520; cells++) stim.sweep(0, cells);
    for (int cells = 512; cells <= 520; cells++) stim.sweep((cells + 1) % 4, cells);
    stim.sweep(2, 520);
    wait_drained();
    snapshot_and_check();
  endtask

  // Framing errors, a commit in a gap and a rank change at a header, then
  // the last cells of sweeps and the DETECTIONS rounds
  task automatic test_framing();
    bit       error;
    scd_cfg_t cfg;
    startup();
    set_stall_free(1);
    stim.cells_from(0, 0, 3, 1);
    stim.cells_from(0, 0, 2, 0);
    stim.sweep(0, 5);
    stim.header(1);
    stim.cells_from(1, 0, 1030);
    stim.header(2);
    stim.cells_from(2, 0, 1027, 0);
    stim.header(3);
    stim.cells_from(3, 0, 10, 0);
    stim.header(0);
    stim.header(1, 1);
    stim.cells_from(1, 0, 4, 1);
    stim.sweep(1, 30);
    stim.cells_from(1, 0, 1, 1);
    stim.header(2);
    stim.cells_from(2, 0, 1024, 1);
    stim.sweep(3, 12);
    stim.sweep(2, 2);
    stim.header(3);
    stim.header(0, 1);
    stim.sweep(1, 3);
    wait_drained();
    snapshot_and_check();

    step("commit in a gap of an open sweep");
    write_config(random_config(stim));
    stim.header(1);
    stim.cells_from(1, 0, 100, 0);
    stim.cells_from(1, 100, 100, 1, 300);
    stim.sweep(2, 50);
    wait_cell_index(99);
    wait_cycles(40);
    command(CMD_COMMIT, 0, error);
    wait_cycles(10);
    check_status(ST_PENDING, ST_PENDING);
    wait_drained();

    step("rank change, last cell directly followed by the flagged header");
    cfg = random_config(stim);
    for (int s = 0; s < stat_count; s++) cfg.stat_rank[s] = 5'(16 - s % 17);
    write_config(cfg);
    stim.sweep(2, 300);
    stim.sweep(3, 300);
    stim.sweep(2, 40);
    wait_headers(1);
    wait_cycles(100);
    command(CMD_COMMIT, 0, error);
    wait_drained();
    snapshot_and_check();

    // The last-cell cases and both seeds of the DETECTIONS rounds run here
    // rather than as runs of their own, because sign-off takes at most 12
    // runs. Both resets come first, so that each part starts from the reset
    // values with the counters at 0.
    step("last cells of sweeps");
    restart();
    last_cell_cases();

    step("DETECTIONS rounds of seed 1");
    restart();
    last_count_rounds(1);

    step("DETECTIONS rounds of seed 2");
    restart();
    last_count_rounds(2);
  endtask

  // Register map, errors, status bits and counters
  task automatic test_registers();
    bit        error;
    scd_cfg_t  cfg;
    bit [11:0] unmapped [];
    bit [11:0] read_only [] = '{ADDR_STATUS, ADDR_PARAMS, ADDR_SWEEPS, ADDR_FRAME_ERRORS, ADDR_DETECTIONS};
    startup();
    set_stall_free(1);

    step("reset values and masks");
    reg_read(ADDR_COMMAND, 0, 32'hffff_ffff);
    reg_read(ADDR_PARAMS, stat_count, 32'hffff_ffff);
    check_counters();
    write_config(random_config(stim));
    check_config_registers();
    reg_write(ADDR_MAP_RATES, 32'hffff_ffff);
    reg_write(ADDR_INIT_DEV, 32'hffff_ffff);
    reg_write(ADDR_COMB_RANK, 32'hffff_ffff);
    reg_write(ADDR_OUTPUT, 32'hffff_ffff);
    for (int s = 0; s < stat_count; s++) reg_write(stat_address(s), 32'hffff_ffff);
    check_config_registers();
    reg_write(ADDR_OUTPUT | 12'h3, 32'h0000_5a05);
    reg_write(ADDR_STAT | 12'h1, 32'h0000_f311);
    reg_check(ADDR_OUTPUT | 12'h2);
    check_config_registers();

    step("errors change nothing");
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h0FC, stat_address(stat_count), stat_address(stat_count) + 12'h004,
                 12'h1FC, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_error(0, unmapped[i]);
      reg_error(1, unmapped[i]);
    end
    foreach (read_only[i]) reg_error(1, read_only[i]);
    check_config_registers();
    reg_read(ADDR_PARAMS, stat_count, 32'hffff_ffff);
    check_counters();
    command(32'h0, 0, error);
    check_status(0, ST_PENDING | ST_INIT_BUSY | ST_CLK_RESET);

    step("traffic with detections, then the counters");
    cfg = reset_config();
    cfg.threshold = 8'd100;
    write_config(cfg);
    command(CMD_COMMIT | CMD_SNAPSHOT, 0, error);
    check_counters();
    stim.cells_from(0, 0, 2);
    for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, 300);
    stim.header(1);
    stim.cells_from(1, 0, 20, 0);
    stim.sweep(2, 10);
    wait_drained();
    snapshot_and_check();
    if (count_detections == 0) fail("no detection in the register test traffic");

    // The sweep stays open until STATUS has been read, so that the set is
    // pending however long the register writes take at this clk period
    // (Ports and Registers 4.4)
    step("pending commit seen in status, reinit and init_busy");
    stim.header(3);
    stim.cells_from(3, 0, 400, 0);
    wait_headers(1);
    write_config(random_config(stim));
    command(CMD_COMMIT | CMD_SNAPSHOT, 0, error);
    wait_cycles(6);
    check_status(ST_PENDING, ST_PENDING);
    check_counters();
    stim.cells_from(3, 400, 1);
    wait_drained();
    wait_cycles(20);
    wait_status_lag();
    check_status(0, ST_PENDING);
    command(CMD_REINIT | CMD_SNAPSHOT, 0, error);
    wait_cycles(100);
    check_status(ST_INIT_BUSY, ST_INIT_BUSY);
    wait_ready();
    wait_status_lag();
    check_status(0, ST_INIT_BUSY);
    stim.sweep(0, 100);
    wait_drained();
    command(CMD_COMMIT | CMD_REINIT | CMD_SNAPSHOT, 0, error);
    wait_ready();
    stim.sweep(0, 100);
    wait_drained();
    write_config(random_config(stim));
    command(CMD_COMMIT | CMD_REINIT, 0, error);
    wait_ready();
    stim.sweep(1, 100);
    wait_drained();
    snapshot_and_check();

    step("presetn alone");
    write_config(random_config(stim));
    stim.sweep(1, 200);
    wait_headers(1);
    wait_cycles(30);
    #(2.1);
    assert_pclk_reset();
    #(reset_ns);
    release_pclk_reset();
    wait_cycles(12);
    check_config_registers();
    check_counters();
    check_status(ST_STALE, ST_STALE);
    wait_drained();
    commit_until_accepted();
    check_status(0, ST_STALE);
    stim.sweep(1, 100);
    wait_drained();

    step("long rst_n: commands rejected, registers still written");
    wait_cycles(20);
    #(2.1);
    assert_clk_reset();
    #(200.0);
    check_status(ST_CLK_RESET, ST_CLK_RESET);
    command(CMD_COMMIT, 1, error);
    command(CMD_SNAPSHOT, 1, error);
    write_config(random_config(stim));
    check_config_registers();
    // Half the initialization's 512 cycles after the release, in clk cycles
    // at any period (Ports and Registers 5.2, 5.3)
    release_clk_reset();
    wait_cycles(INIT_CYCLES / 2);
    check_status(ST_INIT_BUSY, ST_INIT_BUSY | ST_CLK_RESET);
    wait_ready();
    wait_status_lag();
    check_status(0, ST_INIT_BUSY | ST_CLK_RESET | ST_STALE);
    check_counters();
    stim.sweep(2, 100);
    wait_drained();
    snapshot_and_check();
  endtask

  // ===========================================================================
  // Last cells of sweeps
  // ===========================================================================

  // One statistic at rank 8 with the only weight sets the video of a cell to
  // (level * weight) >>> OUT_SHIFT, saturated, where level fills at least 9
  // of the 17 ranked values. A history word of 16 equal bytes keeps 9 of them
  // through 7 returns, whatever the samples.
  function automatic scd_cfg_t level_config(int weight, int shift, int threshold);
    scd_cfg_t cfg;
    cfg = random_config(stim);
    cfg.out_shift = 5'(shift);
    cfg.threshold = 8'(threshold);
    for (int s = 0; s < stat_count; s++) cfg.weight[s] = 8'd0;
    cfg.stat_rank[0] = 5'd8;
    cfg.weight[0]    = 8'(weight);
    level_weight = weight;
    level_shift  = shift;
    return cfg;
  endfunction

  function automatic int level_video(int level);
    return clamp_byte(longint'(level * level_weight) >>> level_shift);
  endfunction

  function automatic void set_level(int index, int level);
    hist_store[index] = {16{8'(level)}};
  endfunction

  function automatic void random_levels(int count, int low, int high);
    for (int i = 0; i < count; i++) set_level(i, stim.random_range(low, high));
  endfunction

  // Levels are set while the pipeline is drained. Sweeps planned together
  // must end on different cells, because each sets the level of its own
  // last cell for all of them.
  function automatic void level_sweep(int carrier, int count, int last_level);
    set_level(count - 1, last_level);
    stim.sweep(carrier, count);
    planned_last_videos.push_back(level_video(last_level));
  endfunction

  function automatic void clear_last_cell_counts();
    last_cell_videos.delete();
    planned_last_videos.delete();
    detection_checks  = 0;
    cleared_checks    = 0;
    cleared_at_check  = 0;
    cut_cells         = 0;
    cut_cells_flagged = 0;
  endfunction

  function automatic void seed_streams(int unsigned value);
    stim.reseed(value, 0);
    source_random.reseed(value, 1);
    fabric_random.reseed(value, 2);
    sink_random.reseed(value, 3);
    bus_random.reseed(value, 4);
    command_random.reseed(value, 5);
  endfunction

  // Both resets between parts of a run
  task automatic restart();
    wait_drained();
    wait_reset_moment();
    reset_once(2);
    wait_ready();
    wait_status_lag();
    check_status(0, 32'hf);
    check_config_registers();
  endtask

  // DETECTIONS against the model
  task automatic check_detections();
    bit error;
    int predicted;
    int cleared;
    wait_drained();
    command(CMD_SNAPSHOT, 0, error);
    apb_call(APB_COUNTER, 0, ADDR_DETECTIONS, command_random.next_random());
    predicted = scoreboard.predicted_detections();
    cleared   = scoreboard.last_cells_cleared();
    detection_checks++;
    if (cleared > cleared_at_check) cleared_checks++;
    cleared_at_check = cleared;
    if (int'(apb_value) != predicted)
      fail($sformatf("DETECTIONS reads %0d, the model predicts %0d flagged cells", apb_value, predicted));
    if (count_detections != predicted)
      fail($sformatf("%0d flagged cells seen on vid_out, the model predicts %0d", count_detections, predicted));
  endtask

  function automatic void compare_last_cells();
    if (last_cell_videos.size() != planned_last_videos.size()) begin
      fail($sformatf("%0d last cells seen, %0d planned", last_cell_videos.size(), planned_last_videos.size()));
      return;
    end
    foreach (planned_last_videos[i])
      if (last_cell_videos[i] != planned_last_videos[i])
        fail($sformatf("last cell %0d of the run has video %0d, planned %0d", i, last_cell_videos[i],
                       planned_last_videos[i]));
  endfunction

  // Last cells above, at and below THRESHOLD, one-cell sweeps, back-to-back
  // sweeps, and sweeps cut off before their last cell
  task automatic last_cell_cases();
    bit error;
    int threshold    = 128;
    int above        = 0;
    int at_threshold = 0;
    int below        = 0;
    clear_last_cell_counts();
    set_stall_free(1);
    write_config(level_config(16, 4, threshold));
    command(CMD_COMMIT, 0, error);
    check_detections();

    // Every header carries bit 8 set, so that a flag clear reaching a header
    // beat changes its data
    stim.azimuth = 'h100;

    step("last cells above, at and below the threshold");
    random_levels(64, 40, 250);
    level_sweep(0, 64, 200);
    level_sweep(1, 50, 60);
    level_sweep(2, 30, threshold);
    level_sweep(3, 20, threshold - 1);
    level_sweep(0, 10, 255);
    check_detections();

    step("one-cell sweeps");
    for (int carrier = 0; carrier < CARRIERS; carrier++) level_sweep(carrier, 1, 220);
    check_detections();
    level_sweep(0, 1, threshold);
    stim.sweep(2, 0);
    level_sweep(1, 1, threshold);
    check_detections();
    stim.sweep(3, 0);
    level_sweep(3, 1, 90);
    stim.sweep(1, 0);
    level_sweep(2, 1, 90);
    check_detections();

    step("back-to-back sweeps");
    random_levels(100, 40, 250);
    for (int count = 2; count <= 9; count++) level_sweep(count % 4, count, (count % 2 == 1) ? 230 : 50);
    stim.sweep(0, 0);
    level_sweep(2, 100, 200);
    level_sweep(2, 99, 30);
    level_sweep(2, 98, 180);
    stim.sweep(1, 0);
    check_detections();

    step("back-to-back sweeps with stalls on every stream");
    random_levels(40, 40, 250);
    set_stall_free(0);
    out_stall_percent  = 15;
    out_burst_max      = 5;
    hist_stall_percent = 10;
    vid_stall_percent  = 5;
    for (int count = 33; count <= 40; count++) level_sweep(count % 4, count, (count % 2 == 1) ? 180 : 100);
    set_stall_free(1);
    check_detections();

    step("sweeps cut off before their last cell");
    random_levels(CELLS, 40, 250);
    set_level(19, 220);
    set_level(CELLS - 1, 220);
    stim.header(0);
    stim.cells_from(0, 0, 20, 0);
    level_sweep(1, 30, 70);
    stim.header(2);
    stim.cells_from(2, 0, CELLS, 0);
    stim.cells_from(2, CELLS, 1, 1);
    stim.sweep(3, 0);
    check_detections();
    if (cut_cells != 2 || cut_cells_flagged != 2)
      fail($sformatf("%0d of %0d cut sweeps ended on a flagged cell, expected 2 of 2", cut_cells_flagged, cut_cells));

    step("full sweep");
    random_levels(CELLS, 40, 250);
    level_sweep(3, CELLS, 240);
    check_detections();

    compare_last_cells();
    foreach (last_cell_videos[i]) begin
      if (last_cell_videos[i] > threshold) above++;
      if (last_cell_videos[i] == threshold) at_threshold++;
      if (last_cell_videos[i] < threshold) below++;
    end
    $display("%s: %0d last cells above THRESHOLD %0d, %0d at it and %0d below; %0d DETECTIONS reads",
             test_name, above, threshold, at_threshold, below, detection_checks);
    if (above == 0 || at_threshold == 0 || below == 0)
      fail("the last cells did not cover video above, at and below THRESHOLD");
  endtask

  task automatic test_last_cell();
    startup();
    last_cell_cases();
  endtask

  // DETECTIONS after single sweeps and pairs of back-to-back sweeps, some
  // with an empty sweep between them, with random weights, shifts and
  // thresholds and with stalls in every other round. Every stream is seeded
  // again from round_seed, so that the framing run covers both seeds
  // whatever its +seed.
  task automatic last_count_rounds(int unsigned round_seed);
    bit error;
    int top_video;
    int threshold;
    int lowest_above;
    int count;
    int second_count;
    int level;
    seed_streams(round_seed);
    clear_last_cell_counts();
    set_stall_free(1);
    stim.azimuth = 'h100;
    for (int round = 0; round < 4; round++) begin
      // Weight, shift and threshold of the round
      level_weight = stim.random_range(8, 40);
      level_shift  = stim.random_range(3, 6);
      top_video    = level_video(255);
      threshold    = stim.random_range((top_video / 3 > 1) ? top_video / 3 : 1, top_video);
      write_config(level_config(level_weight, level_shift, threshold));
      command(CMD_COMMIT, 0, error);
      lowest_above = 0;
      while (level_video(lowest_above) < threshold) lowest_above++;
      step($sformatf("weight %0d, OUT_SHIFT %0d, THRESHOLD %0d, lowest level flagged %0d",
                     level_weight, level_shift, threshold, lowest_above));

      // Stalls in odd rounds
      set_stall_free(round % 2 == 0);
      if (round % 2 == 1) begin
        out_stall_percent  = 10;
        out_burst_max      = 8;
        hist_stall_percent = 20;
        vid_stall_percent  = 10;
      end

      for (int sweep = 0; sweep < 8; sweep++) begin
        random_levels(CELLS, 0, 255);
        case (stim.random_range(0, 9))
          0, 1:       count = 1;
          2, 3, 4, 5: count = stim.random_range(2, 40);
          6, 7, 8:    count = stim.random_range(41, 300);
          default:    count = CELLS;
        endcase
        level = stim.chance(70) ? stim.random_range(lowest_above, 255) : stim.random_range(0, lowest_above - 1);
        level_sweep(stim.random_range(0, 3), count, level);
        if (stim.chance(30)) stim.sweep(stim.random_range(0, 3), 0);
        if (stim.chance(40)) begin
          second_count = stim.random_range(1, 60);
          if (second_count == count) second_count = (count > 1) ? count - 1 : 2;
          level = stim.chance(50) ? stim.random_range(lowest_above, 255) : stim.random_range(0, lowest_above - 1);
          level_sweep(stim.random_range(0, 3), second_count, level);
        end
        check_detections();
      end
      set_stall_free(1);
    end

    compare_last_cells();
    $display("%s: seed %0d, %0d last cells cleared, %0d below THRESHOLD; %0d DETECTIONS reads, %0d after a cleared last cell",
             test_name, round_seed, scoreboard.last_cells_cleared(), scoreboard.last_cells_below(), detection_checks,
             cleared_checks);
    if (cleared_checks == 0 || scoreboard.last_cells_below() == 0)
      fail("the last cells did not cover video above and below THRESHOLD");
  endtask

  task automatic test_last_count();
    startup();
    last_count_rounds(seed);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  bit test_started;
  bit test_finished;

  initial begin wait (test_started); if (test_name == "workload")  begin test_workload();  test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "stalls")    begin test_stalls();    test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "commits")   begin test_commits();   test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "shadow")    begin test_shadow();    test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "resets")    begin test_resets();    test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "reinit")    begin test_reinit();    test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "short")     begin test_short();     test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "half")      begin test_half();      test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "framing")   begin test_framing();   test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "registers") begin test_registers(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "last_cell")  begin test_last_cell();  test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "last_count") begin test_last_count(); test_finished = 1; end end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    test_started  = 0;
    test_finished = 0;
    errors        = 0;
    handshake_time = 0.0;
    checked_beats = 0;
    prdata_armed  = 0;
    prdata_cycles = 0;
    cycle         = 0;
    checks_armed  = 0;
    headers_seen  = 0;
    cells_seen    = 0;
    last_cell_index = -1;
    set_start_headers = 0;
    apb_quiet     = 0;
    scoreboard    = new(reset_config());
    shadow        = reset_config();
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 9'd0;
    vid_in_valid  = 1'b0;
    vid_in_header = 1'b0;
    vid_in_last   = 1'b0;
    vid_in_data   = 16'd0;
    hist_in_valid = 1'b0;
    hist_in_data  = '0;
    vid_out_ready = 1'b1;
    hist_out_ready = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    apb_busy      = 0;
    vid_fire      = 0;
    vid_head_armed = 0;
    vid_gap_left  = 0;
    vid_stall_percent = 0;
    hist_fire     = 0;
    hist_stall_percent = 0;
    out_stall_percent = 0;
    out_burst_max = 1;
    vid_out_low_left  = 0;
    hist_out_low_left = 0;
    vid_out_hold  = 0;
    hist_hold     = 0;
    stall_free        = 1;
    epoch         = 0;
    beat_seq      = 0;
    max_latency   = 0;
    last_progress = 0;
    command_id    = 0;
    commits_ok    = 0;
    commit_in_flight = 0;
    set_clear_time = 0.0;
    set_end_time  = 0.0;
    set_end_cycle = 0;
    set_carrier_seq = -1;
    set_idle_run  = 0;
    low_run       = 0;
    readback_armed = 0;
    reinit_optional = 0;
    command_in_reset = 0;
    apb_started   = 0;
    apb_setup_time = 0.0;
    init_done_time = 0.0;
    clk_reset_time = 0.0;
    clk_release_time = 0.0;
    pclk_reset_time = 0.0;
    pclk_release_time = 0.0;
    release_cycle = 0;
    pclk_resets   = 0;
    traffic_done  = 0;
    stale_state   = 1;
    stale_dirty   = 0;
    stall_made    = 0;
    flag_seq      = 0;
    flag_release  = -1;
    hold_armed    = 0;
    hold_stage    = 0;
    holds_taken   = 0;
    longest_hold  = 0;
    tracked_cycles = 0;
    tracked_beats = 0;
    clk_edge_ns   = 0.0;
    clk_step_ns   = 0.0;
    pclk_edge_ns  = 0.0;
    setup_end_ns  = 0.0;
    setup_edges   = DECIDE_EDGE;
    decide_cycle  = -1;
    probes_ambiguous = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stim          = new(seed);
    source_random = new(seed, 1);
    fabric_random = new(seed, 2);
    sink_random   = new(seed, 3);
    bus_random    = new(seed, 4);
    command_random = new(seed, 5);
    for (int i = 0; i < CELLS; i++)
      for (int k = 0; k < 16; k++) hist_store[i][8*k +: 8] = 8'(stim.random_range(70, 190));

    clear_clk_state();

    // Both resets fall before the first clock edge, so that every register
    // sees an asynchronous reset edge whatever its start value
    #(1.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    command_wait_bounds();

    // Each reset lasts 4 cycles of the slower clock, the minimum of Ports
    // and Registers 5.1
    reset_ns = 4.0 * (period_ns > PCLK_NS ? period_ns : PCLK_NS);
    $display("%s: a COMMAND waits %0d to %0d pclk cycles at this clk period", test_name, command_waits_low,
             command_waits_high);
    if (!(test_name inside {"workload", "stalls", "commits", "shadow", "resets", "reinit", "short", "half",
                            "framing", "registers", "last_cell", "last_count"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
    test_started = 1;
    wait (test_finished);
    wait_drained();
    wait_cycles(30);
    if (scoreboard.pending_ops() != 0)
      fail($sformatf("%0d accepted beats or commands never processed", scoreboard.pending_ops()));
    if (scoreboard.states[0].expected_video.size() != 0 || scoreboard.states[0].expected_history.size() != 0)
      fail("outputs expected but never seen");
    finish_run();
  end

endmodule
