--- a/rtl/dealer.sv
+++ b/rtl/dealer.sv
@@ -205,6 +205,28 @@
 
   assign count_load = new_frame || stray_beat || !rst_n;
 
+  // The error counters stop at all ones until a core reset, since a count
+  // that wrapped would read as few errors after many. Bits 15 to 1 are
+  // registered every cycle, so the increment sees only that flag and bit 0.
+  // After a core reset the flag and bit 0 are both set exactly when the count
+  // is all ones, because a count only holds, adds one or clears.
+  logic frames_dropped_high;
+  logic beats_dropped_high;
+  logic frames_aborted_high;
+  logic frames_dropped_open;
+  logic beats_dropped_open;
+  logic frames_aborted_open;
+
+  always_ff @(posedge clk) begin
+    frames_dropped_high <= &frames_dropped[15:1];
+    beats_dropped_high <= &beats_dropped[15:1];
+    frames_aborted_high <= &frames_aborted[15:1];
+  end
+
+  assign frames_dropped_open = !(frames_dropped_high && frames_dropped[0]);
+  assign beats_dropped_open = !(beats_dropped_high && beats_dropped[0]);
+  assign frames_aborted_open = !(frames_aborted_high && frames_aborted[0]);
+
   clock_gate u_count_gate (
     .clk     (clk),
     .enable  (count_load),
@@ -220,9 +242,9 @@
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
 
--- a/rtl/dematch_regs.sv
+++ b/rtl/dematch_regs.sv
@@ -42,7 +42,8 @@
       frames_bad <= '0;
     end else if (frame_done) begin
       frames_done <= frames_done + 16'd1;
-      if (frame_bad) begin
+      // frames_bad stops at all ones until a core reset
+      if (frame_bad && frames_bad != 16'hffff) begin
         frames_bad <= frames_bad + 16'd1;
       end
     end
