diff -ruN eco_a/rtl/sequencer.sv eco_b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -322,7 +322,9 @@
   // ---------------------------------------------------------------------------
   // The wait starts in the first cycle in which the block's first beam could
   // go but for its correction, and then runs on regardless. The time-out is
-  // judged one cycle ahead against the register's current value.
+  // judged one cycle ahead against the register's current value. A correction
+  // that is ready before the time-out expires keeps it from expiring, because
+  // beam 0 may wait for a lane slot after that cycle.
   logic [16:0] wait_count_step;
 
   assign wait_count_step = 17'(wait_count) + 17'd1;
@@ -340,7 +342,7 @@
       if (!timed_out) begin
         wait_count <= wait_count_step[15:0];
       end
-      timed_out <= timed_out | (wait_count_step >= 17'(timeout));
+      timed_out <= timed_out | (~correction_ready & (wait_count_step >= 17'(timeout)));
     end else if (eligible && !correction_ready) begin
       waiting    <= 1'b1;
       wait_count <= 16'd1;
