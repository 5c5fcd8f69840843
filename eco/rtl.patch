--- a/rtl/scd_integrator.sv
+++ b/rtl/scd_integrator.sv
@@ -545,10 +545,16 @@
     .full      (vid_out_full)
   );
 
+  // Release 1.3 clears the flag of each sweep's last cell behind the output
+  // register and ahead of the counter step, where spare gates can make the
+  // change in metal alone.
+  logic last_cell;
+
+  assign last_cell        = vid_out_word[16] & ~vid_out_word[17];
   assign vid_out_header   = vid_out_word[17];
   assign vid_out_last     = vid_out_word[16];
-  assign vid_out_data     = vid_out_word[15:0];
+  assign vid_out_data     = {vid_out_word[15:9], vid_out_word[8] & ~last_cell, vid_out_word[7:0]};
   assign vid_out_room     = ~vid_out_full;
-  assign detect_count_inc = vid_write & ~e16_header & detect;
+  assign detect_count_inc = vid_write & ~e16_header & detect & ~e16_last;
 
 endmodule
