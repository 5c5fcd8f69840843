--- a/tb/scd_tb.sv
+++ b/tb/scd_tb.sv
@@ -19,6 +19,10 @@
   int unsigned rng_state;
 
   function new(int unsigned seed, int unsigned stream);
+    reseed(seed, stream);
+  endfunction
+
+  function void reseed(int unsigned seed, int unsigned stream);
     rng_state = seed * 32'h9e37_79b9 + stream * 32'h6d2b_79f5 + 32'h1234_5677;
     if (rng_state == 0) rng_state = 1;
   endfunction
@@ -363,6 +367,19 @@
   bit          apb_quiet;
   bit          checks_armed;
 
+  // Last cells of sweeps
+  int          last_cell_videos [$];
+  int          planned_last_videos [$];
+  int          level_weight;
+  int          level_shift;
+  int          detection_checks;
+  int          cleared_checks;
+  int          cleared_at_check;
+  bit          open_cell_seen;
+  bit          open_cell_flag;
+  int          cut_cells;
+  int          cut_cells_flagged;
+
   // ===========================================================================
   // Messages, random numbers, watchdog
   // ===========================================================================
@@ -677,6 +694,21 @@
     output_beats++;
     last_progress = cycle;
     if (!vid_out_header && vid_out_data[8]) count_detections++;
+
+    // Last cells carry no flag
+    if (!vid_out_header && vid_out_last) begin
+      last_cell_videos.push_back(int'(vid_out_data[7:0]));
+      if (vid_out_data[8])
+        fail($sformatf("vid_out beat %0d, the last cell of its sweep, carries the detection flag", output_seq));
+    end
+
+    // Final cells of cut sweeps
+    if (vid_out_header && open_cell_seen) begin
+      cut_cells++;
+      if (open_cell_flag) cut_cells_flagged++;
+    end
+    open_cell_seen = !vid_out_header && !vid_out_last;
+    open_cell_flag = vid_out_data[8];
   endfunction
 
   function automatic void ready_rose(int run);
@@ -854,6 +886,7 @@
     accepted_beats   = 0;
     output_beats     = 0;
     output_seq       = beat_seq;
+    open_cell_seen   = 0;
     vid_out_held     = '0;
     hist_out_held    = '0;
     vid_out_waiting  = 0;
@@ -1940,7 +1973,8 @@
     snapshot_and_check();
   endtask
 
-  // Framing errors, a commit in a gap, and a rank change at a header
+  // Framing errors, a commit in a gap and a rank change at a header, then
+  // the last cells of sweeps and the DETECTIONS rounds
   task automatic test_framing();
     bit       error;
     scd_cfg_t cfg;
@@ -1995,6 +2029,22 @@
     command(CMD_COMMIT, 0, error);
     wait_drained();
     snapshot_and_check();
+
+    // The last-cell cases and both seeds of the DETECTIONS rounds run here
+    // rather than as runs of their own, because sign-off takes at most 12
+    // runs. Both resets come first, so that each part starts from the reset
+    // values with the counters at 0.
+    step("last cells of sweeps");
+    restart();
+    last_cell_cases();
+
+    step("DETECTIONS rounds of seed 1");
+    restart();
+    last_count_rounds(1);
+
+    step("DETECTIONS rounds of seed 2");
+    restart();
+    last_count_rounds(2);
   endtask
 
   // Register map, errors, status bits and counters
@@ -2124,6 +2174,280 @@
   endtask
 
   // ===========================================================================
+  // Last cells of sweeps
+  // ===========================================================================
+
+  // One statistic at rank 8 with the only weight sets the video of a cell to
+  // (level * weight) >>> OUT_SHIFT, saturated, where level fills at least 9
+  // of the 17 ranked values. A history word of 16 equal bytes keeps 9 of them
+  // through 7 returns, whatever the samples.
+  function automatic scd_cfg_t level_config(int weight, int shift, int threshold);
+    scd_cfg_t cfg;
+    cfg = random_config(stim);
+    cfg.out_shift = 5'(shift);
+    cfg.threshold = 8'(threshold);
+    for (int s = 0; s < stat_count; s++) cfg.weight[s] = 8'd0;
+    cfg.stat_rank[0] = 5'd8;
+    cfg.weight[0]    = 8'(weight);
+    level_weight = weight;
+    level_shift  = shift;
+    return cfg;
+  endfunction
+
+  function automatic int level_video(int level);
+    return clamp_byte(longint'(level * level_weight) >>> level_shift);
+  endfunction
+
+  function automatic void set_level(int index, int level);
+    hist_store[index] = {16{8'(level)}};
+  endfunction
+
+  function automatic void random_levels(int count, int low, int high);
+    for (int i = 0; i < count; i++) set_level(i, stim.random_range(low, high));
+  endfunction
+
+  // Levels are set while the pipeline is drained. Sweeps planned together
+  // must end on different cells, because each sets the level of its own
+  // last cell for all of them.
+  function automatic void level_sweep(int carrier, int count, int last_level);
+    set_level(count - 1, last_level);
+    stim.sweep(carrier, count);
+    planned_last_videos.push_back(level_video(last_level));
+  endfunction
+
+  function automatic void clear_last_cell_counts();
+    last_cell_videos.delete();
+    planned_last_videos.delete();
+    detection_checks  = 0;
+    cleared_checks    = 0;
+    cleared_at_check  = 0;
+    cut_cells         = 0;
+    cut_cells_flagged = 0;
+  endfunction
+
+  function automatic void seed_streams(int unsigned value);
+    stim.reseed(value, 0);
+    source_random.reseed(value, 1);
+    fabric_random.reseed(value, 2);
+    sink_random.reseed(value, 3);
+    bus_random.reseed(value, 4);
+    command_random.reseed(value, 5);
+  endfunction
+
+  // Both resets between parts of a run
+  task automatic restart();
+    wait_drained();
+    wait_reset_moment();
+    reset_once(2);
+    wait_ready();
+    wait_cycles(12);
+    check_status(0, 32'hf);
+    check_config_registers();
+  endtask
+
+  // DETECTIONS against the model
+  task automatic check_detections();
+    bit error;
+    int predicted;
+    int cleared;
+    wait_drained();
+    command(CMD_SNAPSHOT, 0, error);
+    apb_call(APB_COUNTER, 0, ADDR_DETECTIONS, command_random.next_random());
+    predicted = scoreboard.predicted_detections();
+    cleared   = scoreboard.last_cells_cleared();
+    detection_checks++;
+    if (cleared > cleared_at_check) cleared_checks++;
+    cleared_at_check = cleared;
+    if (int'(apb_value) != predicted)
+      fail($sformatf("DETECTIONS reads %0d, the model predicts %0d flagged cells", apb_value, predicted));
+    if (count_detections != predicted)
+      fail($sformatf("%0d flagged cells seen on vid_out, the model predicts %0d", count_detections, predicted));
+  endtask
+
+  function automatic void compare_last_cells();
+    if (last_cell_videos.size() != planned_last_videos.size()) begin
+      fail($sformatf("%0d last cells seen, %0d planned", last_cell_videos.size(), planned_last_videos.size()));
+      return;
+    end
+    foreach (planned_last_videos[i])
+      if (last_cell_videos[i] != planned_last_videos[i])
+        fail($sformatf("last cell %0d of the run has video %0d, planned %0d", i, last_cell_videos[i],
+                       planned_last_videos[i]));
+  endfunction
+
+  // Last cells above, at and below THRESHOLD, one-cell sweeps, back-to-back
+  // sweeps, and sweeps cut off before their last cell
+  task automatic last_cell_cases();
+    bit error;
+    int threshold    = 128;
+    int above        = 0;
+    int at_threshold = 0;
+    int below        = 0;
+    clear_last_cell_counts();
+    set_stall_free(1);
+    write_config(level_config(16, 4, threshold));
+    command(CMD_COMMIT, 0, error);
+    check_detections();
+
+    // Every header carries bit 8 set, so that a flag clear reaching a header
+    // beat changes its data
+    stim.azimuth = 'h100;
+
+    step("last cells above, at and below the threshold");
+    random_levels(64, 40, 250);
+    level_sweep(0, 64, 200);
+    level_sweep(1, 50, 60);
+    level_sweep(2, 30, threshold);
+    level_sweep(3, 20, threshold - 1);
+    level_sweep(0, 10, 255);
+    check_detections();
+
+    step("one-cell sweeps");
+    for (int carrier = 0; carrier < CARRIERS; carrier++) level_sweep(carrier, 1, 220);
+    check_detections();
+    level_sweep(0, 1, threshold);
+    stim.sweep(2, 0);
+    level_sweep(1, 1, threshold);
+    check_detections();
+    stim.sweep(3, 0);
+    level_sweep(3, 1, 90);
+    stim.sweep(1, 0);
+    level_sweep(2, 1, 90);
+    check_detections();
+
+    step("back-to-back sweeps");
+    random_levels(100, 40, 250);
+    for (int count = 2; count <= 9; count++) level_sweep(count % 4, count, (count % 2 == 1) ? 230 : 50);
+    stim.sweep(0, 0);
+    level_sweep(2, 100, 200);
+    level_sweep(2, 99, 30);
+    level_sweep(2, 98, 180);
+    stim.sweep(1, 0);
+    check_detections();
+
+    step("back-to-back sweeps with stalls on every stream");
+    random_levels(40, 40, 250);
+    set_stall_free(0);
+    out_stall_percent  = 15;
+    out_burst_max      = 5;
+    hist_stall_percent = 10;
+    vid_stall_percent  = 5;
+    for (int count = 33; count <= 40; count++) level_sweep(count % 4, count, (count % 2 == 1) ? 180 : 100);
+    set_stall_free(1);
+    check_detections();
+
+    step("sweeps cut off before their last cell");
+    random_levels(CELLS, 40, 250);
+    set_level(19, 220);
+    set_level(CELLS - 1, 220);
+    stim.header(0);
+    stim.cells_from(0, 0, 20, 0);
+    level_sweep(1, 30, 70);
+    stim.header(2);
+    stim.cells_from(2, 0, CELLS, 0);
+    stim.cells_from(2, CELLS, 1, 1);
+    stim.sweep(3, 0);
+    check_detections();
+    if (cut_cells != 2 || cut_cells_flagged != 2)
+      fail($sformatf("%0d of %0d cut sweeps ended on a flagged cell, expected 2 of 2", cut_cells_flagged, cut_cells));
+
+    step("full sweep");
+    random_levels(CELLS, 40, 250);
+    level_sweep(3, CELLS, 240);
+    check_detections();
+
+    compare_last_cells();
+    foreach (last_cell_videos[i]) begin
+      if (last_cell_videos[i] > threshold) above++;
+      if (last_cell_videos[i] == threshold) at_threshold++;
+      if (last_cell_videos[i] < threshold) below++;
+    end
+    $display("%s: %0d last cells above THRESHOLD %0d, %0d at it and %0d below; %0d DETECTIONS reads",
+             test_name, above, threshold, at_threshold, below, detection_checks);
+    if (above == 0 || at_threshold == 0 || below == 0)
+      fail("the last cells did not cover video above, at and below THRESHOLD");
+  endtask
+
+  task automatic test_last_cell();
+    startup();
+    last_cell_cases();
+  endtask
+
+  // DETECTIONS after single sweeps and pairs of back-to-back sweeps, some
+  // with an empty sweep between them, with random weights, shifts and
+  // thresholds and with stalls in every other round. Every stream is seeded
+  // again from round_seed, so that the framing run covers both seeds
+  // whatever its +seed.
+  task automatic last_count_rounds(int unsigned round_seed);
+    bit error;
+    int top_video;
+    int threshold;
+    int lowest_above;
+    int count;
+    int second_count;
+    int level;
+    seed_streams(round_seed);
+    clear_last_cell_counts();
+    set_stall_free(1);
+    stim.azimuth = 'h100;
+    for (int round = 0; round < 4; round++) begin
+      // Weight, shift and threshold of the round
+      level_weight = stim.random_range(8, 40);
+      level_shift  = stim.random_range(3, 6);
+      top_video    = level_video(255);
+      threshold    = stim.random_range((top_video / 3 > 1) ? top_video / 3 : 1, top_video);
+      write_config(level_config(level_weight, level_shift, threshold));
+      command(CMD_COMMIT, 0, error);
+      lowest_above = 0;
+      while (level_video(lowest_above) < threshold) lowest_above++;
+      step($sformatf("weight %0d, OUT_SHIFT %0d, THRESHOLD %0d, lowest level flagged %0d",
+                     level_weight, level_shift, threshold, lowest_above));
+
+      // Stalls in odd rounds
+      set_stall_free(round % 2 == 0);
+      if (round % 2 == 1) begin
+        out_stall_percent  = 10;
+        out_burst_max      = 8;
+        hist_stall_percent = 20;
+        vid_stall_percent  = 10;
+      end
+
+      for (int sweep = 0; sweep < 8; sweep++) begin
+        random_levels(CELLS, 0, 255);
+        case (stim.random_range(0, 9))
+          0, 1:       count = 1;
+          2, 3, 4, 5: count = stim.random_range(2, 40);
+          6, 7, 8:    count = stim.random_range(41, 300);
+          default:    count = CELLS;
+        endcase
+        level = stim.chance(70) ? stim.random_range(lowest_above, 255) : stim.random_range(0, lowest_above - 1);
+        level_sweep(stim.random_range(0, 3), count, level);
+        if (stim.chance(30)) stim.sweep(stim.random_range(0, 3), 0);
+        if (stim.chance(40)) begin
+          second_count = stim.random_range(1, 60);
+          if (second_count == count) second_count = (count > 1) ? count - 1 : 2;
+          level = stim.chance(50) ? stim.random_range(lowest_above, 255) : stim.random_range(0, lowest_above - 1);
+          level_sweep(stim.random_range(0, 3), second_count, level);
+        end
+        check_detections();
+      end
+      set_stall_free(1);
+    end
+
+    compare_last_cells();
+    $display("%s: seed %0d, %0d last cells cleared, %0d below THRESHOLD; %0d DETECTIONS reads, %0d after a cleared last cell",
+             test_name, round_seed, scoreboard.last_cells_cleared(), scoreboard.last_cells_below(), detection_checks,
+             cleared_checks);
+    if (cleared_checks == 0 || scoreboard.last_cells_below() == 0)
+      fail("the last cells did not cover video above and below THRESHOLD");
+  endtask
+
+  task automatic test_last_count();
+    startup();
+    last_count_rounds(seed);
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
@@ -2140,6 +2464,8 @@
   initial begin wait (test_started); if (test_name == "half")      begin test_half();      test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "framing")   begin test_framing();   test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "registers") begin test_registers(); test_finished = 1; end end
+  initial begin wait (test_started); if (test_name == "last_cell")  begin test_last_cell();  test_finished = 1; end end
+  initial begin wait (test_started); if (test_name == "last_count") begin test_last_count(); test_finished = 1; end end
 
   initial begin
     $timeformat(-9, 1, " ns", 0);
@@ -2238,7 +2564,7 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     if (!(test_name inside {"workload", "stalls", "commits", "shadow", "resets", "reinit", "short", "half",
-                            "framing", "registers"})) begin
+                            "framing", "registers", "last_cell", "last_count"})) begin
       fail($sformatf("no test named %s", test_name));
       finish_run();
     end
