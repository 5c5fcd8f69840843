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

  localparam int LATENCY       = 18;
  localparam int INIT_CYCLES   = 512;
  localparam int REINIT_SLACK  = 48;
  localparam int FETCH_SLACK   = 400;
  localparam int APB_LIMIT     = 400;
  localparam int MAX_ERRORS    = 8;
  localparam int STALL_LIMIT   = 20000;
  localparam real PCLK_NS      = 20.0;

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

  initial begin
    int period_ps;
    int high_ps;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(3.3);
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

  function automatic void replan_history();
    beat_t offered;
    offered.header = vid_in_header;
    offered.last   = vid_in_last;
    offered.data   = vid_in_data;
    offered.gap    = 0;
    hist_return_cells.delete();
    stim.replan(vid_in_valid && !vid_fire, offered);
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
      if (stim.cells.size() > 0 && !hist_hold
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
    record.seq   = beat_seq;
    record.index = -1;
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
      if (set_outstanding && set_carrier_seq < 0 && cycle > set_end_cycle) set_carrier_seq = beat_seq;
      headers_seen++;
    end else if (!frame_open || frame_next >= CELLS) begin
      count_frame_errors++;
      if (frame_open && vid_in_last) frame_open = 0;
    end else begin
      index        = frame_next;
      frame_next++;
      record.index = index;
      last_accept[index] = cycle;
      scoreboard.cell_beat(frame_carrier, index, vid_in_data, vid_in_last);
      beat_records.push_back(record);
      cell_records.push_back(record);
      accepted_beats++;
      if (stall_free) consume_at.push_back(cycle + 10);
      if (vid_in_last) frame_open = 0;
      last_cell_index = index;
      cells_seen++;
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
    if (stall_free && record.epoch == epoch) begin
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
    if (stall_free && record.epoch == epoch) begin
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
    exact = stall_free && !reset_window && !reinit_window && rst_n;
    if (exact) exact_ready++;
    if (exact && vid_in_ready !== !interlock)
      fail($sformatf("vid_in_ready %0b, expected %0b from the interlock rule (predicted cell %0d)",
                     vid_in_ready, !interlock, frame_open ? frame_next : -1));
    if (vid_in_ready !== 1'b1) begin
      low_run++;
    end else begin
      if (low_run > 0) ready_rose(low_run);
      low_run = 0;
    end
    if (reset_window && (!clk_released || cycle - release_cycle < INIT_CYCLES) && hist_in_ready !== 1'b0)
      fail("hist_in_ready high during reset or initialization");
    if (stall_free && !reset_window && rst_n && hist_in_ready !== (hist_count < 2))
      fail($sformatf("hist_in_ready %0b with %0d words in the input buffer", hist_in_ready, hist_count));
  endfunction

  function automatic void check_held_outputs();
    bit [17:0] video;
    video = {vid_out_header, vid_out_last, vid_out_data};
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

  always @(posedge clk) begin
    cycle++;
    if (!checks_armed) begin
      if (!rst_n && cycle >= 3) checks_armed = 1;
    end else begin
      monitor_edge();
    end
  end

  function automatic void monitor_edge();
    check_handshake_source();
    check_held_outputs();
    check_ready_rules();
    if (vid_in_valid === 1'b1 && vid_in_ready === 1'b1) accept_beat();
    if (hist_in_valid === 1'b1 && hist_in_ready === 1'b1) take_history_word();
    if (hist_out_valid === 1'b1 && hist_out_ready === 1'b1) history_returned();
    if (vid_out_valid === 1'b1 && vid_out_ready === 1'b1) video_out();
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
    if (bits[2:0] != 3'd0 && !abandoned && !error && clk_reset_time < start && pclk_settled(start) && waits < 8)
      fail($sformatf("COMMAND %0h completed after %0d wait cycles, too early to have been carried out", bits, waits));
    if (bits[2:0] == 3'd0 && !abandoned && (waits != 0 || error) && pclk_settled(start) && !reset_window)
      fail($sformatf("COMMAND %0h with no bit set took %0d wait cycles, pslverr %0b", bits, waits, error));
    if (bits[2:0] != 3'd0 && !abandoned && clk_side_idle(start) && clk_reset_time < start && pclk_settled(start)
        && (waits < 8 || waits > 10))
      fail($sformatf("COMMAND %0h held pready low for %0d cycles, expected 8 to 10", bits, waits));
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
    wait (apb_completed >= ticket);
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

  task automatic set_stall_free(bit on);
    if (on) begin
      vid_out_hold = 0;
      wait_drained();
      hist_count = 0;
      consume_at.delete();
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
    wait_cycles(12);
    check_status(0, 32'hf);
    check_config_registers();
  endtask

  task automatic wait_headers(int count);
    int target = headers_seen + count;
    wait (headers_seen >= target);
  endtask

  task automatic wait_cell_index(int index);
    int seen;
    do begin
      seen = cells_seen;
      wait (cells_seen > seen);
    end while (last_cell_index != index);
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

  // R1: a new set at every header of back-to-back sweeps
  task automatic test_commits();
    bit error;
    startup();
    set_stall_free(1);
    write_config(random_config(stim));
    for (int round = 0; round < 6; round++)
      for (int carrier = 0; carrier < CARRIERS; carrier++) stim.sweep(carrier, 160);
    for (int sweep = 0; sweep < 24; sweep++) begin
      wait (headers_seen > sweep);
      wait_cycles(LATENCY + 6);
      command(CMD_COMMIT, 0, error);
      if (sweep % 3 == 1) begin
        wait_cycles(4);
        check_status(ST_PENDING, ST_PENDING);
        write_config(random_config(stim));
        command(CMD_COMMIT, 1, error);
      end else begin
        write_config(random_config(stim));
      end
    end
    wait_drained();
    wait_cycles(20);
    check_status(0, ST_PENDING);

    step("commit in a 40-cycle gap of an open sweep");
    write_config(random_config(stim));
    stim.header(1);
    stim.cells_from(1, 0, 80, 0);
    stim.cells_from(1, 80, 80, 1, 40);
    stim.sweep(2, 60);
    wait_cell_index(79);
    wait_cycles(2);
    command(CMD_COMMIT, 0, error);
    check_status(ST_PENDING, ST_PENDING);
    wait_drained();
    snapshot_and_check();
  endtask

  // R2: writes right behind a commit, headers at varied phases of it
  task automatic test_shadow();
    bit       error;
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

    step("header at every phase of the commit");
    for (int phase = 0; phase < 48; phase++) begin
      stim.sweep(phase % 4, 40);
      stim.sweep((phase + 1) % 4, 20);
      wait_headers(1);
      wait_cycles(phase);
      command(CMD_COMMIT, -1, error);
      write_config(random_config(stim));
      wait_drained();
    end

    step("a second commit while the first is pending");
    commit_until_accepted();
    stim.sweep(2, 300);
    stim.sweep(3, 50);
    wait_headers(1);
    wait_cycles(5);
    command(CMD_COMMIT, 0, error);
    write_config(random_config(stim));
    command(CMD_COMMIT, 1, error);
    check_status(ST_PENDING, ST_PENDING);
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
  // 80 ns later, also clear of the edges, so that no edge sees them change.
  task automatic wait_reset_moment();
    real phase;
    @(negedge clk);
    #(0.6 + 0.1 * command_random.random_range(0, 15));
    phase = $realtime - 3.3;
    phase = phase - 10.0 * $floor(phase / 10.0);
    if (phase < 0.4 || phase > 9.6) #(0.8);
  endtask

  task automatic reset_pulse(int kind, real skew);
    bit [11:0] addr;
    bit [31:0] value;
    fork
      begin
        if (kind != 1) assert_clk_reset();
        if (kind != 0) assert_pclk_reset();
        #(80.0);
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
        #(80.0 + (kind == 2 ? skew : 0.0));
        if (kind == 1) reg_check(ADDR_COMB_RANK);
        else begin
          addr = command_random.chance(50) ? ADDR_OUTPUT : ADDR_INIT_DEV;
          reg_write(addr, command_random.next_random());
        end
      end
    join
  endtask

  // Each sweep runs from the start of the access phase, or from the release
  // of rst_n, until past the end of an undisturbed copy handshake
  localparam int  COPY_OFFSETS   = 26;
  localparam int  FETCH_OFFSETS  = 34;
  localparam int  FETCH_COMMANDS = 16;
  localparam real RESET_NS       = 80.0;

  // kind 0 is rst_n alone, 1 presetn alone, 2 both
  task automatic reset_once(int kind);
    if (kind != 1) assert_clk_reset();
    if (kind != 0) assert_pclk_reset();
    #(RESET_NS);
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

  task automatic cut_command(int kind, int offset, bit [31:0] bits);
    bit error;
    int started;
    wait_cycles(command_random.random_range(20, 200));
    write_config(random_config(command_random));
    commit_until_accepted();
    while (set_outstanding) @(posedge clk);
    write_config(random_config(command_random));
    started = apb_started;
    fork
      command(bits, -1, error);
      begin
        wait (apb_started > started);
        #(apb_setup_time + PCLK_NS / 2.0 + offset * period_ns - $realtime);
        wait_reset_moment();
        reset_once(kind);
      end
    join
    check_recovery(kind);
  endtask

  task automatic cut_fetch(int kind, int offset);
    wait_cycles(command_random.random_range(20, 200));
    random_shadow_writes(2);
    wait_reset_moment();
    reset_once(0);
    #(offset * period_ns);
    wait_reset_moment();
    reset_once(kind);
    check_recovery(kind);
  endtask

  task automatic command_behind_fetch(int offset, bit [31:0] bits);
    bit error;
    wait_cycles(command_random.random_range(20, 200));
    random_shadow_writes(2);
    wait_reset_moment();
    reset_once(0);
    #(offset * PCLK_NS);
    command(bits, -1, error);
    check_recovery(0);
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

    step("each reset at every clk cycle of a COMMAND copy");
    for (int reset_kind = 0; reset_kind < 3; reset_kind++)
      for (int offset = 0; offset < COPY_OFFSETS; offset++)
        cut_command(reset_kind, offset,
                    ((offset + seed) % 2 == 0) ? CMD_COMMIT | CMD_SNAPSHOT : CMD_REINIT | CMD_SNAPSHOT);

    step("each reset at every clk cycle of the copy after rst_n");
    for (int reset_kind = 0; reset_kind < 3; reset_kind++)
      for (int offset = 0; offset < FETCH_OFFSETS; offset++) cut_fetch(reset_kind, offset);

    step("a COMMAND at every pclk cycle of the copy after rst_n");
    for (int offset = 0; offset < FETCH_COMMANDS; offset++)
      command_behind_fetch(offset, ((offset + seed) % 2 == 0) ? CMD_REINIT | CMD_SNAPSHOT : CMD_COMMIT | CMD_SNAPSHOT);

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

  // R4: re-initialization in the last cells of a full sweep
  task automatic test_reinit();
    bit       error;
    scd_cfg_t cfg;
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

  // Framing errors, a commit in a gap, and a rank change at a header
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

    step("pending commit seen in status, reinit and init_busy");
    stim.sweep(3, 400);
    wait_headers(1);
    write_config(random_config(stim));
    command(CMD_COMMIT | CMD_SNAPSHOT, 0, error);
    wait_cycles(6);
    check_status(ST_PENDING, ST_PENDING);
    check_counters();
    wait_drained();
    wait_cycles(20);
    check_status(0, ST_PENDING);
    command(CMD_REINIT | CMD_SNAPSHOT, 0, error);
    wait_cycles(100);
    check_status(ST_INIT_BUSY, ST_INIT_BUSY);
    wait_ready();
    wait_cycles(16);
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
    #(80.0);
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
    release_clk_reset();
    #(2500.0);
    check_status(ST_INIT_BUSY, ST_INIT_BUSY | ST_CLK_RESET);
    wait_ready();
    wait_cycles(16);
    check_status(0, ST_INIT_BUSY | ST_CLK_RESET | ST_STALE);
    check_counters();
    stim.sweep(2, 100);
    wait_drained();
    snapshot_and_check();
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
    if (!(test_name inside {"workload", "stalls", "commits", "shadow", "resets", "reinit", "short", "half",
                            "framing", "registers"})) begin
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
