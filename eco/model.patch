--- a/tb/scd_model.sv
+++ b/tb/scd_model.sv
@@ -176,6 +176,9 @@
     bit         inflight_taken;
     bit [17:0]  expected_video [$];
     bit [127:0] expected_history [$];
+    int         detections;
+    int         last_cleared;
+    int         last_below;
 
     function new(scd_cfg_t start_cfg);
       cfg            = start_cfg;
@@ -183,6 +186,9 @@
       inflight_valid = 0;
       inflight_taken = 0;
       inflight_id    = -1;
+      detections     = 0;
+      last_cleared   = 0;
+      last_below     = 0;
       initialize(start_cfg.init_dev);
     endfunction
 
@@ -199,6 +205,9 @@
       copy.inflight_taken   = inflight_taken;
       copy.expected_video   = expected_video;
       copy.expected_history = expected_history;
+      copy.detections       = detections;
+      copy.last_cleared     = last_cleared;
+      copy.last_below       = last_below;
       return copy;
     endfunction
 
@@ -237,6 +246,7 @@
     function void cell_beat(int carrier, int index, bit [15:0] sample, bit last, bit [127:0] history);
       bit [31:0] map;
       bit [31:0] comb;
+      bit [15:0] video;
       int        norm;
       int        combined;
       map      = map_word[carrier][index];
@@ -247,7 +257,18 @@
       comb_word[index] = comb;
       combined = combine(comb, int'(cfg.comb_rank));
       trailing.delete();
-      expected_video.push_back({1'b0, last, integrate(combined, history, cfg)});
+      video = integrate(combined, history, cfg);
+
+      // The scan converter writes its end-of-sweep marker over the last
+      // cell, so from release 1.3 that cell is neither flagged nor counted.
+      if (last) begin
+        if (video[8]) last_cleared++;
+        else last_below++;
+        video[8] = 1'b0;
+      end
+      if (video[8]) detections++;
+
+      expected_video.push_back({1'b0, last, video});
       expected_history.push_back({history[119:0], combined[7:0]});
     endfunction
   endclass
@@ -363,6 +384,19 @@
       return 0;
     endfunction
 
+    // Counts of the first state, read once the outputs have drained
+    function int predicted_detections();
+      return states[0].detections;
+    endfunction
+
+    function int last_cells_cleared();
+      return states[0].last_cleared;
+    endfunction
+
+    function int last_cells_below();
+      return states[0].last_below;
+    endfunction
+
     // -------------------------------------------------------------------------
     // Ordered processing of the accepted beats and commands
     // -------------------------------------------------------------------------
