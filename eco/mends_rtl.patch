diff -ruN a/rtl/axi_front.sv b/rtl/axi_front.sv
--- a/rtl/axi_front.sv
+++ b/rtl/axi_front.sv
@@ -3,6 +3,7 @@
   input  logic                   axi_clk,
   input  logic                   axi_rst,
   input  logic                   sys_rst,
+  input  logic                   bank_rst,
 
   input  logic [11:0]            axi_awaddr,
   input  logic                   axi_awvalid,
@@ -43,27 +44,42 @@
   state_t      state;
   logic [1:0]  port;                   // target of the access in progress
   logic        slverr;
-  logic        sys_up;                 // system reset released, seen on axi_clk
   logic        awready_q;
   logic        arready_q;
-  logic        open_gate;
+  logic        write_arrived;          // AW or W valid
+  logic        write_offered;          // AW and W both valid
+  logic        read_older;             // the waiting read came before any waiting write
+  logic        pick_read;
+  logic        sys_idle;               // no system reset at either level
+
+  // READIES
+  // A ready is raised only while neither the system reset nor the partitions' copy of
+  // it is asserted. The partitions' register banks enter reset three sys_clk edges
+  // after the top's logic, so a ready raised at one axi_clk edge is gone before they
+  // do. The top's own system reset can still change on the sys_clk edge half an AXI
+  // period before the capture edge, which no registered ready can follow within the
+  // AXI output budget. A transfer taken there ends with SLVERR in ACCESS.
+  assign axi_awready = awready_q & ~axi_rst;
+  assign axi_wready = awready_q & ~axi_rst;
+  assign axi_arready = arready_q & ~axi_rst;
+  assign sys_idle = ~sys_rst & ~bank_rst;
+
+  // ARRIVAL ORDER
+  // A write arrives with the first of AW and W, and is taken once both are valid. A
+  // read that was waiting when the last write was taken, or that arrived while no
+  // write had arrived, goes first.
+  assign write_arrived = axi_awvalid | axi_wvalid;
+  assign write_offered = axi_awvalid & axi_wvalid;
+  assign pick_read = axi_arvalid & (read_older | ~write_arrived);
 
-  // SYS RESET SEEN ON AXI_CLK
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
-      sys_up <= 1'b0;
+      read_older <= 1'b0;
     end else begin
-      sys_up <= ~sys_rst;
+      read_older <= axi_arvalid & (state != TAKE_READ) & (read_older | (state == TAKE_WRITE) | ~write_arrived);
     end
   end
 
-  // The ready outputs also drop in the first cycle of either reset, before the
-  // state machine itself has been cleared.
-  assign open_gate = sys_up & ~axi_rst;
-  assign axi_awready = awready_q & open_gate;
-  assign axi_wready = awready_q & open_gate;
-  assign axi_arready = arready_q & open_gate;
-
   // TRANSACTION SEQUENCE
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
@@ -83,19 +99,18 @@
     end else begin
       case (state)
         IDLE: begin
-          if (sys_up && axi_awvalid && axi_wvalid) begin
-            awready_q <= 1'b1;
-            state <= TAKE_WRITE;
-          end else if (sys_up && axi_arvalid) begin
+          if (sys_idle && pick_read) begin
             arready_q <= 1'b1;
             state <= TAKE_READ;
+          end else if (sys_idle && write_offered) begin
+            awready_q <= 1'b1;
+            state <= TAKE_WRITE;
           end
         end
 
-        // No handshake took place if the system reset blocked the ready.
         TAKE_WRITE: begin
           awready_q <= 1'b0;
-          state <= sys_up ? ACCESS : IDLE;
+          state <= ACCESS;
           port <= axi_awaddr[11:10];
           reg_write <= 1'b1;
           reg_addr <= axi_awaddr[9:2];
@@ -105,7 +120,7 @@
 
         TAKE_READ: begin
           arready_q <= 1'b0;
-          state <= sys_up ? ACCESS : IDLE;
+          state <= ACCESS;
           port <= axi_araddr[11:10];
           reg_write <= 1'b0;
           reg_addr <= axi_araddr[9:2];
@@ -115,7 +130,7 @@
         // Raise the request only once the port has dropped its last acknowledge,
         // which matters after an AXI reset that cut a handshake short.
         ACCESS: begin
-          if (!sys_up) begin
+          if (sys_rst) begin
             reg_req <= 4'd0;
             slverr <= 1'b1;
             axi_rdata <= 32'd0;
diff -ruN a/rtl/lane_align.sv b/rtl/lane_align.sv
--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -4,9 +4,13 @@
 (
   input  logic                  rx_clk,
   input  logic                  rx_rst,
+  input  logic                  offline,        // pulse, the receive side left online
+  input  logic                  training_words, // training word on the lane bits
+  input  logic                  training_mixed, // the same, mixed across lanes
   input  logic [LANES-1:0]      armed,
   input  logic [LANES-1:0][5:0] age,
-  input  logic [LANES-1:0][4:0] marker_gap,
+  input  logic [LANES-1:0][5:0] marker_gap,
+  input  logic [LANES-1:0]      run_short,
   input  logic [LANES-1:0]      queue_error,
   input  logic [LANES-1:0]      bits_error,
   output logic                  align_load,
@@ -19,11 +23,12 @@
   output logic                  training_seen
 );
 
-  // A lane arms when the run after its marker reaches 10 bits, with 10 to 14
-  // bits written since the marker. The latest lane is the one with the least.
-  localparam int FRESH_MIN = 10;
-  localparam int FRESH_MAX = 14;
+  // A lane arms when the run after its marker reaches 2 bits, with 2 to 6 bits
+  // written since the marker. The latest lane is the one with the least.
+  localparam int FRESH_MIN = 2;
+  localparam int FRESH_MAX = 6;
   localparam int SPREAD = 26;
+  localparam int RECENT_CYCLES = 8;
 
   logic [FRESH_MAX:FRESH_MIN+1] all_older;
   logic [3:0]                   newest_age;
@@ -31,7 +36,13 @@
   logic                         fresh;
   logic                         spread_ok;
   logic                         same_gap;
+  logic                         moves_ok;         // every lane within -16 to 15 bits of RCTL's move
+  logic [2:0]                   training_recent;  // cycles left in which a set may move the pointers
+  logic [2:0]                   mixed_recent;     // cycles left in which a set may move them far
   logic                         start;
+  logic [1:0]                   verify_left;      // cycles left to watch the runs of a loaded set
+  logic                         short_q;          // a marker run ended short in the cycle before
+  logic                         run_failed;
   logic                         queue_fault;
 
   // NEWEST MARKER
@@ -76,20 +87,59 @@
   // together already. The pointers are then kept, because moving them after a
   // lane has crossed the phase wrap would repeat or drop the word that follows
   // the training pattern.
+  //
+  // A marker that a burst left on a late lane ahead of the training sits a whole
+  // burst and idle run further back, 31 bits or more. An aligned port therefore
+  // moves a lane more than 15 bits against RCTL only if its lane bits showed the
+  // training mixed, as lanes that moved that far show it well before the set.
   always_comb begin
     same_gap = 1'b1;
-    for (int lane = 1; lane < LANES; lane++) begin
-      if (marker_gap[lane] != marker_gap[0]) begin
+    moves_ok = 1'b1;
+    for (int lane = 0; lane < LANES - 1; lane++) begin
+      logic [6:0] move;
+      move = {marker_gap[lane][5], marker_gap[lane]} - {marker_gap[LANES-1][5], marker_gap[LANES-1]};
+      if (move != 7'd0) begin
         same_gap = 1'b0;
       end
+      if (move[6:4] != 3'b000 && move[6:4] != 3'b111) begin
+        moves_ok = 1'b0;
+      end
+    end
+  end
+
+  // TRAINING WORDS
+  // An aligned port moves its pointers only for a set that follows training words
+  // on its own lane bits, so payload never realigns it.
+  always_ff @(posedge rx_clk) begin
+    if (rx_rst) begin
+      training_recent <= 3'd0;
+      mixed_recent <= 3'd0;
+    end else begin
+      if (training_words) begin
+        training_recent <= 3'(RECENT_CYCLES - 1);
+      end else if (training_recent != 3'd0) begin
+        training_recent <= training_recent - 3'd1;
+      end
+      if (training_mixed) begin
+        mixed_recent <= 3'(RECENT_CYCLES - 1);
+      end else if (mixed_recent != 3'd0) begin
+        mixed_recent <= mixed_recent - 3'd1;
+      end
     end
   end
 
-  assign start = &armed && fresh && spread_ok && !align_load && !(aligned && same_gap);
+  assign start = &armed && fresh && spread_ok && !align_load
+                 && (!aligned || (!same_gap && training_recent != 3'd0 && (moves_ok || mixed_recent != 3'd0)));
 
   // SET USE
   assign set_full = &armed;
 
+  // RUN CHECK
+  // The latest lane still has up to 8 bits of its 10-bit data run to show when the
+  // set is decided. A run that ends short in the decision cycle or in the next three
+  // takes the alignment back, before the decoder leaves the training data words.
+  assign run_failed = (align_load && short_q) || ((align_load || verify_left != 2'd0) && |run_short);
+
   // LOAD AND STATE
   // The queue errors are those of the pointers after this edge, so a load needs
   // no settling cycle.
@@ -99,6 +149,8 @@
     if (rx_rst) begin
       align_load <= 1'b0;
       set_done <= 1'b0;
+      verify_left <= 2'd0;
+      short_q <= 1'b0;
       align_delta <= 4'd0;
       aligned <= 1'b0;
       slip <= 1'b0;
@@ -107,12 +159,18 @@
       align_load <= start;
       set_done <= set_full;
       align_delta <= newest_age;
+      verify_left <= align_load ? 2'd2 : verify_left - {1'b0, verify_left != 2'd0};
+      short_q <= |run_short;
       slip <= (align_load || aligned) && queue_fault;
-      training_seen <= align_load && !queue_fault;
+      training_seen <= align_load && !queue_fault && !run_failed;
       if ((align_load || aligned) && queue_fault) begin
         aligned <= 1'b0;
+      end else if (run_failed) begin
+        aligned <= 1'b0;
       end else if (align_load) begin
         aligned <= 1'b1;
+      end else if (offline) begin
+        aligned <= 1'b0;
       end
     end
   end
diff -ruN a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -13,17 +13,22 @@
   output logic [3:0] lane_bits,     // bit time 0 in [0], for the decode register at the next edge
   output logic       marked,        // confirmed marker waiting for the other lanes
   output logic [5:0] age,           // bits written since the marker
-  output logic [4:0] marker_gap,    // marker position minus read pointer
+  output logic [5:0] marker_gap,    // marker position minus read pointer, signed
+  output logic       run_short,     // the run after the last marker ended before 10 bits
   output logic       queue_error,   // fill out of range after this edge
   output logic       bits_error     // the same, fast, for edges without a pointer load
 );
 
   // Lanes 4..11 mark the first training control word, whose run of ones is
   // followed by the data words. They are keyed on the end of that 10-bit run
-  // so that every lane marks the first training data word.
+  // so that every lane marks the first training data word. The other lanes keep
+  // one level through the idle words and the control words, at least 20 bits.
   localparam bit DELAYED = LANE >= 4 && LANE <= 11;
   localparam bit MARK_VALUE = LANE >= 12 && LANE <= 15;
-  localparam int AGE_LIMIT = 40;    // latest marker at 14 plus a 26-bit spread
+  localparam int LONG_RUN = DELAYED ? 11 : 20;
+  localparam int ARM_RUN = 2;       // bits of the data level that arm a marker
+  localparam int DATA_RUN = 10;     // the data level must last this long
+  localparam int AGE_LIMIT = 32;    // latest marker at 6 plus a 26-bit spread
 
   logic        armed;
   logic [31:0] queue;
@@ -44,8 +49,8 @@
   logic        full;                // fill of 31
 
   logic        run_value;
-  logic [3:0]  run_length;          // saturates at 11
-  logic        after_long;          // previous run was 11 bits or more
+  logic [4:0]  run_length;          // saturates at 20
+  logic        after_long;          // previous run was LONG_RUN bits or more
   logic        after_ten;           // previous run was exactly 10, after a long one
 
   logic [4:0]  prior_bits;          // bit before each new bit
@@ -54,10 +59,13 @@
   logic [2:0]  last_change;
   logic        any_change;
   logic        many_changes;
-  logic [3:0]  ended_length;
-  logic [4:0]  grown_length;
-  logic        reaches_ten;
+  logic [4:0]  ended_length;
+  logic [5:0]  grown_length;
+  logic [5:0]  run_now;             // length of the run that this cycle ends in
+  logic        marked_before;       // run under way at the cycle start follows a qualifying run
+  logic        marked_here;         // run starting in this cycle follows a qualifying run
   logic        confirm;
+  logic [5:0]  grown_age;
   logic [5:0]  next_age;
 
   // QUEUE WRITE
@@ -131,7 +139,7 @@
   end
 
   assign fill = write_ptr - read_ptr;
-  assign marker_gap = fill - age[4:0];
+  assign marker_gap = {1'b0, fill} - age;
 
   // A fill of 32 or more wraps into 0..3, so one test covers both ends. The
   // test is made on the pointers after this edge, whose group the decode
@@ -170,35 +178,53 @@
 
   assign any_change = |change;
   assign many_changes = (change & (change - 5'd1)) != 5'd0;
-  assign ended_length = run_length + {1'b0, first_change};
-  assign grown_length = {1'b0, run_length} + {2'b00, nbits};
+  assign ended_length = run_length + {2'b00, first_change};
+  assign grown_length = {1'b0, run_length} + {3'b000, nbits};
+  assign run_now = any_change ? {3'b000, nbits} - {3'b000, last_change} : grown_length;
 
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       run_value <= 1'b0;
-      run_length <= 4'd0;
+      run_length <= 5'd0;
       after_long <= 1'b0;
       after_ten <= 1'b0;
     end else begin
       run_value <= nbits == 3'd5 ? bits[4] : nbits == 3'd3 ? bits[2] : bits[3];
       if (!any_change) begin
-        run_length <= grown_length > 5'd11 ? 4'd11 : grown_length[3:0];
+        run_length <= grown_length > 6'd20 ? 5'd20 : grown_length[4:0];
       end else begin
-        run_length <= {1'b0, nbits} - {1'b0, last_change};
-        after_long <= !many_changes && ended_length >= 4'd11;
-        after_ten <= !many_changes && ended_length == 4'd10 && after_long;
+        run_length <= run_now[4:0];
+        after_long <= !many_changes && ended_length >= 5'(LONG_RUN);
+        after_ten <= !many_changes && ended_length == 5'd10 && after_long;
       end
     end
   end
 
   // MARKER CONFIRMATION
-  // A marker counts once the run that starts at it has lasted 10 bits, which
-  // only training data words give on every lane at once.
+  // A lane arms once the run that starts at its marker reaches 2 bits, so that the
+  // set is decided while the training data words are still in the queue. The run
+  // may start in an earlier cycle or in this one.
+  assign marked_before = run_value == MARK_VALUE && (DELAYED ? after_ten : after_long);
+  assign marked_here = run_value != MARK_VALUE
+                       && (DELAYED ? ended_length == 5'd10 && after_long : ended_length >= 5'(LONG_RUN));
+
+  always_comb begin
+    if (!any_change) begin
+      confirm = marked_before && run_length == 5'(ARM_RUN - 1);
+    end else begin
+      confirm = !many_changes && marked_here && run_now >= 6'(ARM_RUN);
+    end
+    confirm = confirm && !set_full;
+  end
+
+  // A marker whose data level ends before 10 bits is dropped. The latest lane is
+  // decided on its first 2 bits, so the aligner watches the end of its run after
+  // the load.
   always_comb begin
-    reaches_ten = run_length <= 4'd9 && grown_length >= 5'd10;
+    run_short = 1'b0;
     for (int j = 0; j < 5; j++) begin
-      if (change[j] && run_length + 4'(j) <= 4'd9) begin
-        reaches_ten = 1'b0;
+      if (change[j] && age < 6'(DATA_RUN - j)) begin
+        run_short = 1'b1;
       end
     end
   end
@@ -208,15 +234,15 @@
   // the load is about to read. In the cycle after it every marker is withdrawn and then
   // dropped, whether the set was loaded, kept or ignored.
   assign marked = armed && !set_done;
-  assign confirm = reaches_ten && run_value == MARK_VALUE && (DELAYED ? after_ten : after_long) && !set_full;
-  assign next_age = confirm ? {1'b0, grown_length} : age + {3'd0, nbits};
+  assign grown_age = age + {3'd0, nbits};
+  assign next_age = confirm ? run_now : grown_age;
 
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       armed <= 1'b0;
       age <= 6'd0;
     end else begin
-      armed <= (confirm || marked) && !align_load && next_age <= 6'(AGE_LIMIT);
+      armed <= (confirm || (marked && !run_short && grown_age <= 6'(AGE_LIMIT))) && !align_load;
       age <= next_age;
     end
   end
diff -ruN a/rtl/lane_front.sv b/rtl/lane_front.sv
--- a/rtl/lane_front.sv
+++ b/rtl/lane_front.sv
@@ -4,6 +4,7 @@
 (
   input  logic                     rx_clk,
   input  logic                     rx_rst,
+  input  logic                     offline = 1'b0, // pulse, the receive side left online
   input  logic [LANES*SAMPLES-1:0] rx_sample,
   input  logic [LANES-1:0]         force_en,
   input  logic [LANES-1:0][2:0]    force_phase,    // lane L at [3L+2:3L] when flat
@@ -35,7 +36,12 @@
   logic [3:0]               align_delta;
   logic [LANES-1:0]         armed;
   logic [LANES-1:0][5:0]    age;
-  logic [LANES-1:0][4:0]    marker_gap;
+  logic [LANES-1:0][5:0]    marker_gap;
+  logic [LANES-1:0]         run_short;
+  logic                     training_words;
+  logic                     training_mixed;
+  logic                     quiet_q;       // last control word was of type 0
+  logic                     quiet_next;
   logic [LANES-1:0]         queue_error;
   logic [LANES-1:0]         bits_error;
 
@@ -182,18 +188,59 @@
       .marked      (armed[lane]),
       .age         (age[lane]),
       .marker_gap  (marker_gap[lane]),
+      .run_short   (run_short[lane]),
       .queue_error (queue_error[lane]),
       .bits_error  (bits_error[lane])
     );
   end
 
+  // TRAINING WORDS
+  // A training shows on the lane bits as a type 0 control word with any of bits
+  // [12:4] set, or as a data word after a type 0 control word, even where lanes
+  // that moved mix it with idle words. Such a word other than 0FFF or F000 is a mix.
+  always_comb begin
+    logic quiet;
+    quiet = quiet_q;
+    training_words = 1'b0;
+    training_mixed = 1'b0;
+    for (int slot = 0; slot < 4; slot++) begin
+      logic [15:0] word;
+      for (int lane = 0; lane < 16; lane++) begin
+        word[lane] = lane_bits[lane][slot];
+      end
+      if (lane_bits[LANES-1][slot]) begin
+        if (!word[15] && word[12:4] != 9'h000) begin
+          training_words = 1'b1;
+          training_mixed = training_mixed || word != 16'h0FFF;
+        end
+        quiet = !word[15];
+      end else if (quiet) begin
+        training_words = 1'b1;
+        training_mixed = training_mixed || word != 16'hF000;
+      end
+    end
+    quiet_next = quiet;
+  end
+
+  always_ff @(posedge rx_clk) begin
+    if (rx_rst) begin
+      quiet_q <= 1'b0;
+    end else begin
+      quiet_q <= quiet_next;
+    end
+  end
+
   // ALIGNMENT
   lane_align u_align (
     .rx_clk        (rx_clk),
     .rx_rst        (rx_rst),
+    .offline       (offline),
+    .training_words (training_words),
+    .training_mixed (training_mixed),
     .armed         (armed),
     .age           (age),
     .marker_gap    (marker_gap),
+    .run_short     (run_short),
     .queue_error   (queue_error),
     .bits_error    (bits_error),
     .align_load    (align_load),
diff -ruN a/rtl/port_link.sv b/rtl/port_link.sv
--- a/rtl/port_link.sv
+++ b/rtl/port_link.sv
@@ -478,14 +478,18 @@
     .q   (sys_event_req_sync)
   );
 
+  // A receive side without a running clock keeps its request levels, power-up values
+  // included, through a system reset. The acknowledge takes the levels found after the
+  // reset as answered, and it holds while the clock reads as stopped, when no event is
+  // passed on. A request raised in that time is reported once the clock runs.
   always_ff @(posedge sys_clk) begin
     if (sys_rst) begin
       sys_event_ack <= '0;
-    end else begin
+    end else if (sys_rx_running || !sys_toggle_warm[2]) begin
       sys_event_ack <= sys_event_req_sync;
     end
   end
 
-  assign sys_error_event = sys_event_req_sync & ~sys_event_ack;
+  assign sys_error_event = sys_rx_running ? (sys_event_req_sync & ~sys_event_ack) : '0;
 
 endmodule
diff -ruN a/rtl/spi4rx.sv b/rtl/spi4rx.sv
--- a/rtl/spi4rx.sv
+++ b/rtl/spi4rx.sv
@@ -64,8 +64,17 @@
   localparam int TAIL_SLOTS = 3;
 
   // RESETS
-  logic sys_rst;
-  logic axi_rst;
+  // Each partition takes the system reset from the top's synchronizer through one flop
+  // here and its own synchronizer, so its registers enter and leave reset three
+  // sys_clk edges after the top's. The delay chain marks that span for the AXI front,
+  // which raises no ready while it could reach a register bank in reset. In scan mode
+  // the pin drives every system reset directly.
+  logic                sys_rst;
+  logic [2:0]          sys_rst_delay;
+  logic [PORTS-1:0]    port_rst_q;     // one per partition, placed toward its pin
+  logic [PORTS-1:0]    port_sys_rst_n;
+  logic                bank_rst;       // the partitions' system reset, as seen here
+  logic                axi_rst;
 
   reset_sync u_sys_reset (
     .clk       (sys_clk),
@@ -74,6 +83,14 @@
     .rst       (sys_rst)
   );
 
+  always_ff @(posedge sys_clk) begin
+    sys_rst_delay <= {sys_rst_delay[1:0], sys_rst};
+    port_rst_q <= {PORTS{sys_rst}};
+  end
+
+  assign bank_rst = scan_mode ? ~sys_rst_n : sys_rst_delay[2];
+  assign port_sys_rst_n = scan_mode ? {PORTS{sys_rst_n}} : ~port_rst_q;
+
   reset_sync u_axi_reset (
     .clk       (axi_clk),
     .rst_n_pin (axi_rst_n),
@@ -98,6 +115,7 @@
     .axi_clk     (axi_clk),
     .axi_rst     (axi_rst),
     .sys_rst     (sys_rst),
+    .bank_rst    (bank_rst),
     .axi_awaddr  (axi_awaddr),
     .axi_awvalid (axi_awvalid),
     .axi_awready (axi_awready),
@@ -166,7 +184,7 @@
     .rx_sample     (rx0_sample),
     .rx_stat       (rx0_stat),
     .sys_clk       (sys_clk),
-    .sys_rst_n     (sys_rst_n),
+    .sys_rst_n     (port_sys_rst_n[0]),
     .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (6'd0),
@@ -240,7 +258,7 @@
     .rx_sample     (rx1_sample),
     .rx_stat       (rx1_stat),
     .sys_clk       (sys_clk),
-    .sys_rst_n     (sys_rst_n),
+    .sys_rst_n     (port_sys_rst_n[1]),
     .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (6'd0),
@@ -314,7 +332,7 @@
     .rx_sample     (rx2_sample),
     .rx_stat       (rx2_stat),
     .sys_clk       (sys_clk),
-    .sys_rst_n     (sys_rst_n),
+    .sys_rst_n     (port_sys_rst_n[2]),
     .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (6'd0),
@@ -388,7 +406,7 @@
     .rx_sample     (rx3_sample),
     .rx_stat       (rx3_stat),
     .sys_clk       (sys_clk),
-    .sys_rst_n     (sys_rst_n),
+    .sys_rst_n     (port_sys_rst_n[3]),
     .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (6'd0),
diff -ruN a/rtl/spi4rx_port.sv b/rtl/spi4rx_port.sv
--- a/rtl/spi4rx_port.sv
+++ b/rtl/spi4rx_port.sv
@@ -90,6 +90,8 @@
   logic [3:0][3:0]               dec_region;
 
   logic                          rx_online;
+  logic                          rx_online_q;
+  logic                          rx_offline;     // pulse, the receive side left online
   logic [REGIONS-1:0][PTR_W-1:0] rx_rd_count;
 
   // The carve and thresholds come straight from the register bank on sys_clk. It
@@ -118,9 +120,22 @@
   logic                          ev_overflow;
   logic                          ev_drop;
 
+  // A port that leaves online may come back with its lanes moved, so it loses its
+  // alignment and waits for the next training.
+  always_ff @(posedge rx_clk) begin
+    if (rx_rst) begin
+      rx_online_q <= 1'b0;
+    end else begin
+      rx_online_q <= rx_online;
+    end
+  end
+
+  assign rx_offline = rx_online_q && !rx_online;
+
   lane_front u_lanes (
     .rx_clk        (rx_clk),
     .rx_rst        (rx_rst),
+    .offline       (rx_offline),
     .rx_sample     (rx_sample),
     .force_en      (force_en),
     .force_phase   (force_phase),
@@ -184,7 +199,13 @@
     .rx_rst         (rx_rst),
     .rx_online      (rx_online),
     .aligned        (aligned),
+    .dec_ctl        (dec_ctl),
+    .dec_data       (dec_data),
+    .dec_word       (dec_word),
+    .dec_hit        (dec_hit),
+    .dec_region     (dec_region),
     .wr_count       (wr_count),
+    .commit_count   (commit_count),
     .rd_count_sync  (rx_rd_count),
     .region_size_m1 (region_size_m1),
     .region_enable  (region_enable),
diff -ruN a/rtl/status_gen.sv b/rtl/status_gen.sv
--- a/rtl/status_gen.sv
+++ b/rtl/status_gen.sv
@@ -6,7 +6,13 @@
   input  logic                          rx_rst,
   input  logic                          rx_online,
   input  logic                          aligned,
+  input  logic [3:0]                    dec_ctl,
+  input  logic [3:0]                    dec_data,
+  input  logic [3:0][15:0]              dec_word,
+  input  logic [3:0]                    dec_hit,
+  input  logic [3:0][$clog2(REGIONS)-1:0] dec_region,
   input  logic [REGIONS-1:0][PTR_W-1:0] wr_count,
+  input  logic [REGIONS-1:0][PTR_W-1:0] commit_count,
   input  logic [REGIONS-1:0][PTR_W-1:0] rd_count_sync,
   input  logic [REGIONS-1:0][7:0]       region_size_m1,
   input  logic [REGIONS-1:0]            region_enable,
@@ -21,14 +27,20 @@
   localparam logic [1:0] SATISFIED = 2'b10;
   localparam logic [1:0] FRAMING = 2'b11;
 
-  // The lines of a grant can reach the fill up to four frames after it is sent, as
-  // long as the transmitter acts within 7 slots of the cycle that carries DIP-2.
+  // Every control word that spends a grant is decoded within four frames of it, as long
+  // as the transmitter replaces credit within 7 slots of the cycle that carries DIP-2.
+  // The last line of such a burst starts up to two frames later.
   localparam int GRANT_FRAMES = 4;
+  localparam int TAIL_FRAMES = 2;
   localparam int MAX_BURST1 = 4;               // blocks allowed by STARVING
   localparam int MAX_BURST2 = 2;               // blocks allowed by HUNGRY
+  localparam int REGION_W = $clog2(REGIONS);
 
   logic [REGIONS-1:0][1:0]                   region_status_q;
+  logic [REGIONS-1:0]                        starve_asked_q;
+  logic [REGIONS-1:0]                        hungry_asked_q;
   logic [REGIONS-1:0][GRANT_FRAMES-1:0][1:0] sent_q;      // entries of the last frames, newest in [0]
+  logic [REGIONS-1:0][TAIL_FRAMES-1:0]       tail_q;      // frames before the window that granted, newest in [0]
   logic [REGIONS-1:0]                        sent_now;    // entry loaded into rx_stat at this edge
   logic [4:0]                                frame_pos_q; // frame slot carried in rx_stat[1:0]
   logic [1:0]                                dip2_q;
@@ -36,6 +48,12 @@
   logic [7:0]                                stat_next;
   logic [4:0]                                frame_pos_next;
   logic [1:0]                                dip2_next;
+  logic                                      burst_valid_q; // a region owns the burst being decoded
+  logic [REGION_W-1:0]                       burst_region_q;
+  logic [5:0]                                burst_words_q; // data words the burst may still carry
+  logic                                      burst_valid_next;
+  logic [REGION_W-1:0]                       burst_region_next;
+  logic [5:0]                                burst_words_next;
 
   assign active = rx_online && aligned;
 
@@ -47,18 +65,73 @@
     endcase
   endfunction
 
+  // BURST IN PROGRESS
+  // Follows the words that burst packing takes in the same cycle, so that the lines
+  // left in a burst of MaxBurst1 blocks agree with the lines started.
+  always_comb begin
+    burst_valid_next = burst_valid_q;
+    burst_region_next = burst_region_q;
+    burst_words_next = burst_words_q;
+    for (int slot = 0; slot < 4; slot++) begin
+      if (dec_ctl[slot]) begin
+        burst_valid_next = dec_word[slot][15] && dec_hit[slot];
+        burst_region_next = dec_region[slot];
+        burst_words_next = 6'(8 * MAX_BURST1);
+      end else if (dec_data[slot] && burst_words_next != 6'd0) begin
+        burst_words_next = burst_words_next - 6'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge rx_clk) begin
+    if (rx_rst || !rx_online) begin
+      burst_valid_q <= 1'b0;
+      burst_region_q <= '0;
+      burst_words_q <= 6'd0;
+    end else begin
+      burst_valid_q <= burst_valid_next;
+      burst_region_q <= burst_region_next;
+      burst_words_q <= burst_words_next;
+    end
+  end
+
+  // THRESHOLDS
+  // The thresholds see committed lines only, because an open segment waits for the
+  // blocks that the next entries grant. A region with no committed line unread asks at
+  // least HUNGRY whatever its threshold. The tests only shape the demand, so they are
+  // registered, which takes their compares off the read count's path.
+  always_ff @(posedge rx_clk) begin
+    for (int region = 0; region < REGIONS; region++) begin
+      logic [PTR_W-1:0] held;
+      logic [PTR_W-1:0] space;
+      held = commit_count[region] - rd_count_sync[region];
+      space = PTR_W'(region_size_m1[region]) - held;
+      if (rx_rst) begin
+        starve_asked_q[region] <= 1'b0;
+        hungry_asked_q[region] <= 1'b0;
+      end else begin
+        starve_asked_q[region] <= !space[PTR_W-1] && space[7:0] >= starve_thr;
+        hungry_asked_q[region] <= held == '0 || (!space[PTR_W-1] && space[7:0] >= hungry_thr);
+      end
+    end
+  end
+
   // REGION STATUS
-  // A grant is sent only if the free lines still hold it after every line granted in
-  // the last frames, because those lines may not be in the fill yet.
+  // An entry grants only the lines left after those started, the grants of the last
+  // four frames and the lines that the running burst may still start. The running
+  // burst counts only while one of the two frames before granted, because a grant in
+  // the window already covers the burst that it paid for.
+  // The room is (size - claimed) - (wr - rd), with the first term folded into the write
+  // count ahead of the read count, so that one subtraction lies behind the crossing.
   always_ff @(posedge rx_clk) begin
     for (int region = 0; region < REGIONS; region++) begin
-      logic [PTR_W-1:0] fill;
-      logic [9:0]       free;
-      logic [4:0]       granted;
-      logic [9:0]       starve_need;
-      logic [9:0]       hungry_need;
-      fill = wr_count[region] - rd_count_sync[region];
-      free = {2'b00, region_size_m1[region]} - {1'b0, fill};
+      logic [4:0]        granted;
+      logic [2:0]        running;
+      logic signed [9:0] unclaimed;        // lines that no grant or running burst holds
+      logic [PTR_W-1:0]  mark;
+      logic [PTR_W-1:0]  room;
+      logic              starve_room;
+      logic              hungry_room;
       granted = '0;
       for (int frame = 0; frame < GRANT_FRAMES; frame++) begin
         granted = granted + grant(sent_q[region][frame]);
@@ -66,13 +139,24 @@
       if (!active) begin
         granted = '0;
       end
-      starve_need = {5'b0, granted} + 10'(MAX_BURST1);
-      hungry_need = {5'b0, granted} + 10'(MAX_BURST2);
-      if (rx_rst || !region_enable[region] || $signed(free) < 0) begin
+      running = 3'd0;
+      if (burst_valid_q && burst_region_q == REGION_W'(region) && tail_q[region] != '0) begin
+        running = burst_words_q[5:3];
+      end
+      unclaimed = $signed({2'b00, region_size_m1[region]}) - $signed({5'b0, granted}) - $signed({7'b0, running});
+
+      // The fill is at most 256 lines, so the room lies in -256 to 255 whenever the
+      // unclaimed lines are not negative, and bit 8 is its sign.
+      mark = wr_count[region] - unclaimed[PTR_W-1:0];
+      room = rd_count_sync[region] - mark;
+      starve_room = !unclaimed[9] && !room[PTR_W-1] && room[7:0] >= 8'(MAX_BURST1);
+      hungry_room = !unclaimed[9] && !room[PTR_W-1] && room[7:0] >= 8'(MAX_BURST2);
+
+      if (rx_rst || !region_enable[region]) begin
         region_status_q[region] <= SATISFIED;
-      end else if (free[7:0] >= starve_thr && free >= starve_need) begin
+      end else if (starve_asked_q[region] && starve_room) begin
         region_status_q[region] <= STARVING;
-      end else if (free[7:0] >= hungry_thr && free >= hungry_need) begin
+      end else if (hungry_asked_q[region] && hungry_room) begin
         region_status_q[region] <= HUNGRY;
       end else begin
         region_status_q[region] <= SATISFIED;
@@ -123,8 +207,10 @@
     for (int region = 0; region < REGIONS; region++) begin
       if (rx_rst || !active) begin
         sent_q[region] <= {GRANT_FRAMES{SATISFIED}};
+        tail_q[region] <= '0;
       end else if (sent_now[region]) begin
         sent_q[region] <= {sent_q[region][GRANT_FRAMES-2:0], region_status_q[region]};
+        tail_q[region] <= {tail_q[region][TAIL_FRAMES-2:0], sent_q[region][GRANT_FRAMES-1] != SATISFIED};
       end
     end
   end
diff -ruN a/rtl/word_decode.sv b/rtl/word_decode.sv
--- a/rtl/word_decode.sv
+++ b/rtl/word_decode.sv
@@ -17,6 +17,8 @@
 );
 
   localparam logic [15:0] TRAINING_CTL = 16'h0FFF;
+  localparam logic [15:0] TRAINING_DATA = 16'hF000;
+  localparam logic [15:0] IDLE_CTL = 16'h000F;
 
   logic [3:0][15:0] word;
   logic [3:0]       ctl;
@@ -25,8 +27,19 @@
   logic [3:0]       data_next;
   logic [3:0]       dip_err_next;
   logic [3:0]       parity_next;
+  logic [3:0]       in_burst;                  // last control word before the slot was a payload control word
+  logic [3:0]       held;
+  logic             hold_next;
+  logic             exact_next;
+  logic             pattern_data_next;
+  logic             fresh_next;
   logic             payload_q;                 // last control word was a payload control word
   logic [3:0]       parity_q;                  // DIP-4 accumulator folded to four bits
+  logic             hold_q;                    // inside a training, nothing is decoded
+  logic             exact_q;                   // the training so far has its exact words
+  logic             pattern_data_q;            // training data word since the last training control word
+  logic             fresh_q;                   // hold after a gap in aligned, data words not yet judged
+  logic [4:0]       mixed_cycles;              // cycles of a hold whose words are not exact, saturating
 
   // WORD ASSEMBLY
   always_comb begin
@@ -59,8 +72,9 @@
     parity = parity_q;
     for (int slot = 0; slot < 4; slot++) begin
       check = {parity[2:0], parity[3]} ^ word_fold[slot];
+      in_burst[slot] = payload;
       data_next[slot] = !ctl[slot] && payload;
-      dip_err_next[slot] = ctl[slot] && word[slot] != TRAINING_CTL && check != word[slot][3:0];
+      dip_err_next[slot] = ctl[slot] && check != word[slot][3:0];
       if (ctl[slot]) begin
         parity = 4'h0;
         payload = word[slot][15];
@@ -72,6 +86,55 @@
     parity_next = parity;
   end
 
+  // TRAINING HOLD
+  // A training is held from its first word to the first other control word after
+  // its data words, which is decoded. The first word is a type 0 control word with
+  // any of bits [12:4] set, or a data word outside a burst. Until the pointers load,
+  // lanes that moved mix the training into payload control words, so a hold whose
+  // words are not exact ends only with the load (the gap in aligned, after which the
+  // new pointers are trusted). Without a load it ends at an idle word after 32
+  // cycles, because a lane far ahead of the others can show idle words inside a
+  // training. The hold masks the outputs alone, and the control word that ends it
+  // restarts the DIP-4 chain.
+  always_comb begin
+    logic hold;
+    logic exact;
+    logic pattern_data;
+    logic fresh;
+    logic training_word;
+    hold = hold_q;
+    exact = exact_q;
+    pattern_data = pattern_data_q;
+    fresh = fresh_q;
+    for (int slot = 0; slot < 4; slot++) begin
+      training_word = ctl[slot] && !word[slot][15] && word[slot][12:4] != 9'h000;
+      held[slot] = hold || training_word || (!ctl[slot] && !in_burst[slot]);
+      if (!hold) begin
+        exact = 1'b1;
+        fresh = 1'b0;
+      end
+      if (training_word) begin
+        exact = exact && word[slot] == TRAINING_CTL;
+        pattern_data = 1'b0;
+        fresh = 1'b0;
+      end else if (!ctl[slot]) begin
+        exact = exact && (fresh || !held[slot] || word[slot] == TRAINING_DATA);
+        pattern_data = 1'b1;
+      end else if (hold) begin
+        if ((exact && pattern_data) || (word[slot] == IDLE_CTL && &mixed_cycles)) begin
+          held[slot] = 1'b0;
+        end else begin
+          exact = 1'b0;
+        end
+      end
+      hold = held[slot];
+    end
+    hold_next = hold;
+    exact_next = exact;
+    pattern_data_next = pattern_data;
+    fresh_next = fresh;
+  end
+
   // CHANNEL LOOKUP
   // The channel field is matched against the regions here, so that burst packing
   // gets the region one cycle later with the word. The carve changes only while
@@ -93,19 +156,35 @@
   end
 
   // OUTPUT REGISTERS
+  // A gap in aligned starts a hold that the first other control word ends, as after
+  // a training.
   always_ff @(posedge rx_clk) begin
     if (rx_rst || !aligned) begin
       payload_q <= 1'b0;
       parity_q <= 4'h0;
+      hold_q <= 1'b1;
+      exact_q <= 1'b1;
+      pattern_data_q <= 1'b1;
+      fresh_q <= 1'b1;
+      mixed_cycles <= 5'd0;
       dec_ctl <= 4'h0;
       dec_data <= 4'h0;
       dec_dip_err <= 4'h0;
     end else begin
       payload_q <= payload_next;
       parity_q <= parity_next;
-      dec_ctl <= ctl;
-      dec_data <= data_next;
-      dec_dip_err <= dip_err_next;
+      hold_q <= hold_next;
+      exact_q <= exact_next;
+      pattern_data_q <= pattern_data_next;
+      fresh_q <= fresh_next;
+      if (!hold_q || exact_q) begin
+        mixed_cycles <= 5'd0;
+      end else if (!(&mixed_cycles)) begin
+        mixed_cycles <= mixed_cycles + 5'd1;
+      end
+      dec_ctl <= ctl & ~held;
+      dec_data <= data_next & ~held;
+      dec_dip_err <= dip_err_next & ~held;
     end
   end
 
