// =============================================================================
// side_by_side_tb.sv : scd_top against scd_w16_top, cycle by cycle
// =============================================================================

`timescale 1ns/1ps

class side_random;
  int unsigned state;

  function new(int unsigned seed, int unsigned stream);
    state = seed * 32'h9e37_79b9 + stream * 32'h85eb_ca6b + 32'h2545_f491;
    if (state == 0) state = 1;
  endfunction

  function int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int range(int low, int high);
    return low + int'(next() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction
endclass

typedef struct {
  bit        header;
  bit        last;
  bit [15:0] data;
} side_beat_t;

module side_by_side_tb;

  // ===========================================================================
  // Register map and commands
  // ===========================================================================

  localparam int STAT_COUNT = 17;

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

  localparam bit [31:0] ST_INIT_BUSY = 32'h8;

  // Both resets are held for at least 80 ns, 4 cycles of the slower clock
  localparam real PCLK_NS       = 20.0;
  localparam int  APB_LIMIT     = 400;
  localparam int  INIT_CYCLES   = 512;

  // ===========================================================================
  // Ports: one set of inputs, an output set per design
  // ===========================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in   = '0;

  logic         vid_in_valid  = 1'b0;
  logic         vid_in_header = 1'b0;
  logic         vid_in_last   = 1'b0;
  logic [15:0]  vid_in_data   = '0;
  logic [15:0]  vid_in_flip   = '0;
  logic [15:0]  w16_vid_in_data;
  logic         hist_in_valid = 1'b0;
  logic [127:0] hist_in_data  = '0;
  logic         hist_out_ready = 1'b1;
  logic         vid_out_ready  = 1'b1;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;

  logic [8:0]   scd_scan_out,       w16_scan_out;
  logic         scd_vid_in_ready,   w16_vid_in_ready;
  logic         scd_hist_in_ready,  w16_hist_in_ready;
  logic         scd_hist_out_valid, w16_hist_out_valid;
  logic [127:0] scd_hist_out_data,  w16_hist_out_data;
  logic         scd_vid_out_valid,  w16_vid_out_valid;
  logic         scd_vid_out_header, w16_vid_out_header;
  logic         scd_vid_out_last,   w16_vid_out_last;
  logic [15:0]  scd_vid_out_data,   w16_vid_out_data;
  logic [31:0]  scd_apb_prdata,     w16_apb_prdata;
  logic         scd_apb_pready,     w16_apb_pready;
  logic         scd_apb_pslverr,    w16_apb_pslverr;

  // The bad run flips a bit of one beat on the derivative's input only
  assign w16_vid_in_data = vid_in_data ^ vid_in_flip;

  scd_top #(
    .STAT_COUNT (STAT_COUNT)
  ) u_scd (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scd_scan_out),
    .vid_in_valid   (vid_in_valid),
    .vid_in_ready   (scd_vid_in_ready),
    .vid_in_header  (vid_in_header),
    .vid_in_last    (vid_in_last),
    .vid_in_data    (vid_in_data),
    .hist_in_valid  (hist_in_valid),
    .hist_in_ready  (scd_hist_in_ready),
    .hist_in_data   (hist_in_data),
    .hist_out_valid (scd_hist_out_valid),
    .hist_out_ready (hist_out_ready),
    .hist_out_data  (scd_hist_out_data),
    .vid_out_valid  (scd_vid_out_valid),
    .vid_out_ready  (vid_out_ready),
    .vid_out_header (scd_vid_out_header),
    .vid_out_last   (scd_vid_out_last),
    .vid_out_data   (scd_vid_out_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (scd_apb_prdata),
    .apb_pready     (scd_apb_pready),
    .apb_pslverr    (scd_apb_pslverr)
  );

  scd_w16_top #(
    .STAT_COUNT (STAT_COUNT)
  ) u_w16 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (w16_scan_out),
    .vid_in_valid   (vid_in_valid),
    .vid_in_ready   (w16_vid_in_ready),
    .vid_in_header  (vid_in_header),
    .vid_in_last    (vid_in_last),
    .vid_in_data    (w16_vid_in_data),
    .hist_in_valid  (hist_in_valid),
    .hist_in_ready  (w16_hist_in_ready),
    .hist_in_data   (hist_in_data),
    .hist_out_valid (w16_hist_out_valid),
    .hist_out_ready (hist_out_ready),
    .hist_out_data  (w16_hist_out_data),
    .vid_out_valid  (w16_vid_out_valid),
    .vid_out_ready  (vid_out_ready),
    .vid_out_header (w16_vid_out_header),
    .vid_out_last   (w16_vid_out_last),
    .vid_out_data   (w16_vid_out_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (w16_apb_prdata),
    .apb_pready     (w16_apb_pready),
    .apb_pslverr    (w16_apb_pslverr)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================

  int unsigned seed;
  int          episodes;
  real         period_ns;
  bit          flip_armed;
  int          flip_cycle;
  longint      pclk_phase_ps;

  side_random  plan_random;
  side_random  source_random;
  side_random  fabric_random;
  side_random  sink_random;
  side_random  bus_random;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    episodes = 60;
    void'($value$plusargs("episodes=%d", episodes));
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    flip_armed = $test$plusargs("flip_vid_in");
    flip_cycle = 1500;
    void'($value$plusargs("flip_cycle=%d", flip_cycle));

    // pclk starts at a phase of its own for each seed
    pclk_phase_ps = 1000 + (seed * 7919) % 20000;

    plan_random   = new(seed, 1);
    source_random = new(seed, 2);
    fabric_random = new(seed, 3);
    sink_random   = new(seed, 4);
    bus_random    = new(seed, 5);
    $display("side-by-side seed %0d, %0d episodes, clk %0.3f ns, pclk %0.3f ns", seed, episodes, period_ns, PCLK_NS);
  end

  // ===========================================================================
  // Clocks and the comparison
  // ===========================================================================

  // One process makes both clocks. Every port is compared in the time step of
  // each rising edge before the edge is made, when nothing else is scheduled,
  // so both designs are seen settled whatever the order of their processes.
  longint clk_cycles;
  longint pclk_cycles;
  int     mismatches;

  function automatic void compare(string name, logic [127:0] scd_value, logic [127:0] w16_value, string clock_name,
                                  longint count);
    if (scd_value !== w16_value) begin
      mismatches++;
      $display("MISMATCH %s at %s cycle %0d (%0.3f ns): scd_top %0h, scd_w16_top %0h", name, clock_name, count, $realtime,
               scd_value, w16_value);
    end
  endfunction

  function automatic void compare_ports(string clock_name, longint count);
    compare("scan_out",       scd_scan_out,       w16_scan_out,       clock_name, count);
    compare("vid_in_ready",   scd_vid_in_ready,   w16_vid_in_ready,   clock_name, count);
    compare("hist_in_ready",  scd_hist_in_ready,  w16_hist_in_ready,  clock_name, count);
    compare("hist_out_valid", scd_hist_out_valid, w16_hist_out_valid, clock_name, count);
    compare("hist_out_data",  scd_hist_out_data,  w16_hist_out_data,  clock_name, count);
    compare("vid_out_valid",  scd_vid_out_valid,  w16_vid_out_valid,  clock_name, count);
    compare("vid_out_header", scd_vid_out_header, w16_vid_out_header, clock_name, count);
    compare("vid_out_last",   scd_vid_out_last,   w16_vid_out_last,   clock_name, count);
    compare("vid_out_data",   scd_vid_out_data,   w16_vid_out_data,   clock_name, count);
    compare("apb_prdata",     scd_apb_prdata,     w16_apb_prdata,     clock_name, count);
    compare("apb_pready",     scd_apb_pready,     w16_apb_pready,     clock_name, count);
    compare("apb_pslverr",    scd_apb_pslverr,    w16_apb_pslverr,    clock_name, count);
    if (mismatches > 0)
      $fatal(1, "SIDE-BY-SIDE FAIL %0d ports differ at %s cycle %0d, seed %0d", mismatches, clock_name, count, seed);
  endfunction

  initial begin
    longint clk_period_ps;
    longint clk_high_ps;
    longint pclk_half_ps;
    longint now_ps;
    longint clk_next_ps;
    longint pclk_next_ps;
    longint next_ps;
    bit     clk_edge;
    bit     pclk_edge;

    #0;
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;
    pclk_half_ps  = longint'(PCLK_NS * 500.0);
    now_ps        = 0;
    clk_next_ps   = clk_period_ps - clk_high_ps;
    pclk_next_ps  = pclk_phase_ps;

    forever begin
      next_ps = clk_next_ps < pclk_next_ps ? clk_next_ps : pclk_next_ps;
      #((next_ps - now_ps) / 1000.0);
      now_ps    = next_ps;
      clk_edge  = clk_next_ps == now_ps;
      pclk_edge = pclk_next_ps == now_ps;

      if (clk_edge && !clk) begin
        compare_ports("clk", clk_cycles);
        sample_clk();
        clk_cycles++;
      end
      if (pclk_edge && !pclk) begin
        compare_ports("pclk", pclk_cycles);
        sample_pclk();
        pclk_cycles++;
      end

      if (clk_edge) begin
        clk = !clk;
        clk_next_ps += clk ? clk_high_ps : clk_period_ps - clk_high_ps;
      end
      if (pclk_edge) begin
        pclk = !pclk;
        pclk_next_ps += pclk_half_ps;
      end
    end
  end

  // ===========================================================================
  // Event counts
  // ===========================================================================

  int vid_in_beats;
  int vid_out_beats;
  int detections;
  int hist_in_words;
  int hist_out_words;
  int headers [4];
  int short_sweeps;
  int long_sweeps;
  int over_long_sweeps;
  int stray_beats;
  int cut_sweeps;
  int vid_in_gap_cycles;
  int vid_in_held_cycles;
  int hist_in_gap_cycles;
  int vid_out_low_cycles;
  int hist_out_low_cycles;
  int vid_out_stalled_cycles;
  int hist_out_stalled_cycles;
  int rst_n_resets;
  int presetn_resets;
  int presetn_cuts;
  int rst_n_commands;
  int commits;
  int commits_taken;
  int commits_refused;
  int reinits;
  int reinits_taken;
  int reinits_out_stalled;
  int init_busy_out_stalled;
  int snapshots;
  int register_writes;
  int register_reads;
  int bus_errors;

  // ===========================================================================
  // Handshakes seen at each rising edge
  // ===========================================================================

  bit vid_in_fire;
  bit hist_in_fire;
  bit apb_complete;
  bit [31:0] apb_complete_data;
  bit apb_complete_error;

  function automatic void sample_clk();
    vid_in_fire  = vid_in_valid && scd_vid_in_ready;
    hist_in_fire = hist_in_valid && scd_hist_in_ready;
    if (vid_in_fire) begin
      vid_in_beats++;
      if (vid_in_header) headers[vid_in_data[15:14]]++;
    end
    if (hist_in_fire) hist_in_words++;
    if (scd_vid_out_valid && vid_out_ready) begin
      vid_out_beats++;
      if (!scd_vid_out_header && scd_vid_out_data[8]) detections++;
    end
    if (scd_hist_out_valid && hist_out_ready) hist_out_words++;
    if (!vid_in_valid && rst_n) vid_in_gap_cycles++;
    if (vid_in_valid && !scd_vid_in_ready) vid_in_held_cycles++;
    if (!hist_in_valid && rst_n) hist_in_gap_cycles++;
    if (!vid_out_ready) vid_out_low_cycles++;
    if (!hist_out_ready) hist_out_low_cycles++;
    if (scd_vid_out_valid && !vid_out_ready) vid_out_stalled_cycles++;
    if (scd_hist_out_valid && !hist_out_ready) hist_out_stalled_cycles++;
  endfunction

  function automatic void sample_pclk();
    apb_complete = presetn && apb_psel && apb_penable && scd_apb_pready === 1'b1;
    apb_complete_data  = scd_apb_prdata;
    apb_complete_error = scd_apb_pslverr;
  endfunction

  // ===========================================================================
  // Video source
  // ===========================================================================

  side_beat_t beats [$];
  int         azimuth;
  int         vid_gap_percent;
  int         short_percent;
  int         long_percent;
  bit         traffic_on;

  function automatic bit [15:0] sample(int carrier, int index);
    int value;
    value = 30000 - 10 * index + 800 * carrier + source_random.range(-2500, 2500);
    if (index % 97 == 11 || source_random.chance(2)) value += source_random.range(6000, 16000);
    if (source_random.chance(1)) value = source_random.chance(50) ? 0 : 65535;
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return 16'(value);
  endfunction

  function automatic void push_beat(bit header, bit last, bit [15:0] data);
    side_beat_t beat;
    beat.header = header;
    beat.last   = last;
    beat.data   = data;
    beats.push_back(beat);
  endfunction

  // A sweep of the current mix, now and then with a framing error
  function automatic void plan_sweep();
    int  carrier;
    int  count;
    int  pick;
    bit  cut;
    carrier = source_random.range(0, 3);
    pick    = source_random.range(0, 99);
    if (pick < short_percent) begin
      count = source_random.range(0, 7);
      short_sweeps++;
    end else if (pick < short_percent + long_percent) begin
      count = source_random.chance(15) ? source_random.range(1025, 1060) : source_random.range(600, 1024);
      long_sweeps++;
      if (count > 1024) over_long_sweeps++;
    end else begin
      count = source_random.range(8, 200);
    end
    cut = count > 2 && source_random.chance(6);
    if (cut) cut_sweeps++;

    push_beat(1'b1, count == 0, {2'(carrier), 14'(azimuth)});
    azimuth++;
    for (int i = 0; i < count; i++) begin
      if (cut && i == count / 2) break;
      push_beat(1'b0, i == count - 1, sample(carrier, i));
    end
    if (source_random.chance(5)) begin
      push_beat(1'b0, source_random.chance(50), sample(carrier, 0));
      stray_beats++;
    end
  endfunction

  // ===========================================================================
  // clk side: rst_n, video in, history in, output readies
  // ===========================================================================

  int  rst_n_left;
  bit  rst_n_request;
  int  hist_gap_percent;
  int  out_stall_percent;
  int  out_burst_max;
  bit  vid_out_hold;
  bit  hist_out_hold;
  int  vid_out_low_left;
  int  hist_out_low_left;
  bit  flip_pending;

  always @(negedge clk) begin
    side_beat_t beat;

    if (rst_n_left > 0) begin
      rst_n_left--;
      if (rst_n_left == 0) rst_n = 1'b1;
    end else if (rst_n_request) begin
      rst_n_request = 0;
      rst_n         = 1'b0;
      rst_n_left    = sink_random.range(12, 40);
    end

    scan_in = 9'(source_random.next());

    if (vid_in_fire) begin
      vid_in_valid = 1'b0;
      vid_in_fire  = 0;
      vid_in_flip  = '0;
    end
    if (!vid_in_valid) begin
      vid_in_header = 1'(source_random.next());
      vid_in_last   = 1'(source_random.next());
      vid_in_data   = 16'(source_random.next());
      if (traffic_on && beats.size() < 8) plan_sweep();
      if (beats.size() > 0 && !source_random.chance(vid_gap_percent)) begin
        beat          = beats.pop_front();
        vid_in_valid  = 1'b1;
        vid_in_header = beat.header;
        vid_in_last   = beat.last;
        vid_in_data   = beat.data;
        if (flip_armed && beat.header && clk_cycles >= flip_cycle && rst_n) begin
          flip_armed  = 0;
          vid_in_flip = 16'h0001;
          $display("flip: bit 0 of vid_in_data to scd_w16_top inverted on the header offered at clk cycle %0d",
                   clk_cycles);
        end
      end
    end

    if (hist_in_fire) begin
      hist_in_valid = 1'b0;
      hist_in_fire  = 0;
    end
    if (!hist_in_valid) begin
      for (int k = 0; k < 4; k++) hist_in_data[32*k +: 32] = fabric_random.next();
      if (!fabric_random.chance(hist_gap_percent)) hist_in_valid = 1'b1;
    end

    if (vid_out_low_left == 0 && sink_random.chance(out_stall_percent))
      vid_out_low_left = sink_random.range(1, out_burst_max);
    if (hist_out_low_left == 0 && sink_random.chance(out_stall_percent))
      hist_out_low_left = sink_random.range(1, out_burst_max);
    vid_out_ready  = vid_out_low_left == 0 && !vid_out_hold;
    hist_out_ready = hist_out_low_left == 0 && !hist_out_hold;
    if (vid_out_low_left > 0) vid_out_low_left--;
    if (hist_out_low_left > 0) hist_out_low_left--;
  end

  // ===========================================================================
  // pclk side: presetn and the APB master
  // ===========================================================================

  typedef enum {BUS_IDLE, BUS_SETUP, BUS_ACCESS} bus_state_t;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
  } bus_request_t;

  bus_request_t bus_queue [$];
  bus_state_t   bus_state;
  int           bus_waits;
  int           bus_started;
  int           bus_finished;
  bit [31:0]    bus_rdata;
  bit           bus_error;
  bit           bus_abandoned;
  int           presetn_left;
  bit           presetn_request;

  always @(negedge pclk) begin
    bus_request_t request;

    if (presetn_left > 0) begin
      presetn_left--;
      if (presetn_left == 0) presetn = 1'b1;
    end else if (presetn_request) begin
      presetn_request = 0;
      presetn         = 1'b0;
      presetn_left    = bus_random.range(5, 12);
      presetn_resets++;
    end

    if (bus_state != BUS_IDLE && !presetn) begin
      presetn_cuts++;
      bus_state     = BUS_IDLE;
      bus_rdata     = '0;
      bus_error     = 0;
      bus_abandoned = 1;
      bus_finished++;
    end else if (bus_state == BUS_ACCESS && apb_complete) begin
      bus_state     = BUS_IDLE;
      bus_rdata     = apb_complete_data;
      bus_error     = apb_complete_error;
      bus_abandoned = 0;
      bus_finished++;
    end else if (bus_state == BUS_ACCESS) begin
      bus_waits++;
      if (bus_waits > APB_LIMIT)
        $fatal(1, "SIDE-BY-SIDE FAIL APB transfer to %03h never completed, seed %0d", apb_paddr, seed);
    end else if (bus_state == BUS_SETUP) begin
      bus_state   = BUS_ACCESS;
      apb_penable = 1'b1;
    end
    apb_complete = 0;

    if (bus_state == BUS_IDLE) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'(bus_random.next());
      apb_paddr   = 12'(bus_random.next());
      apb_pwdata  = bus_random.next();
      if (presetn && bus_queue.size() > 0) begin
        request     = bus_queue.pop_front();
        bus_state   = BUS_SETUP;
        bus_waits   = 0;
        apb_psel    = 1'b1;
        apb_pwrite  = request.write;
        apb_paddr   = request.addr;
        apb_pwdata  = request.data;
        bus_started++;
      end
    end
  end

  task automatic bus_transfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                              output bit [31:0] rdata, output bit error, output bit abandoned);
    bus_request_t request;
    int           ticket;
    request.write = write;
    request.addr  = addr;
    request.data  = data;
    ticket = bus_finished + bus_queue.size() + (bus_state != BUS_IDLE) + 1;
    bus_queue.push_back(request);
    wait (bus_finished >= ticket);
    rdata     = bus_rdata;
    error     = bus_error;
    abandoned = bus_abandoned;
    if (error) bus_errors++;
    if (write) register_writes++;
    else register_reads++;
  endtask

  task automatic bus_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        abandoned;
    bus_transfer(1, addr, data, rdata, error, abandoned);
  endtask

  task automatic bus_read(input bit [11:0] addr, output bit [31:0] rdata);
    bit error;
    bit abandoned;
    bus_transfer(0, addr, 32'd0, rdata, error, abandoned);
  endtask

  // A command, with its answer counted by kind
  task automatic command(input bit [31:0] bits, output bit taken);
    bit [31:0] rdata;
    bit        error;
    bit        abandoned;
    bus_transfer(1, ADDR_COMMAND, bits, rdata, error, abandoned);
    taken = !error && !abandoned;
    if (!rst_n) rst_n_commands++;
    if (bits & CMD_COMMIT) begin
      commits++;
      if (taken) commits_taken++;
      else if (error) commits_refused++;
    end
    if (bits & CMD_REINIT) begin
      reinits++;
      if (taken) reinits_taken++;
    end
    if (bits & CMD_SNAPSHOT) snapshots++;
  endtask

  // ===========================================================================
  // Configurations
  // ===========================================================================

  task automatic write_configuration();
    bit [3:0]  mean_rate;
    bit [3:0]  dev_rate;
    bit [4:0]  shift;
    bit [7:0]  threshold;
    bit [4:0]  rank;
    bit [7:0]  weight;
    int        stats;

    mean_rate = plan_random.chance(80) ? 4'(plan_random.range(1, 8)) : 4'(plan_random.next());
    dev_rate  = plan_random.chance(80) ? 4'(plan_random.range(1, 8)) : 4'(plan_random.next());
    shift     = plan_random.chance(80) ? 5'(plan_random.range(4, 10)) : 5'(plan_random.next());
    threshold = 8'(plan_random.next());
    if (plan_random.chance(70)) bus_write(ADDR_MAP_RATES, {24'd0, dev_rate, mean_rate});
    if (plan_random.chance(50))
      bus_write(ADDR_INIT_DEV, plan_random.chance(80) ? 32'(plan_random.range(16, 4096)) : plan_random.next());
    if (plan_random.chance(70)) bus_write(ADDR_COMB_RANK, 32'(plan_random.range(0, 3)));
    if (plan_random.chance(70)) bus_write(ADDR_OUTPUT, {16'd0, threshold, 3'd0, shift});

    stats = plan_random.range(0, STAT_COUNT);
    for (int i = 0; i < stats; i++) begin
      rank   = plan_random.chance(85) ? 5'(plan_random.range(0, 16)) : 5'(plan_random.range(17, 31));
      weight = plan_random.chance(80) ? 8'(plan_random.range(-40, 40)) : 8'(plan_random.next());
      bus_write(ADDR_STAT + 12'(4 * plan_random.range(0, STAT_COUNT - 1)), {16'd0, weight, 3'd0, rank});
    end
  endtask

  task automatic random_commit();
    bit taken;
    write_configuration();
    command(CMD_COMMIT, taken);
    // A second COMMIT at once meets the pending set while traffic runs
    if (plan_random.chance(30)) command(CMD_COMMIT, taken);
  endtask

  task automatic random_reads();
    bit [31:0] rdata;
    bit [11:0] addresses [12];
    addresses = '{ADDR_COMMAND, ADDR_STATUS, ADDR_PARAMS, ADDR_MAP_RATES, ADDR_INIT_DEV, ADDR_COMB_RANK, ADDR_OUTPUT,
                   ADDR_SWEEPS, ADDR_FRAME_ERRORS, ADDR_DETECTIONS, ADDR_STAT, 12'h00C};
    repeat (plan_random.range(1, 4)) begin
      if (plan_random.chance(85)) bus_read(addresses[plan_random.range(0, 11)], rdata);
      else if (plan_random.chance(50)) bus_read(12'(plan_random.range(12'h02C, 12'hFFF)), rdata);
      else bus_write(plan_random.chance(50) ? ADDR_STATUS : 12'(plan_random.range(12'h180, 12'hFFF)), plan_random.next());
    end
  endtask

  task automatic bus_action();
    bit taken;
    int pick;
    pick = plan_random.range(0, 99);
    if (pick < 35) random_commit();
    else if (pick < 50) command(CMD_SNAPSHOT, taken);
    else if (pick < 53) command(CMD_COMMIT | CMD_SNAPSHOT, taken);
    else random_reads();
  endtask

  // ===========================================================================
  // Plan
  // ===========================================================================

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic traffic_settings();
    int mix;
    vid_gap_percent   = plan_random.chance(30) ? 0 : plan_random.range(5, 50);
    hist_gap_percent  = plan_random.chance(30) ? 0 : plan_random.range(5, 50);
    out_stall_percent = plan_random.chance(30) ? 0 : plan_random.range(1, 15);
    out_burst_max     = plan_random.range(1, 10);
    mix = plan_random.range(0, 2);
    short_percent = mix == 0 ? 70 : mix == 1 ? 10 : 30;
    long_percent  = mix == 0 ? 5  : mix == 1 ? 60 : 20;
  endtask

  // Traffic with register work for a number of clk cycles
  task automatic busy(int cycles);
    int end_cycle;
    end_cycle = int'(clk_cycles) + cycles;
    while (int'(clk_cycles) < end_cycle) begin
      if (plan_random.chance(60)) bus_action();
      wait_clk(plan_random.range(20, 300));
    end
  endtask

  task automatic wait_initialization();
    wait_clk(INIT_CYCLES + 80);
  endtask

  // REINIT with the output held, so that the initialization waits on
  // a stalled pipeline
  task automatic reinit_held_output();
    bit        taken;
    bit [31:0] status;
    vid_out_hold = 1;
    if (plan_random.chance(50)) hist_out_hold = 1;
    wait_clk(plan_random.range(20, 120));
    command(CMD_REINIT, taken);
    if (taken) reinits_out_stalled++;
    repeat (plan_random.range(2, 6)) begin
      wait_clk(plan_random.range(20, 80));
      bus_read(ADDR_STATUS, status);
      if (status & ST_INIT_BUSY) init_busy_out_stalled++;
    end
    hist_out_hold = 0;
    wait_clk(plan_random.range(0, 200));
    vid_out_hold = 0;
  endtask

  task automatic rst_n_alone();
    bit taken;
    wait_clk(plan_random.range(0, 400));
    if (plan_random.chance(40)) begin
      fork
        command(CMD_COMMIT, taken);
        begin
          wait_clk(plan_random.range(0, 12));
          rst_n_request = 1;
        end
      join
    end else begin
      rst_n_request = 1;
    end
    rst_n_resets++;
    if (plan_random.chance(50)) vid_out_hold = 1;
    wait_clk(plan_random.range(60, INIT_CYCLES));
    vid_out_hold = 0;
  endtask

  task automatic presetn_alone();
    bit taken;
    wait_clk(plan_random.range(0, 400));
    if (plan_random.chance(60)) begin
      write_configuration();
      fork
        command(plan_random.chance(50) ? CMD_COMMIT : CMD_REINIT, taken);
        begin
          repeat (plan_random.range(1, 6)) @(negedge pclk);
          presetn_request = 1;
        end
      join
    end else begin
      presetn_request = 1;
    end
    wait (presetn_left == 0 && !presetn_request && presetn);
  endtask

  initial begin
    bit taken;
    #0;

    // Both resets from time 0, released in either order
    rst_n   = 1'b0;
    presetn = 1'b0;
    traffic_settings();
    traffic_on   = 1;
    vid_out_hold = plan_random.chance(70);
    if (plan_random.chance(50)) begin
      repeat (plan_random.range(5, 10)) @(negedge pclk);
      presetn = 1'b1;
      wait_clk(plan_random.range(1, 30));
      rst_n = 1'b1;
    end else begin
      wait_clk(plan_random.range(12, 30));
      rst_n = 1'b1;
      repeat (plan_random.range(1, 10)) @(negedge pclk);
      presetn = 1'b1;
    end
    wait_clk(plan_random.range(100, INIT_CYCLES));
    vid_out_hold = 0;
    wait_initialization();

    // First episode without resets or REINIT, where the bad run flips its bit
    busy(3000);

    for (int episode = 1; episode < episodes; episode++) begin
      traffic_settings();
      busy(plan_random.range(300, 1500));
      case (episode % 5)
        0: rst_n_alone();
        1: reinit_held_output();
        2: presetn_alone();
        3: begin
          command(plan_random.chance(50) ? CMD_REINIT : CMD_REINIT | CMD_COMMIT, taken);
          busy(plan_random.range(100, 600));
          if (plan_random.chance(50)) rst_n_alone();
          else presetn_alone();
        end
        4: begin
          random_commit();
          presetn_alone();
          busy(plan_random.range(100, 600));
          rst_n_alone();
        end
      endcase
      busy(plan_random.range(500, 2500));
    end

    // Drain, then the counters once more
    traffic_on = 0;
    while (beats.size() > 0 || vid_in_valid) wait_clk(1);
    wait_clk(200);
    command(CMD_SNAPSHOT, taken);
    random_reads();
    wait_clk(20);
    finish_run();
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  int missing;

  function automatic void need(int count, string what);
    if (count == 0) begin
      $display("SIDE-BY-SIDE FAIL no %s in the run", what);
      missing++;
    end
  endfunction

  task automatic finish_run();
    $display("");
    $display("event                              count");
    $display("vid_in beats                    %8d", vid_in_beats);
    $display("vid_out beats                   %8d", vid_out_beats);
    $display("vid_out cells with detection    %8d", detections);
    $display("hist_in words                   %8d", hist_in_words);
    $display("hist_out words                  %8d", hist_out_words);
    for (int k = 0; k < 4; k++) $display("headers of carrier %0d            %8d", k, headers[k]);
    $display("short sweeps, 0 to 7 cells      %8d", short_sweeps);
    $display("long sweeps, 600 cells or more  %8d", long_sweeps);
    $display("sweeps over 1,024 cells         %8d", over_long_sweeps);
    $display("sweeps cut by a header          %8d", cut_sweeps);
    $display("stray cell beats                %8d", stray_beats);
    $display("vid_in valid gap cycles         %8d", vid_in_gap_cycles);
    $display("vid_in held by ready cycles     %8d", vid_in_held_cycles);
    $display("hist_in valid gap cycles        %8d", hist_in_gap_cycles);
    $display("vid_out_ready low cycles        %8d", vid_out_low_cycles);
    $display("hist_out_ready low cycles       %8d", hist_out_low_cycles);
    $display("vid_out stalled beat cycles     %8d", vid_out_stalled_cycles);
    $display("hist_out stalled word cycles    %8d", hist_out_stalled_cycles);
    $display("COMMITs, taken, refused         %8d %8d %8d", commits, commits_taken, commits_refused);
    $display("REINITs, taken                  %8d %8d", reinits, reinits_taken);
    $display("REINITs taken with vid_out held %8d", reinits_out_stalled);
    $display("INIT_BUSY read with vid_out held%8d", init_busy_out_stalled);
    $display("SNAPSHOTs                       %8d", snapshots);
    $display("commands answered in rst_n      %8d", rst_n_commands);
    $display("rst_n alone                     %8d", rst_n_resets);
    $display("presetn alone                   %8d", presetn_resets);
    $display("transfers cut by presetn        %8d", presetn_cuts);
    $display("register writes, reads, errors  %8d %8d %8d", register_writes, register_reads, bus_errors);

    need(vid_in_beats, "vid_in beat");
    need(vid_out_beats, "vid_out beat");
    need(detections, "detection on vid_out");
    need(hist_in_words, "hist_in word");
    need(hist_out_words, "hist_out word");
    for (int k = 0; k < 4; k++) need(headers[k], $sformatf("header of carrier %0d", k));
    need(short_sweeps, "short sweep");
    need(long_sweeps, "long sweep");
    need(over_long_sweeps, "sweep over 1,024 cells");
    need(cut_sweeps, "sweep cut by a header");
    need(stray_beats, "stray cell beat");
    need(vid_in_gap_cycles, "vid_in valid gap");
    need(hist_in_gap_cycles, "hist_in valid gap");
    need(vid_out_low_cycles, "vid_out_ready low cycle");
    need(hist_out_low_cycles, "hist_out_ready low cycle");
    need(vid_out_stalled_cycles, "stalled vid_out beat");
    need(hist_out_stalled_cycles, "stalled hist_out word");
    need(commits_taken, "COMMIT taken");
    need(commits_refused, "COMMIT refused");
    need(reinits_taken, "REINIT taken");
    need(reinits_out_stalled, "REINIT taken with vid_out held");
    need(snapshots, "SNAPSHOT");
    need(rst_n_resets, "rst_n alone");
    need(presetn_resets, "presetn alone");
    need(presetn_cuts, "transfer cut by presetn");
    if (missing > 0) $fatal(1, "SIDE-BY-SIDE FAIL %0d planned kinds of event missing, seed %0d", missing, seed);

    $display("SIDE-BY-SIDE PASS %0d cycles compared (%0d clk, %0d pclk), seed %0d", clk_cycles + pclk_cycles,
             clk_cycles, pclk_cycles, seed);
    $finish;
  endtask

endmodule
