diff -ruN a/tb/spi4rx_tb.sv b/tb/spi4rx_tb.sv
--- a/tb/spi4rx_tb.sv
+++ b/tb/spi4rx_tb.sv
@@ -2674,6 +2674,11 @@
       "payload_set": test_payload_set();
       "deep_wraps": test_deep_wraps();
       "short_run_wrap": test_short_run_wrap();
+      "latest_lane_early": test_latest_lane_early();                // latest lane moves ahead, training realigns
+      "rctl_move_late": test_rctl_move_late();                      // RCTL moves 16 or 17 bits later, training realigns
+      "rctl_far_slip": test_rctl_far_slip();                        // RCTL 25 bits off, loaded set slips
+      "realign_payload_marker": test_realign_payload_marker();      // short run in the burst after a realigning load
+      "short_marker_lanes": test_short_marker_lanes();              // a 9-bit marker run on each lane in turn
 `endif
       default: fail($sformatf("unknown test %s", name));
     endcase
diff -ruN a/tb/spi4rx_tb_cases.svh b/tb/spi4rx_tb_cases.svh
--- a/tb/spi4rx_tb_cases.svh
+++ b/tb/spi4rx_tb_cases.svh
@@ -1972,3 +1972,361 @@
     sys_cycles(150);
     reg_expect(SHORT_PORT, STATUS, 32'h2, 32'h2, "aligned by a whole training after the short runs");
   endtask
+
+  // LANES MOVED FAR UNDER AN ALIGNED PORT
+  // Each round starts from a fresh alignment at its own skews and sends packets.
+  // Lanes then move in the middle of an idle run of 200 words, and a training
+  // follows with a burst right behind it. Where the training must realign the port,
+  // the burst, its EOP burst and a packet on each of channels 0 to 3 must arrive
+  // intact. A DIP-4 error on a word that straddles a moved lane is allowed.
+  localparam int MOVE_IDLES = 200;
+
+  task automatic move_in_idles(int port, int skew [17]);
+    longint middle;
+    middle = queued_end(port) + MOVE_IDLES / 2;
+    send_idles(port, MOVE_IDLES);
+    wait_word(port, middle);
+    model[port].skew = skew;
+  endtask
+
+  task automatic queue_round_packets(int port, int count);
+    for (int i = 0; i < count; i++)
+      model[port].queue_packet(model[port].random_range(1, 15), model[port].random_range(20, 120), 32);
+  endtask
+
+  // Returns the first training data word, where every lane marks
+  task automatic realign_traffic(int port, int idles, int patterns, TxItem first, output longint mark);
+    mark = queued_end(port) + idles + 10;
+    send_training(port, idles, patterns);
+    model[port].items.push_back(first);
+    model[port].items.push_back(burst_item(port, first.channel, 0, model[port].random_range(1, 16), 2'b10));
+    send_idles(port, 40);
+    for (int channel = 0; channel < 4; channel++)
+      model[port].queue_packet(channel, model[port].random_range(20, 120), 32);
+  endtask
+
+  // Lanes 1 to 15 and RCTL at 0 or 1 bits, one data lane 13 to 16 bits late. The
+  // late lane moves to 0 to 2 bits, ahead of some of the others.
+  localparam int EARLY_PORT = 0;
+
+  task automatic latest_early_rounds(int port, int rounds);
+    int base [17];
+    int moved [17];
+    int lane;
+    int idles;
+    int patterns;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      lane = round == 0 ? 0 : model[port].random_range(0, 15);
+      for (int other = 0; other < 17; other++)
+        base[other] = model[port].random_range(0, 1);
+      base[lane] = model[port].random_range(13, 16);
+      moved = base;
+      moved[lane] = model[port].random_range(0, 2);
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 3);
+      round_text = $sformatf("port %0d round %0d, lane %0d moved from %0d to %0d bits in an online idle run (skews were %s), training of %0d idles and %0d pattern%s",
+                             port, round, lane, base[lane], moved[lane], skew_text(port), idles, patterns,
+                             patterns > 1 ? "s" : "");
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      realign_traffic(port, idles, patterns, burst_item(port, model[port].random_range(1, 15), 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+    end
+  endtask
+
+  task automatic test_latest_lane_early();
+    int skew [17] = '{17{0}};
+    skewed_start(EARLY_PORT, skew, 4'b0001);
+    latest_early_rounds(EARLY_PORT, 6);
+  endtask
+
+  // Data lanes at d or d + 1 bits and RCTL at d - 7 or d - 8. RCTL moves to d + 9,
+  // 16 or 17 bits later.
+  localparam int RCTL_LATE_PORT = 3;
+
+  task automatic rctl_late_rounds(int port, int rounds);
+    int base [17];
+    int moved [17];
+    int data_skew;
+    int idles;
+    int patterns;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      data_skew = model[port].random_range(8, 10);
+      for (int lane = 0; lane < 16; lane++)
+        base[lane] = data_skew + model[port].random_range(0, 1);
+      base[16] = data_skew - model[port].random_range(7, 8);
+      moved = base;
+      moved[16] = data_skew + 9;
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 3);
+      round_text = $sformatf("port %0d round %0d, RCTL moved %0d bits later in an online idle run (skews were %s), training of %0d idles and %0d pattern%s",
+                             port, round, moved[16] - base[16], skew_text(port), idles, patterns, patterns > 1 ? "s" : "");
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      realign_traffic(port, idles, patterns, burst_item(port, model[port].random_range(1, 15), 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+    end
+  endtask
+
+  task automatic test_rctl_move_late();
+    int skew [17] = '{17{0}};
+    skewed_start(RCTL_LATE_PORT, skew, 4'b1000);
+    rctl_late_rounds(RCTL_LATE_PORT, 6);
+  endtask
+
+  // Skews as in rctl_move_late, but RCTL moves to 25 bits after the earliest data
+  // lane or 25 bits before the latest one, by turns. The set lies within the 26-bit
+  // spread and is loaded, and the fill test fails in the next cycle, so the port
+  // must report a slip and lose its alignment. RCTL then moves back, and the next
+  // training must align the port again for the packets that follow.
+  localparam int SLIP_PORT = 2;
+  localparam int SLIP_SPREAD = 25;
+
+  task automatic far_slip_rounds(int port, int rounds);
+    logic [31:0] errors;
+    logic [31:0] status;
+    int base [17];
+    int moved [17];
+    int data_skew;
+    int latest;
+    int idles;
+    int patterns;
+    int failures;
+    longint start;
+    bit after;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      after = round % 2 == 0;
+      data_skew = after ? model[port].random_range(8, 10) : model[port].random_range(SLIP_SPREAD, SLIP_SPREAD + 2);
+      latest = data_skew;
+      for (int lane = 0; lane < 16; lane++) begin
+        base[lane] = data_skew + model[port].random_range(0, 1);
+        if (base[lane] > latest)
+          latest = base[lane];
+      end
+      base[16] = data_skew - model[port].random_range(7, 8);
+      moved = base;
+      moved[16] = after ? data_skew + SLIP_SPREAD : latest - SLIP_SPREAD;
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 3);
+      round_text = $sformatf("port %0d round %0d, RCTL moved from %0d to %0d bits (%0d %s the data lanes) in an online idle run (skews were %s), training of %0d idles and %0d pattern%s",
+                             port, round, base[16], moved[16], SLIP_SPREAD, after ? "after" : "before",
+                             skew_text(port), idles, patterns, patterns > 1 ? "s" : "");
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00000, {round_text, ", packets ahead of the move"}, ok);
+
+      // The slip takes the port offline, so the status frames break
+      move_in_idles(port, moved);
+      model[port].status_strict = 0;
+      model[port].disrupt(0);
+      send_training(port, idles, patterns);
+      send_idles(port, 40);
+      wait_sent(port);
+      start = sys_cycle;
+      do begin
+        sys_cycles(20);
+        reg_read(port, ERRORS, errors);
+        reg_read(port, STATUS, status);
+      end while ((!errors[1] || status[1]) && sys_cycle - start < 400);
+      if (!errors[1])
+        verdict($sformatf("%s: %s, no slip in ERRORS %h", test_name, round_text, errors));
+      if (status[1])
+        verdict($sformatf("%s: %s, still aligned with STATUS %h after the training", test_name, round_text, status));
+      reg_write(port, ERRORS, 32'h1F);
+
+      // RCTL back and a fresh alignment
+      failures = fail_count;
+      move_in_idles(port, base);
+      wait_sent(port);
+      await_enabled(port);
+      bring_up(4'(1 << port));
+      reg_write(port, ERRORS, 32'h1F);
+      queue_round_packets(port, 4);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, {round_text, ", then RCTL back and a training"}, ok);
+    end
+  endtask
+
+  task automatic test_rctl_far_slip();
+    int skew [17] = '{17{0}};
+    skewed_start(SLIP_PORT, skew, 4'b0100);
+    far_slip_rounds(SLIP_PORT, 4);
+  endtask
+
+  // Lanes 4 to 15 at 0 or 1 bits, RCTL and lanes 0 to 3 at 1 or 2. These move to
+  // 13 to 16 bits after lanes 4 to 15, each by 12 to 15 bits. Lane 13 of the burst
+  // behind the training is 0 for its control word and n0 data words and then 1 for
+  // n1 words, which looks like a marker run of the lane that ends short a few
+  // cycles after the set is loaded. The port must hold the alignment of that load
+  // from the load on.
+  localparam int MARKER_PORT = 1;
+
+  bit align_watch = 0;
+  longint align_lost = -1;                // sys_cycle of the first STATUS read with [1] low
+
+  task automatic watch_aligned(int port);
+    logic [31:0] data;
+    align_lost = -1;
+    while (align_watch) begin
+      reg_read(port, STATUS, data);
+      if (!data[1] && align_lost < 0)
+        align_lost = sys_cycle;
+      sys_cycles(4);
+    end
+  endtask
+
+  function automatic TxItem short_run_burst(int port, int channel, int n0, int n1);
+    TxItem item;
+    logic [15:0] word;
+    item = new();
+    item.channel = channel;
+    item.sop = 1;
+    item.eops = 2'b00;
+    for (int i = 0; i < 32; i++) begin
+      word = 16'(model[port].random32());
+      word[FALSE_LANE] = i >= n0 && i < n0 + n1;
+      item.words.push_back(word);
+    end
+    return item;
+  endfunction
+
+  task automatic realign_marker_rounds(int port, int rounds);
+    int base [17];
+    int moved [17];
+    int early;
+    int late;
+    int latest;
+    int low;
+    int high;
+    int idles;
+    int patterns;
+    int n0;
+    int n1;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      early = 1;
+      late = 0;
+      for (int lane = 4; lane < 16; lane++) begin
+        base[lane] = model[port].random_range(0, 1);
+        early = base[lane] < early ? base[lane] : early;
+        late = base[lane] > late ? base[lane] : late;
+      end
+      moved = base;
+      latest = 0;
+      for (int lane = 0; lane < 17; lane++)
+        if (lane < 4 || lane == 16) begin
+          base[lane] = model[port].random_range(1, 2);
+          low = base[lane] + 12;
+          if (late + 13 > low)
+            low = late + 13;
+          high = base[lane] + 15;
+          if (early + 16 < high)
+            high = early + 16;
+          moved[lane] = model[port].random_range(low, high);
+          latest = moved[lane] > latest ? moved[lane] : latest;
+        end
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 2);
+      n0 = model[port].random_range(19, 21);
+      n1 = model[port].random_range(2, 9);
+      round_text = $sformatf("port %0d round %0d, RCTL and lanes 0 to 3 moved later in an online idle run (skews were %s, now %0d %0d %0d %0d %0d), training of %0d idles and %0d pattern%s, lane %0d of the burst behind it 1 in data words %0d to %0d",
+                             port, round, skew_text(port), moved[0], moved[1], moved[2], moved[3], moved[16], idles,
+                             patterns, patterns > 1 ? "s" : "", FALSE_LANE, n0, n0 + n1 - 1);
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      realign_traffic(port, idles, patterns, short_run_burst(port, model[port].random_range(1, 15), n0, n1), mark);
+
+      // The watch starts once the latest lane has shown its marker
+      align_watch = 1;
+      fork
+        begin
+          wait_word(port, mark, latest);
+          watch_aligned(port);
+        end
+        begin
+          wait_sent(port);
+          drain(ROUND_DRAIN);
+          align_watch = 0;
+        end
+      join
+      judge_round(port, failures, 5'b00001, round_text, ok);
+      if (align_lost >= 0)
+        verdict($sformatf("%s: %s, STATUS[1] read 0 at sys cycle %0d, after the training loaded the set", test_name,
+                          round_text, align_lost));
+    end
+  endtask
+
+  // Only a few draws end the short run in the cycles after the load (one pattern,
+  // n0 of 19 or 20 and n1 of 3 to 5 at the widest spread), so the case runs 24 rounds.
+  task automatic test_realign_payload_marker();
+    int skew [17] = '{17{0}};
+    skewed_start(MARKER_PORT, skew, 4'b0010);
+    realign_marker_rounds(MARKER_PORT, 24);
+  endtask
+
+  // SHORT MARKER RUNS
+  // A first alignment must not stand when the marker run of any one lane ends after
+  // 9 bits. Each round restarts every port's receive side and gives each port another
+  // lane, so that over 17 rounds every port meets every lane, RCTL among them.
+  task automatic test_short_marker_lanes();
+    TxItem item;
+    int lane;
+    start_up(16);
+    ready_mode = 1;
+    for (int round = 0; round < 17; round++) begin
+      for (int p = 0; p < 4; p++) begin
+        model[p].train_interval = 0;
+        pulse_rx_reset(p, RX_RESET_CYCLES);
+      end
+      for (int p = 0; p < 4; p++) begin
+        item = new();
+        item.kind = ITEM_TRAINING;
+        item.count = 1;
+        item.short_lane = (round + 4 * p) % 17;
+        model[p].items.push_back(item);
+      end
+      sys_cycles(150);
+      for (int p = 0; p < 4; p++) begin
+        lane = (round + 4 * p) % 17;
+        reg_expect(p, STATUS, 32'h2, 32'h0, $sformatf("aligned after a 9-bit marker run on lane %0d", lane));
+        model[p].train_interval = 400;
+      end
+      bring_up(4'hF);
+    end
+  endtask
+
diff -ruN a/tests/unit/config_hold_check.sv b/tests/unit/config_hold_check.sv
--- a/tests/unit/config_hold_check.sv
+++ b/tests/unit/config_hold_check.sv
@@ -1,10 +1,11 @@
-// Checks that the carve and thresholds stay still while the receive side reads them.
+// Checks that the carve and thresholds stay still while the receive and read sides use them.
 module config_hold_check
   import spi4rx_pkg::*;
 (
   input  logic                    sys_clk,
   input  logic                    sys_rst,        // synchronized system reset
   input  logic                    ack,            // A
+  input  logic                    read_clear,     // the read side holds its registers clear
   input  logic                    rx_clk,
   input  logic                    ready,          // R
   input  logic                    rx_online,
@@ -51,6 +52,12 @@
     if (!sys_rst_last && config_bus !== sys_bus_last) begin
       system_changes++;
     end
+
+    // The read side takes the carve two edges after a change at the earliest
+    if (config_bus !== sys_bus_last && !read_clear) begin
+      $error("carve changed while the read side may take it at the next edge");
+      errors++;
+    end
     if (sys_rst) begin
       reset_edge = sys_edges;
     end
diff -ruN a/tests/unit/rx_back_tb.sv b/tests/unit/rx_back_tb.sv
--- a/tests/unit/rx_back_tb.sv
+++ b/tests/unit/rx_back_tb.sv
@@ -62,6 +62,7 @@
     .rx_rst      (rx_rst),
     .lane_bits   (lane_bits),
     .aligned        (aligned),
+    .align_load     (1'b0),
     .region_channel (region_channel),
     .region_enable  (region_enable),
     .dec_ctl        (dec_ctl),
diff -ruN a/tests/unit/spi4rx_port_tb.sv b/tests/unit/spi4rx_port_tb.sv
--- a/tests/unit/spi4rx_port_tb.sv
+++ b/tests/unit/spi4rx_port_tb.sv
@@ -66,6 +66,7 @@
     .sys_clk        (sys_clk),
     .sys_rst        (sys_rst),
     .ack            (u_link.sys_ready_ack),
+    .read_clear     (u_read.clear),
     .rx_clk         (rx_clk),
     .ready          (u_link.rx_ready_req),
     .rx_online      (rx_online),
