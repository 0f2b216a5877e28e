--- a/rtl/pectolite_core.sv
+++ b/rtl/pectolite_core.sv
@@ -675,6 +675,32 @@
   logic       peak_we;
   logic [3:0] peak_pen;
   logic [6:0] peak_elec;
+  logic       report_published;  // since the last init or OFFSET write
+  logic       peaks_published;   // the frame's peaks came from such a report
+  logic       track_gated;
+
+  // The loop update waits for peaks from a report published after the last
+  // init or OFFSET write, because before that the tracker holds electrode 0
+  // or peaks that were found with other offsets. Every peak write of a frame
+  // lands well before its publish cycle, the deferred one included, so
+  // publish marks the point where every next_peak word holds the report. A
+  // frame that starts in the publish cycle itself does not track.
+  always_ff @(posedge core_clk or negedge dp_rst_n) begin
+    if (!dp_rst_n) begin
+      report_published <= 1'b0;
+      peaks_published <= 1'b0;
+    end else if (init || offset_we) begin
+      report_published <= 1'b0;
+      peaks_published <= 1'b0;
+    end else begin
+      if (publish)
+        report_published <= 1'b1;
+      if (frame_start)
+        peaks_published <= report_published;
+    end
+  end
+
+  assign track_gated = track & peaks_published;
 
   offset_tracker u_trk (
     .clk          (core_clk),
@@ -683,7 +709,7 @@
     .init         (init),
     .code         (code),
     .gain         (gain),
-    .track        (track),
+    .track        (track_gated),
     .offset_we    (offset_we),
     .offset_pen   (offset_pen),
     .offset_value (offset_value),
