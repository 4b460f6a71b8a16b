--- a/tb/palatka_tb.sv
+++ b/tb/palatka_tb.sv
@@ -284,6 +284,10 @@
   int     bad_count [4];
   int     dealt_to [4];
 
+  // The error counters stop at all ones until a core reset, while
+  // frames_dealt and frames_done wrap at 16 bits.
+  localparam int COUNT_FULL = 65535;
+
   // output checker
   int     out_record = -1;
   int     out_word = 0;
@@ -738,6 +742,7 @@
         record_aborted[open_record] = 1'b1;
         if (record_dealt[open_record]) frames_aborted++;
         else dropped_frames_ended_early++;
+        if (frames_aborted > COUNT_FULL) frames_aborted = COUNT_FULL;
       end
       partition = int'(frame_counter % 4);
       frame_counter++;
@@ -766,6 +771,7 @@
         frames_dealt++;
       end else begin
         frames_dropped++;
+        if (frames_dropped > COUNT_FULL) frames_dropped = COUNT_FULL;
       end
       open_record = record;
       open_beats = 1;
@@ -777,6 +783,7 @@
       open_beats++;
     end else begin
       beats_dropped++;
+      if (beats_dropped > COUNT_FULL) beats_dropped = COUNT_FULL;
     end
     if (open_record >= 0 && open_beats == FRAME_BEATS) open_record = -1;
   endfunction
@@ -927,6 +934,7 @@
       held[partition]--;
       done_count[partition]++;
       if (out_error === 1'b1) bad_count[partition]++;
+      if (bad_count[partition] > COUNT_FULL) bad_count[partition] = COUNT_FULL;
       if (cycle - last_credit_drop[partition] <= CREDIT_WINDOW)
         fail($sformatf("bench: partition %0d dropped a frame for credit %0d cycles before a credit came back",
                        partition, cycle - last_credit_drop[partition]));
@@ -2363,6 +2371,60 @@
     for (int p = 0; p < partitions; p++) check_status(p, 1'b1);
   endtask
 
+  // Error counters at their bound. Beats with no frame open are stray, and
+  // one-beat frames with every enable off are dropped, each one a cycle.
+  // frames_aborted and frames_bad would take millions of cycles here, so
+  // the unit benches of the dealer and the register block reach those.
+  localparam int PAST_FULL = 500;
+  localparam int JOB_BEATS_MAX = 255;
+
+  function automatic void queue_stray_beats(input int count);
+    int left;
+    left = count;
+    while (left > 0) begin
+      int beats;
+      beats = (left < JOB_BEATS_MAX) ? left : JOB_BEATS_MAX;
+      queue_frame(KIND_JUNK, 0, beats, 1'b0);
+      left -= beats;
+    end
+  endfunction
+
+  function automatic void queue_dropped_frames(input int count);
+    for (int i = 0; i < count; i++) queue_frame(KIND_JUNK, 0, 1);
+  endfunction
+
+  task automatic test_saturate();
+    if (enable_model != 4'h0) fail("bench: a partition enabled at the start");
+
+    // beats_dropped up to the bound, then past it
+    queue_stray_beats(COUNT_FULL);
+    wait_fec_idle();
+    if (beats_dropped != COUNT_FULL) fail($sformatf("bench: %0d stray beats counted", beats_dropped));
+    check_deal_count();
+    queue_stray_beats(PAST_FULL);
+
+    // frames_dropped the same way, while beats_dropped holds
+    queue_dropped_frames(COUNT_FULL);
+    wait_fec_idle();
+    if (frames_dropped != COUNT_FULL) fail($sformatf("bench: %0d frames dropped", frames_dropped));
+    check_deal_count();
+    queue_dropped_frames(PAST_FULL);
+    wait_fec_idle();
+    check_deal_count();
+    if (frames_dealt != 0 || frames_aborted != 0) fail("bench: a frame was dealt or aborted");
+
+    // a core reset clears both, and they count again from zero
+    core_reset_cycles = 20;
+    wait (!rst_n || finished);
+    wait (rst_n || finished);
+    wait_cycles(4);
+    queue_stray_beats(3);
+    queue_dropped_frames(5);
+    wait_fec_idle();
+    if (beats_dropped != 3 || frames_dropped != 5) fail("bench: counts after the reset not as planned");
+    check_deal_count();
+  endtask
+
   // each test in a process of its own, which keeps the compiled bench small
   bit test_started = 1'b0;
   bit test_done = 1'b0;
@@ -2466,6 +2528,15 @@
       test_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "saturate") begin
+      test_known = 1'b1;
+      test_saturate();
+      test_done = 1'b1;
+    end
+  end
 
   // run
 
