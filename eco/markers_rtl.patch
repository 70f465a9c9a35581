diff -ruN a/rtl/lane_align.sv b/rtl/lane_align.sv
--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -10,6 +10,8 @@
   input  logic [LANES-1:0]      queue_error,
   input  logic [LANES-1:0]      bits_error,
   output logic                  align_load,
+  output logic                  set_full,       // every lane holds a marker
+  output logic                  set_done,       // markers withdrawn in this cycle
   output logic [3:0]            align_delta,
   output logic                  aligned,
   output logic                  bits_valid,     // lane bits go to the decode register
@@ -85,6 +87,9 @@
 
   assign start = &armed && fresh && spread_ok && !align_load && !(aligned && same_gap);
 
+  // SET USE
+  assign set_full = &armed;
+
   // LOAD AND STATE
   // The queue errors are those of the pointers after this edge, so a load needs
   // no settling cycle.
@@ -93,12 +98,14 @@
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       align_load <= 1'b0;
+      set_done <= 1'b0;
       align_delta <= 4'd0;
       aligned <= 1'b0;
       slip <= 1'b0;
       training_seen <= 1'b0;
     end else begin
       align_load <= start;
+      set_done <= set_full;
       align_delta <= newest_age;
       slip <= (align_load || aligned) && queue_fault;
       training_seen <= align_load && !queue_fault;
diff -ruN a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -7,9 +7,11 @@
   input  logic [4:0] bits,          // first bit in [0]
   input  logic [2:0] nbits,         // 3, 4 or 5
   input  logic       align_load,
+  input  logic       set_full,      // every lane holds a marker
+  input  logic       set_done,
   input  logic [3:0] align_delta,
   output logic [3:0] lane_bits,     // bit time 0 in [0], for the decode register at the next edge
-  output logic       armed,         // confirmed marker waiting for the other lanes
+  output logic       marked,        // confirmed marker waiting for the other lanes
   output logic [5:0] age,           // bits written since the marker
   output logic [4:0] marker_gap,    // marker position minus read pointer
   output logic       queue_error,   // fill out of range after this edge
@@ -23,6 +25,7 @@
   localparam bit MARK_VALUE = LANE >= 12 && LANE <= 15;
   localparam int AGE_LIMIT = 40;    // latest marker at 14 plus a 26-bit spread
 
+  logic        armed;
   logic [31:0] queue;
   logic [31:0] queue_next;
   logic [4:0]  write_ptr;
@@ -200,7 +203,12 @@
     end
   end
 
-  assign confirm = reaches_ten && run_value == MARK_VALUE && (DELAYED ? after_ten : after_long);
+  // A complete set is used once. While it stands no lane confirms a new marker, so a
+  // run of payload that ends in the cycle of the decision cannot replace a marker that
+  // the load is about to read. In the cycle after it every marker is withdrawn and then
+  // dropped, whether the set was loaded, kept or ignored.
+  assign marked = armed && !set_done;
+  assign confirm = reaches_ten && run_value == MARK_VALUE && (DELAYED ? after_ten : after_long) && !set_full;
   assign next_age = confirm ? {1'b0, grown_length} : age + {3'd0, nbits};
 
   always_ff @(posedge rx_clk) begin
@@ -208,7 +216,7 @@
       armed <= 1'b0;
       age <= 6'd0;
     end else begin
-      armed <= (confirm || armed) && !align_load && next_age <= 6'(AGE_LIMIT);
+      armed <= (confirm || marked) && !align_load && next_age <= 6'(AGE_LIMIT);
       age <= next_age;
     end
   end
diff -ruN a/rtl/lane_front.sv b/rtl/lane_front.sv
--- a/rtl/lane_front.sv
+++ b/rtl/lane_front.sv
@@ -30,6 +30,8 @@
   logic [LANES-1:0][2:0]    track_nbits;
 
   logic                     align_load;
+  logic                     set_full;
+  logic                     set_done;
   logic [3:0]               align_delta;
   logic [LANES-1:0]         armed;
   logic [LANES-1:0][5:0]    age;
@@ -173,9 +175,11 @@
       .bits        (track_bits[lane]),
       .nbits       (track_nbits[lane]),
       .align_load  (align_load),
+      .set_full    (set_full),
+      .set_done    (set_done),
       .align_delta (align_delta),
       .lane_bits   (lane_bits[lane]),
-      .armed       (armed[lane]),
+      .marked      (armed[lane]),
       .age         (age[lane]),
       .marker_gap  (marker_gap[lane]),
       .queue_error (queue_error[lane]),
@@ -193,6 +197,8 @@
     .queue_error   (queue_error),
     .bits_error    (bits_error),
     .align_load    (align_load),
+    .set_full      (set_full),
+    .set_done      (set_done),
     .align_delta   (align_delta),
     .aligned       (aligned),
     .bits_valid    (bits_valid),
