--- a/rtl/edge_vote.sv
+++ b/rtl/edge_vote.sv
@@ -23,6 +23,9 @@
   logic [10:0]      opposite_count;
   logic [2:0]       window_point;
   logic [2:0]       window_done;      // one bit per stage after the window closes
+  logic             starved;
+  logic             window_starved;   // closed window held fewer than 32 transitions
+  logic             decided;
 
   logic [10:0] edge_count;
   logic [2:0]  edge_bin;
@@ -51,6 +54,12 @@
     end
   end
 
+  // WINDOW TOTAL
+  vote_total u_total (
+    .bin_count (bin_count),
+    .starved   (starved)
+  );
+
   // PEAK SEARCH
   // The closed window is reduced to four pair peaks and the opposite count in the
   // cycle the bins restart, then to two half peaks, then to the peak, and decided
@@ -74,6 +83,7 @@
       end
       opposite_count <= bin_count[opposite];
       window_point <= point;
+      window_starved <= starved;
     end
   end
 
@@ -104,6 +114,8 @@
     .edge_bin       (edge_bin),
     .opposite_count (opposite_count),
     .point          (window_point),
+    .starved        (window_starved),
+    .decided        (decided),
     .step_fwd       (want_fwd),
     .step_back      (want_back)
   );
@@ -115,7 +127,7 @@
       step_fwd <= 1'b0;
       step_back <= 1'b0;
     end else begin
-      step_valid <= window_done[2];
+      step_valid <= window_done[2] && decided;
       step_fwd <= window_done[2] && want_fwd;
       step_back <= window_done[2] && want_back;
     end
--- a/rtl/vote_decide.sv
+++ b/rtl/vote_decide.sv
@@ -4,6 +4,8 @@
   input  logic [2:0]  edge_bin,
   input  logic [10:0] opposite_count,  // count of the bin opposite the point
   input  logic [2:0]  point,
+  input  logic        starved,         // window of fewer than 32 transitions
+  output logic        decided,
   output logic        step_fwd,
   output logic        step_back
 );
@@ -13,8 +15,11 @@
   logic [2:0]  distance;
 
   // HYSTERESIS
+  // A starved window is not decided, so it requests no step and leaves the lock as
+  // it was.
+  assign decided = !starved;
   assign threshold = {1'b0, opposite_count} + {4'd0, opposite_count[10:3]} + 12'd1;
-  assign moved = {1'b0, edge_count} > threshold;
+  assign moved = decided && {1'b0, edge_count} > threshold;
 
   // DIRECTION
   // A distance of 0 means the peak is the opposite bin itself, which can never
--- a/tests/unit/edge_vote.f
+++ b/tests/unit/edge_vote.f
@@ -1,3 +1,4 @@
+rtl/vote_total.sv
 rtl/vote_decide.sv
 rtl/edge_vote.sv
 tests/unit/edge_vote_tb.sv
--- a/tests/unit/lane_front.f
+++ b/tests/unit/lane_front.f
@@ -1,6 +1,7 @@
 rtl/spi4rx_pkg.sv
 rtl/lane_capture.sv
 rtl/phase_track.sv
+rtl/vote_total.sv
 rtl/vote_decide.sv
 rtl/edge_vote.sv
 rtl/lane_deskew.sv
--- a/tests/unit/spi4rx_port.f
+++ b/tests/unit/spi4rx_port.f
@@ -4,6 +4,7 @@
 rtl/reset_sync.sv
 rtl/lane_capture.sv
 rtl/phase_track.sv
+rtl/vote_total.sv
 rtl/vote_decide.sv
 rtl/edge_vote.sv
 rtl/lane_deskew.sv
--- /dev/null
+++ b/rtl/vote_total.sv
@@ -0,0 +1,23 @@
+// Starved-window test on the eight bins of one voting window.
+module vote_total (
+  input  logic [7:0][10:0] bin_count,
+  output logic             starved     // fewer than 32 transitions in the window
+);
+
+  logic       busy_bin;                // some bin holds 32 or more
+  logic [7:0] low_total;
+
+  // A bin of 32 or more already settles the total, so only the low five bits of
+  // each bin are added, which keeps the sum to eight bits.
+  always_comb begin
+    busy_bin = 1'b0;
+    low_total = 8'd0;
+    for (int phase = 0; phase < 8; phase++) begin
+      busy_bin = busy_bin | (|bin_count[phase][10:5]);
+      low_total = low_total + {3'd0, bin_count[phase][4:0]};
+    end
+  end
+
+  assign starved = !busy_bin && low_total < 8'd32;
+
+endmodule
