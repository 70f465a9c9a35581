--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -15,8 +15,9 @@
   input  logic [LANES-1:0]      bits_error,
   output logic                  align_load,
   output logic                  set_full,       // every lane holds a marker
+  output logic [LANES-1:0]      replace,        // lane may confirm a newer marker into a held set
   output logic                  set_done,       // markers withdrawn in this cycle
-  output logic [3:0]            align_delta,
+  output logic [4:0]            align_delta,
   output logic                  aligned,
   output logic                  bits_valid,     // lane bits go to the decode register
   output logic                  slip,
@@ -28,6 +29,8 @@
   localparam int FRESH_MIN = 2;
   localparam int FRESH_MAX = 6;
   localparam int SPREAD = 26;
+  localparam int SKEW = 17;          // 16 bit times and one bit of phase wrap
+  localparam int HOLD_CYCLES = 6;
   localparam int RECENT_CYCLES = 8;
 
   logic [FRESH_MAX:FRESH_MIN+1] all_older;
@@ -35,6 +38,21 @@
   logic [5:0]                   age_limit;
   logic                         fresh;
   logic                         spread_ok;
+  logic [LANES-1:0]             far_lane;
+  logic [LANES-1:0]             suspect;          // beyond the skew and moved early
+  logic                         rule;
+  logic                         entry_start;
+  logic [LANES-1:0]             recent;           // marker too close to the newest to be one left by payload
+  logic                         recent_ok;
+  logic                         complete;
+  logic                         decide;
+  logic                         held;
+  logic [2:0]                   hold_left;
+  logic                         deadline;
+  logic [LANES-1:0]             far_mask;
+  logic [LANES-1:0]             newest_pick;
+  logic [LANES-1:0]             newest_lane;
+  logic [4:0]                   picked_age;
   logic                         same_gap;
   logic                         moves_ok;         // every lane within -16 to 15 bits of RCTL's move
   logic [LANES-2:0][6:0]        move;             // marker gap minus RCTL's
@@ -77,6 +95,8 @@
     fresh = 1'b0;
     spread_ok = 1'b1;
     for (int lane = 0; lane < LANES; lane++) begin
+      far_lane[lane] = age[lane] > {2'b00, newest_age} + 6'(SKEW);
+      newest_lane[lane] = age[lane] == {2'b00, newest_age};
       if (age[lane] <= 6'(FRESH_MAX)) begin
         fresh = 1'b1;
       end
@@ -86,6 +106,57 @@
     end
   end
 
+  // HELD SETS
+  // The training markers of all lanes lie within the specified skew. A marker more
+  // than 17 bits before the newest that has also moved 5 or more bits early against
+  // RCTL is one that payload left on a late lane ahead of a training, whose own marker
+  // is still to come within the skew (RCTL counts where any lane moved). Such a set is
+  // held for 6 cycles while those lanes may replace their markers with ones at least
+  // 21 bits newer, which the next pattern of a training never is. A set that then
+  // holds no such marker is decided at once. At the end the set is decided as it
+  // stood when it filled, because the gaps of its oldest markers no longer fit their
+  // width.
+  always_comb begin
+    for (int lane = 0; lane < LANES - 1; lane++) begin
+      suspect[lane] = far_lane[lane] && $signed(move[lane]) <= -7'sd5;
+    end
+    suspect[LANES-1] = far_lane[LANES-1] && !same_gap;
+  end
+
+  assign complete = &armed;
+  assign deadline = held && hold_left == 3'd0;
+  assign decide = complete && (deadline || (fresh ? !(spread_ok && |suspect) : !held));
+  assign set_full = complete;
+  assign replace = far_mask & {LANES{held && !deadline}};
+
+  always_comb begin
+    picked_age = 5'd0;
+    for (int lane = LANES - 1; lane >= 0; lane--) begin
+      if (newest_pick[lane]) begin
+        picked_age = age[lane][4:0];
+      end
+    end
+  end
+
+  always_ff @(posedge rx_clk) begin
+    if (rx_rst) begin
+      held <= 1'b0;
+      hold_left <= 3'd0;
+      far_mask <= '0;
+      newest_pick <= '0;
+      entry_start <= 1'b0;
+    end else if (!held) begin
+      held <= complete && fresh && !decide;
+      hold_left <= 3'(HOLD_CYCLES - 1);
+      far_mask <= suspect;
+      newest_pick <= newest_lane & ~(newest_lane - 1'b1);
+      entry_start <= rule;
+    end else begin
+      held <= complete && !decide;
+      hold_left <= hold_left - 3'd1;
+    end
+  end
+
   // KEEP OR MOVE
   // Markers that all lie the same distance ahead of their read pointers leave
   // together already. The pointers are then kept, because moving them after a
@@ -93,9 +164,10 @@
   // the training pattern.
   //
   // A marker that a burst left on a late lane ahead of the training sits a whole
-  // burst and idle run further back, 31 bits or more. An aligned port therefore
+  // burst and idle run further back, 30 bits or more. An aligned port therefore
   // moves a lane more than 15 bits against RCTL only if the training shows mixed on
-  // its lane bits, as it does where lanes moved that far.
+  // its lane bits, as it does for most lanes that moved that far, or if every such
+  // lane's marker lies too close to the newest to be one that payload left.
   always_comb begin
     same_gap = 1'b1;
     moves_ok = 1'b1;
@@ -111,6 +183,24 @@
     end
   end
 
+  // RECENT MARKERS
+  // A marker that payload left on a late lane is followed by its 10-bit data run and
+  // by the 20-bit run ahead of the lane's own marker (11 bits on lanes 4 to 11), so
+  // it lies at least 30 bits (21) before that marker, and within the skew at least
+  // 14 bits (5) before the newest of the set. A lane whose marker lies closer to the
+  // newest may move any distance.
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      recent[lane] = age[lane] <= {2'b00, newest_age} + (lane >= 4 && lane <= 11 ? 6'd2 : 6'd11);
+    end
+    recent_ok = recent[LANES-1];
+    for (int lane = 0; lane < LANES - 1; lane++) begin
+      if (!recent[lane] && move[lane][6:4] != 3'b000 && move[lane][6:4] != 3'b111) begin
+        recent_ok = 1'b0;
+      end
+    end
+  end
+
   // TRAINING SHAPES
   // Each marker fixes its lane's level for the 20 bits before it (10 bits of ones on
   // lanes 4 to 11) and for the 10 bits from it, and its gap places these bits on the
@@ -190,12 +280,10 @@
     end
   end
 
-  assign start = &armed && fresh && spread_ok && !align_load
-                 && (!aligned || (!same_gap && (training_recent != 3'd0 || shapes_training)
-                                  && (moves_ok || mixed_recent != 3'd0 || shapes_mixed)));
-
-  // SET USE
-  assign set_full = &armed;
+  assign rule = fresh && spread_ok
+                && (!aligned || (!same_gap && (training_recent != 3'd0 || shapes_training)
+                                 && (moves_ok || mixed_recent != 3'd0 || shapes_mixed || recent_ok)));
+  assign start = decide && !align_load && (deadline ? entry_start : rule);
 
   // RUN CHECK
   // The latest lane still has up to 8 bits of its 10-bit data run to show when the
@@ -214,14 +302,14 @@
       set_done <= 1'b0;
       verify_left <= 2'd0;
       short_q <= 1'b0;
-      align_delta <= 4'd0;
+      align_delta <= 5'd0;
       aligned <= 1'b0;
       slip <= 1'b0;
       training_seen <= 1'b0;
     end else begin
       align_load <= start;
-      set_done <= set_full;
-      align_delta <= newest_age;
+      set_done <= decide;
+      align_delta <= deadline ? picked_age : {1'b0, newest_age};
       verify_left <= align_load ? 2'd2 : verify_left - {1'b0, verify_left != 2'd0};
       short_q <= |run_short;
       slip <= (align_load || aligned) && queue_fault;
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -8,8 +8,9 @@
   input  logic [2:0] nbits,         // 3, 4 or 5
   input  logic       align_load,
   input  logic       set_full,      // every lane holds a marker
+  input  logic       replace,       // a newer marker may replace this lane's in a held set
   input  logic       set_done,
-  input  logic [3:0] align_delta,
+  input  logic [4:0] align_delta,
   output logic [3:0] lane_bits,     // bit time 0 in [0], for the decode register at the next edge
   output logic       marked,        // confirmed marker waiting for the other lanes
   output logic [5:0] age,           // bits written since the marker
@@ -29,6 +30,7 @@
   localparam int ARM_RUN = 2;       // bits of the data level that arm a marker
   localparam int DATA_RUN = 10;     // the data level must last this long
   localparam int AGE_LIMIT = 32;    // latest marker at 6 plus a 26-bit spread
+  localparam int REPLACE_GAP = 21;  // beyond the 20 bits of a training pattern
 
   logic        armed;
   logic [31:0] queue;
@@ -124,7 +126,7 @@
   // side. On alignment each lane moves its read pointer to its marker plus a
   // delta common to all lanes, which puts the latest lane 8 bits deep.
   assign write_next = write_ptr + {2'b00, nbits};
-  assign read_next = align_load ? write_ptr - age[4:0] + {1'b0, align_delta} : read_ptr + 5'd4;
+  assign read_next = align_load ? write_ptr - age[4:0] + align_delta : read_ptr + 5'd4;
 
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
@@ -216,7 +218,7 @@
     end else begin
       confirm = !many_changes && marked_here && run_now >= 6'(ARM_RUN);
     end
-    confirm = confirm && !set_full;
+    confirm = confirm && (!set_full || (replace && grown_age - run_now >= 6'(REPLACE_GAP)));
   end
 
   // A marker whose data level ends before 10 bits is dropped. The latest lane is
@@ -259,7 +261,7 @@
       armed <= 1'b0;
       age <= 6'd0;
     end else begin
-      armed <= (confirm || (marked && !run_end_short && grown_age <= 6'(AGE_LIMIT))) && !align_load;
+      armed <= (confirm || (marked && !run_end_short && (grown_age <= 6'(AGE_LIMIT) || set_full))) && !align_load;
       age <= next_age;
     end
   end
--- a/rtl/lane_front.sv
+++ b/rtl/lane_front.sv
@@ -33,7 +33,8 @@
 
   logic                     set_full;
   logic                     set_done;
-  logic [3:0]               align_delta;
+  logic [4:0]               align_delta;
+  logic [LANES-1:0]         replace;
   logic [LANES-1:0]         armed;
   logic [LANES-1:0][5:0]    age;
   logic [LANES-1:0][5:0]    marker_gap;
@@ -186,6 +187,7 @@
       .nbits       (track_nbits[lane]),
       .align_load  (align_load),
       .set_full    (set_full),
+      .replace     (replace[lane]),
       .set_done    (set_done),
       .align_delta (align_delta),
       .lane_bits   (lane_bits[lane]),
@@ -275,6 +277,7 @@
     .bits_error    (bits_error),
     .align_load    (align_load),
     .set_full      (set_full),
+    .replace       (replace),
     .set_done      (set_done),
     .align_delta   (align_delta),
     .aligned       (aligned),
