--- a/rtl/dealer.sv
+++ b/rtl/dealer.sv
@@ -205,6 +205,17 @@
 
   assign count_load = new_frame || stray_beat || !rst_n;
 
+  // The error counters stop at all ones until a core reset, since a count
+  // that wrapped would read as few errors after many. The full flag joins
+  // new_frame ahead of the late deal term.
+  logic frames_dropped_open;
+  logic beats_dropped_open;
+  logic frames_aborted_open;
+
+  assign frames_dropped_open = frames_dropped != 16'hffff;
+  assign beats_dropped_open = beats_dropped != 16'hffff;
+  assign frames_aborted_open = frames_aborted != 16'hffff;
+
   clock_gate u_count_gate (
     .clk     (clk),
     .enable  (count_load),
@@ -220,9 +231,9 @@
       frames_aborted <= 16'd0;
     end else begin
       frames_dealt <= frames_dealt + 16'(deal);
-      frames_dropped <= frames_dropped + 16'(new_frame && !deal);
-      beats_dropped <= beats_dropped + 16'(stray_beat);
-      frames_aborted <= frames_aborted + 16'(early_end && frame_dealt);
+      frames_dropped <= frames_dropped + 16'((new_frame && frames_dropped_open) && !deal);
+      beats_dropped <= beats_dropped + 16'(stray_beat && beats_dropped_open);
+      frames_aborted <= frames_aborted + 16'(early_end && frame_dealt && frames_aborted_open);
     end
   end
 
