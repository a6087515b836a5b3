diff --git a/rtl/readout_sequencer.sv b/rtl/readout_sequencer.sv
index e4b9b1a..a3d34ba 100644
--- a/rtl/readout_sequencer.sv
+++ b/rtl/readout_sequencer.sv
@@ -125,10 +125,11 @@ module readout_sequencer (
     new_base = base;
     case (mode)
       TRACK: begin
-        // a window prefetched for a pending latency is kept when the strobe takes that latency
+        // A window prefetched for a pending latency is kept when the strobe takes that latency. A base
+        // left elsewhere, by a pending latency written back or by a readout, follows the strobe at once.
         if (!fast_start && (window_shift || window_jump)) begin
           shift = window_shift && aligned;
-          jump = window_jump && base != track_oldest;
+          jump = window_jump && base != track_oldest || window_shift && !aligned && base != window_oldest_next;
           new_base = shift || jump ? window_oldest_next : base;
         end else if (!fast_start && retarget_fresh) begin
           shift = retarget_shift;
