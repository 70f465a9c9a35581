diff -ruN a/rtl/lane_align.sv b/rtl/lane_align.sv
--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -37,6 +37,10 @@
   logic                         spread_ok;
   logic                         same_gap;
   logic                         moves_ok;         // every lane within -16 to 15 bits of RCTL's move
+  logic [LANES-2:0][6:0]        move;             // marker gap minus RCTL's
+  logic [LANES-2:0][6:0]        apart;            // marker gap minus lane 15's
+  logic                         shapes_training;  // the set's marker runs form a training word on the lane bits
+  logic                         shapes_mixed;     // the same, mixed across lanes
   logic [2:0]                   training_recent;  // cycles left in which a set may move the pointers
   logic [2:0]                   mixed_recent;     // cycles left in which a set may move them far
   logic                         start;
@@ -90,26 +94,84 @@
   //
   // A marker that a burst left on a late lane ahead of the training sits a whole
   // burst and idle run further back, 31 bits or more. An aligned port therefore
-  // moves a lane more than 15 bits against RCTL only if its lane bits showed the
-  // training mixed, as lanes that moved that far show it well before the set.
+  // moves a lane more than 15 bits against RCTL only if the training shows mixed on
+  // its lane bits, as it does where lanes moved that far.
   always_comb begin
     same_gap = 1'b1;
     moves_ok = 1'b1;
     for (int lane = 0; lane < LANES - 1; lane++) begin
-      logic [6:0] move;
-      move = {marker_gap[lane][5], marker_gap[lane]} - {marker_gap[LANES-1][5], marker_gap[LANES-1]};
-      if (move != 7'd0) begin
+      move[lane] = {marker_gap[lane][5], marker_gap[lane]} - {marker_gap[LANES-1][5], marker_gap[LANES-1]};
+      apart[lane] = {marker_gap[lane][5], marker_gap[lane]} - {marker_gap[15][5], marker_gap[15]};
+      if (move[lane] != 7'd0) begin
         same_gap = 1'b0;
       end
-      if (move[6:4] != 3'b000 && move[6:4] != 3'b111) begin
+      if (move[lane][6:4] != 3'b000 && move[lane][6:4] != 3'b111) begin
         moves_ok = 1'b0;
       end
     end
   end
 
+  // TRAINING SHAPES
+  // Each marker fixes its lane's level for the 20 bits before it (10 bits of ones on
+  // lanes 4 to 11) and for the 10 bits from it, and its gap places these bits on the
+  // lane bits of the present pointers. The words they form show a training before
+  // the decoder reaches it, which lags the markers by the queue fill.
+  //
+  // Lane 15 0 to 19 bits after RCTL forms a data word after a type 0 control word,
+  // lane 15 2 to 29 bits before RCTL a control word after a type 1 control word, and
+  // overlapping runs of RCTL, lane 15 and one of lanes 4 to 12 a type 0 control word
+  // with bits [12:4] set. Payload forms none of them. The words are mixed where
+  // another lane also lies after RCTL in the first case, or where lane 15 rises right
+  // after the ones of one of lanes 4 to 12, 1 to 19 bits before RCTL. The second case
+  // never counts as mixed, because a marker that a burst left on lane 15 forms it too.
+  always_comb begin
+    logic [6:0] lane15;
+    logic       data_after;
+    logic       control_set;
+    logic       late_lane;
+    logic       control_next;
+    lane15 = move[15];
+    data_after = $signed(lane15) >= 7'sd0 && $signed(lane15) <= 7'sd19;
+    control_set = 1'b0;
+    late_lane = 1'b0;
+    control_next = 1'b0;
+    for (int lane = 0; lane < LANES - 1; lane++) begin
+      if (lane >= 4 && lane <= 11) begin
+        if ($signed(move[lane]) >= -7'sd19 && $signed(move[lane]) <= 7'sd9
+            && $signed(apart[lane]) >= -7'sd19 && $signed(apart[lane]) <= 7'sd9) begin
+          control_set = 1'b1;
+        end
+        if ($signed(apart[lane]) >= 7'sd0 && $signed(apart[lane]) <= 7'sd9) begin
+          control_next = 1'b1;
+        end
+        if ($signed(move[lane]) >= 7'sd1 && $signed(move[lane]) <= 7'sd19) begin
+          late_lane = 1'b1;
+        end
+      end else begin
+        if ($signed(move[lane]) >= 7'sd1 && $signed(move[lane]) <= 7'sd29) begin
+          late_lane = 1'b1;
+        end
+      end
+      if (lane == 12) begin
+        if ($signed(move[lane]) >= -7'sd29 && $signed(move[lane]) <= -7'sd1
+            && $signed(apart[lane]) >= -7'sd29 && $signed(apart[lane]) <= -7'sd1) begin
+          control_set = 1'b1;
+        end
+        if ($signed(apart[lane]) >= -7'sd10 && $signed(apart[lane]) <= -7'sd1) begin
+          control_next = 1'b1;
+        end
+      end
+    end
+    shapes_training = data_after
+                      || ($signed(lane15) >= -7'sd29 && $signed(lane15) <= -7'sd2)
+                      || ($signed(lane15) >= -7'sd19 && $signed(lane15) <= 7'sd19 && control_set);
+    shapes_mixed = (data_after && late_lane)
+                   || ($signed(lane15) >= -7'sd19 && $signed(lane15) <= -7'sd1 && control_next);
+  end
+
   // TRAINING WORDS
-  // An aligned port moves its pointers only for a set that follows training words
-  // on its own lane bits, so payload never realigns it.
+  // An aligned port moves its pointers only for a set that shows training words on
+  // its own lane bits, decoded or still in the queues, so payload never realigns it.
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       training_recent <= 3'd0;
@@ -129,7 +191,8 @@
   end
 
   assign start = &armed && fresh && spread_ok && !align_load
-                 && (!aligned || (!same_gap && training_recent != 3'd0 && (moves_ok || mixed_recent != 3'd0)));
+                 && (!aligned || (!same_gap && (training_recent != 3'd0 || shapes_training)
+                                  && (moves_ok || mixed_recent != 3'd0 || shapes_mixed)));
 
   // SET USE
   assign set_full = &armed;
diff -ruN a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -14,7 +14,7 @@
   output logic       marked,        // confirmed marker waiting for the other lanes
   output logic [5:0] age,           // bits written since the marker
   output logic [5:0] marker_gap,    // marker position minus read pointer, signed
-  output logic       run_short,     // the run after the last marker ended before 10 bits
+  output logic       run_short,     // the run after this lane's marker of the last set ended before 10 bits
   output logic       queue_error,   // fill out of range after this edge
   output logic       bits_error     // the same, fast, for edges without a pointer load
 );
@@ -65,6 +65,8 @@
   logic        marked_before;       // run under way at the cycle start follows a qualifying run
   logic        marked_here;         // run starting in this cycle follows a qualifying run
   logic        confirm;
+  logic        run_end_short;       // the run after the newest marker ended before 10 bits
+  logic        set_marker;          // the newest marker belongs to the last complete set
   logic [5:0]  grown_age;
   logic [5:0]  next_age;
 
@@ -221,14 +223,29 @@
   // decided on its first 2 bits, so the aligner watches the end of its run after
   // the load.
   always_comb begin
-    run_short = 1'b0;
+    run_end_short = 1'b0;
     for (int j = 0; j < 5; j++) begin
       if (change[j] && age < 6'(DATA_RUN - j)) begin
-        run_short = 1'b1;
+        run_end_short = 1'b1;
       end
     end
   end
 
+  // Payload right behind a training can confirm a new marker on an early lane while
+  // the aligner still watches the set's runs. Only the run of the set's own marker is
+  // reported, so such a marker drops itself but never the alignment.
+  always_ff @(posedge rx_clk) begin
+    if (rx_rst) begin
+      set_marker <= 1'b0;
+    end else if (confirm) begin
+      set_marker <= 1'b0;
+    end else if (set_full) begin
+      set_marker <= 1'b1;
+    end
+  end
+
+  assign run_short = run_end_short && (set_marker || set_full);
+
   // A complete set is used once. While it stands no lane confirms a new marker, so a
   // run of payload that ends in the cycle of the decision cannot replace a marker that
   // the load is about to read. In the cycle after it every marker is withdrawn and then
@@ -242,7 +259,7 @@
       armed <= 1'b0;
       age <= 6'd0;
     end else begin
-      armed <= (confirm || (marked && !run_short && grown_age <= 6'(AGE_LIMIT))) && !align_load;
+      armed <= (confirm || (marked && !run_end_short && grown_age <= 6'(AGE_LIMIT))) && !align_load;
       age <= next_age;
     end
   end
diff -ruN a/rtl/lane_front.sv b/rtl/lane_front.sv
--- a/rtl/lane_front.sv
+++ b/rtl/lane_front.sv
@@ -10,6 +10,7 @@
   input  logic [LANES-1:0][2:0]    force_phase,    // lane L at [3L+2:3L] when flat
   output logic [LANES-1:0][3:0]    lane_bits,      // lane L at [4L+3:4L], bit time 0 first
   output logic                     aligned,
+  output logic                     align_load,     // the read pointers load in this cycle
   output logic                     bits_valid,     // lane_bits aligned and inside the queue
   output logic [LANES-1:0]         lane_lock,
   output logic [LANES-1:0][2:0]    lane_point,
@@ -30,7 +31,6 @@
   logic [LANES-1:0][4:0]    track_bits;
   logic [LANES-1:0][2:0]    track_nbits;
 
-  logic                     align_load;
   logic                     set_full;
   logic                     set_done;
   logic [3:0]               align_delta;
@@ -42,6 +42,10 @@
   logic                     training_mixed;
   logic                     quiet_q;       // last control word was of type 0
   logic                     quiet_next;
+  logic                     pattern_q;     // last word was a type 0 control word with bits [12:4] set
+  logic                     pattern_next;
+  logic                     opened_q;      // last word was a type 1 control word
+  logic                     opened_next;
   logic [LANES-1:0]         queue_error;
   logic [LANES-1:0]         bits_error;
 
@@ -197,10 +201,18 @@
   // TRAINING WORDS
   // A training shows on the lane bits as a type 0 control word with any of bits
   // [12:4] set, or as a data word after a type 0 control word, even where lanes
-  // that moved mix it with idle words. Such a word other than 0FFF or F000 is a mix.
+  // that moved mix it with idle words. Such a word other than 0FFF or F000 is a mix,
+  // and so is a type 1 control word right after one with bits [12:4] set, which is
+  // how a training data word shows where RCTL moved later. A control word right after
+  // a type 1 control word shows a training too, because payload follows a type 1
+  // control word with data.
   always_comb begin
     logic quiet;
+    logic pattern;
+    logic opened;
     quiet = quiet_q;
+    pattern = pattern_q;
+    opened = opened_q;
     training_words = 1'b0;
     training_mixed = 1'b0;
     for (int slot = 0; slot < 4; slot++) begin
@@ -212,21 +224,39 @@
         if (!word[15] && word[12:4] != 9'h000) begin
           training_words = 1'b1;
           training_mixed = training_mixed || word != 16'h0FFF;
+        end else if (word[15] && pattern) begin
+          training_words = 1'b1;
+          training_mixed = 1'b1;
+        end
+        if (opened) begin
+          training_words = 1'b1;
         end
         quiet = !word[15];
-      end else if (quiet) begin
-        training_words = 1'b1;
-        training_mixed = training_mixed || word != 16'hF000;
+        pattern = !word[15] && word[12:4] != 9'h000;
+        opened = word[15];
+      end else begin
+        if (quiet) begin
+          training_words = 1'b1;
+          training_mixed = training_mixed || word != 16'hF000;
+        end
+        pattern = 1'b0;
+        opened = 1'b0;
       end
     end
     quiet_next = quiet;
+    pattern_next = pattern;
+    opened_next = opened;
   end
 
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       quiet_q <= 1'b0;
+      pattern_q <= 1'b0;
+      opened_q <= 1'b0;
     end else begin
       quiet_q <= quiet_next;
+      pattern_q <= pattern_next;
+      opened_q <= opened_next;
     end
   end
 
diff -ruN a/rtl/spi4rx_port.sv b/rtl/spi4rx_port.sv
--- a/rtl/spi4rx_port.sv
+++ b/rtl/spi4rx_port.sv
@@ -78,6 +78,7 @@
   logic [LANES-1:0][3:0]         lane_bits;
   logic                          aligned;
   logic                          bits_valid;
+  logic                          align_load;
   logic [LANES-1:0]              lane_lock;
   logic [LANES-1:0][2:0]         lane_point;
   logic                          slip;
@@ -141,6 +142,7 @@
     .force_phase   (force_phase),
     .lane_bits     (lane_bits),
     .aligned       (aligned),
+    .align_load    (align_load),
     .bits_valid    (bits_valid),
     .lane_lock     (lane_lock),
     .lane_point    (lane_point),
@@ -153,6 +155,7 @@
     .rx_rst      (rx_rst),
     .lane_bits   (lane_bits),
     .aligned        (bits_valid),
+    .align_load     (align_load),
     .region_channel (region_channel),
     .region_enable  (region_enable),
     .dec_ctl        (dec_ctl),
diff -ruN a/rtl/word_decode.sv b/rtl/word_decode.sv
--- a/rtl/word_decode.sv
+++ b/rtl/word_decode.sv
@@ -6,6 +6,7 @@
   input  logic                  rx_rst,
   input  logic [16:0][3:0]      lane_bits,
   input  logic                  aligned,
+  input  logic                  align_load,    // the pointers load in this cycle
   input  logic [REGIONS-1:0][7:0] region_channel,
   input  logic [REGIONS-1:0]    region_enable,
   output logic [3:0]            dec_ctl,       // control word
@@ -27,6 +28,9 @@
   logic [3:0]       data_next;
   logic [3:0]       dip_err_next;
   logic [3:0]       parity_next;
+  logic [3:0]       ctl_q;
+  logic [3:0]       data_q;
+  logic [3:0]       dip_err_q;
   logic [3:0]       in_burst;                  // last control word before the slot was a payload control word
   logic [3:0]       held;
   logic             hold_next;
@@ -167,9 +171,9 @@
       pattern_data_q <= 1'b1;
       fresh_q <= 1'b1;
       mixed_cycles <= 5'd0;
-      dec_ctl <= 4'h0;
-      dec_data <= 4'h0;
-      dec_dip_err <= 4'h0;
+      ctl_q <= 4'h0;
+      data_q <= 4'h0;
+      dip_err_q <= 4'h0;
     end else begin
       payload_q <= payload_next;
       parity_q <= parity_next;
@@ -182,9 +186,9 @@
       end else if (!(&mixed_cycles)) begin
         mixed_cycles <= mixed_cycles + 5'd1;
       end
-      dec_ctl <= ctl & ~held;
-      dec_data <= data_next & ~held;
-      dec_dip_err <= dip_err_next & ~held;
+      ctl_q <= ctl & ~held;
+      data_q <= data_next & ~held;
+      dip_err_q <= dip_err_next & ~held;
     end
   end
 
@@ -194,4 +198,19 @@
     dec_region <= region_of;
   end
 
+  // LOAD MASK
+  // The group decoded in the cycle before a load came from the old pointers. When the
+  // pointers move, lanes that moved mix the training's words into payload control and
+  // data words there, so only its type 0 control words, which can carry the EOPS of
+  // the burst before the training, are passed on.
+  always_comb begin
+    for (int slot = 0; slot < 4; slot++) begin
+      logic keep;
+      keep = !align_load || !dec_word[slot][15];
+      dec_ctl[slot] = ctl_q[slot] && keep;
+      dec_data[slot] = data_q[slot] && !align_load;
+      dec_dip_err[slot] = dip_err_q[slot] && keep;
+    end
+  end
+
 endmodule
