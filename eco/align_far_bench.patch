--- a/tests/unit/align_set_check.sv
+++ b/tests/unit/align_set_check.sv
@@ -6,7 +6,8 @@
   input  logic                  rx_rst,
   input  logic [LANES-1:0]      armed,
   input  logic [LANES-1:0][5:0] age,
-  input  logic                  fresh
+  input  logic                  fresh,
+  input  logic                  held
 );
 
   logic [5:0] newest_age;
@@ -25,8 +26,8 @@
   // The lane that completes a set confirmed its marker in the cycle before, with 10 to
   // 14 bits written since it in the 1.1 tree and 2 to 6 in the 1.3 tree, and the cycle
   // after a set withdraws every marker. The fresh term of the start condition is then
-  // never the one that holds a load back.
-  set_fresh : assert property (@(posedge rx_clk) disable iff (rx_rst) &armed |-> fresh)
+  // never the one that holds a load back, except for a set held beyond the skew.
+  set_fresh : assert property (@(posedge rx_clk) disable iff (rx_rst) &armed && !held |-> fresh)
     else $error("ALIGN SET STALE: every lane marked, newest marker %0d bits back", $sampled(newest_age));
 
   always @(posedge rx_clk) begin
@@ -46,5 +47,6 @@
   .rx_rst (rx_rst),
   .armed  (armed),
   .age    (age),
-  .fresh  (fresh)
+  .fresh  (fresh),
+  .held   (held)
 );
--- a/tb/spi4rx_tb.sv
+++ b/tb/spi4rx_tb.sv
@@ -2695,6 +2695,11 @@
       "rctl_move_late": test_rctl_move_late();                      // RCTL moves 16 or 17 bits later, training realigns
       "rctl_far_slip": test_rctl_far_slip();                        // RCTL 25 bits off, loaded set slips
       "realign_payload_marker": test_realign_payload_marker();      // short run in the burst after a realigning load
+      "far_lane_early": test_far_lane_early();                      // late lane moves 17 to 20 bits earlier, training realigns
+      "stale_marker_late": test_stale_marker_late();                // payload marker 31 bits ahead of the training one
+      "stale_marker_edge": test_stale_marker_edge();                // the same, lane 15 or 16 bits late (listed miss)
+      "stale_marker_kept": test_stale_marker_kept();                // the same on a lane 14 to 16 bits late that stays
+      "far_lane_edge": test_far_lane_edge();                        // lane moves to the skew limit before the others
       "short_marker_lanes": test_short_marker_lanes();              // a 9-bit marker run on each lane in turn
 `endif
       default: fail($sformatf("unknown test %s", name));
--- a/tb/spi4rx_tb_cases.svh
+++ b/tb/spi4rx_tb_cases.svh
@@ -919,14 +919,18 @@
       fail($sformatf("port %0d not online %0d cycles after ENABLE, STATUS %h", port, timeout, data));
   endtask
 
-  function automatic string skew_text(int port);
+  function automatic string skew_list(int skew [17]);
     string text;
     text = "";
     for (int lane = 0; lane < 17; lane++)
-      text = {text, $sformatf("%0s%0d", lane == 0 ? "" : " ", model[port].skew[lane])};
+      text = {text, $sformatf("%0s%0d", lane == 0 ? "" : " ", skew[lane])};
     return text;
   endfunction
 
+  function automatic string skew_text(int port);
+    return skew_list(model[port].skew);
+  endfunction
+
   // A sweep prints the verdict of every round, while fail() prints only the first
   // three messages of a kind
   function automatic void verdict(string message);
@@ -2299,6 +2303,200 @@
     realign_marker_rounds(MARKER_PORT, 24);
   endtask
 
+  // Lanes at d or d + 1 bits, d of 4 to 6, and one data lane 14 to 16 bits after d.
+  // The late lane moves 17 to 20 bits earlier, to 2 to 4 bits before d, so the
+  // training must move its pointer further than the 16 bits that the skew may span.
+  localparam int FAR_EARLY_PORT = 0;
+
+  task automatic far_early_rounds(int port, int rounds);
+    int base [17];
+    int moved [17];
+    int lane;
+    int offset;
+    int low;
+    int idles;
+    int patterns;
+    int channel;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      lane = round == 0 ? 0 : model[port].random_range(0, 6);
+      if (lane > 3)
+        lane += 9;
+      offset = model[port].random_range(4, 6);
+      for (int other = 0; other < 17; other++)
+        base[other] = offset + model[port].random_range(0, 1);
+      moved = base;
+      moved[lane] = offset - model[port].random_range(2, 4);
+      low = moved[lane] + 17 > offset + 14 ? moved[lane] + 17 : offset + 14;
+      base[lane] = model[port].random_range(low, offset + 16);
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 3);
+      channel = model[port].random_range(1, 15);
+      round_text = $sformatf("port %0d round %0d, lane %0d moved %0d bits earlier, from %0d to %0d bits, in an online idle run (skews were %s, now %s), training of %0d idles and %0d pattern%s, SOP burst on channel %0d",
+                             port, round, lane, base[lane] - moved[lane], base[lane], moved[lane], skew_list(base),
+                             skew_list(moved), idles, patterns, patterns > 1 ? "s" : "", channel);
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      realign_traffic(port, idles, patterns, burst_item(port, channel, 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+    end
+  endtask
+
+  task automatic test_far_lane_early();
+    int skew [17] = '{17{0}};
+    skewed_start(FAR_EARLY_PORT, skew, 4'b0001);
+    far_early_rounds(FAR_EARLY_PORT, 6);
+  endtask
+
+  // Lanes at 7 or 8 bits and one of lanes 0 to 3 at 0 to 2. The early lane moves to
+  // 16 or 17 bits, 14 to 17 bits later. A burst on an unserved channel then gives
+  // that lane a marker 10 data words before its end, and a training of 11 idles
+  // follows at once, so the lane's own training marker comes 31 bits after the one
+  // in the payload. The load must take the training marker. The port drops the
+  // burst, and a DIP-4 error at its EOP is allowed because the lane is misread until
+  // the load.
+  localparam int STALE_MARKER_PORT = 0;
+  localparam int STALE_MARKER_SKEW = 7;   // earliest of the other lanes
+
+  function automatic TxItem stale_marker_burst(int port, int lane);
+    TxItem item;
+    logic [15:0] word;
+    item = new();
+    item.channel = UNSERVED_CHANNEL;
+    item.sop = 1;
+    item.eops = 2'b10;
+    for (int i = 0; i < 32; i++) begin
+      word = 16'(model[port].random32());
+      if (i >= 2)
+        word[lane] = i < 22;
+      item.words.push_back(word);
+    end
+    return item;
+  endfunction
+
+  task automatic stale_marker_rounds(int port, int rounds, int early_low, int early_high, int late_low, int late_high,
+                                     bit keep = 0);
+    int base [17];
+    int moved [17];
+    int lane;
+    int patterns;
+    int channel;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      lane = round == 0 ? 3 : model[port].random_range(0, 3);
+      for (int other = 0; other < 17; other++)
+        base[other] = STALE_MARKER_SKEW + (keep ? 0 : model[port].random_range(0, 1));
+      base[lane] = STALE_MARKER_SKEW - model[port].random_range(early_low, early_high);
+      moved = base;
+      moved[lane] = STALE_MARKER_SKEW + model[port].random_range(late_low, late_high);
+      if (keep)
+        base[lane] = moved[lane];
+      model[port].skew = base;
+      restart_port(port);
+
+      patterns = model[port].random_range(1, 3);
+      channel = model[port].random_range(1, 15);
+      round_text = $sformatf("port %0d round %0d, lane %0d moved %0d bits later, from %0d to %0d bits, in an online idle run (skews were %s, now %s), burst on unserved channel %0d with lane %0d 1 in data words 2 to 21 and 0 in 22 to 31, training of 11 idles and %0d pattern%s right behind it, SOP burst on channel %0d",
+                             port, round, lane, moved[lane] - base[lane], base[lane], moved[lane], skew_list(base),
+                             skew_list(moved), UNSERVED_CHANNEL, lane, patterns, patterns > 1 ? "s" : "", channel);
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      model[port].items.push_back(stale_marker_burst(port, lane));
+      realign_traffic(port, 11, patterns, burst_item(port, channel, 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b10001, round_text, ok);
+    end
+  endtask
+
+  task automatic test_stale_marker_late();
+    int skew [17] = '{17{0}};
+    skewed_start(STALE_MARKER_PORT, skew, 4'b0001);
+    stale_marker_rounds(STALE_MARKER_PORT, 6, 5, 7, 9, 10);
+  endtask
+
+  // The same with the lane moving to 15 or 16 bits after the others, from 0 or 1
+  // before them. The payload marker then lies 15 to 17 bits before the newest, where
+  // it looks like a lane that moved early, and the set is loaded on it. This is a
+  // listed miss, which must fail.
+  task automatic test_stale_marker_edge();
+    int skew [17] = '{17{0}};
+    skewed_start(STALE_MARKER_PORT, skew, 4'b0001);
+    stale_marker_rounds(STALE_MARKER_PORT, 4, 0, 1, 15, 16);
+  endtask
+
+  // The other lanes at 7 bits and the lane staying at 21 to 23, so that the payload
+  // marker lies 15 to 17 bits before the newest and 31 bits early against the lane's
+  // pointer, and the training must keep the pointers.
+  task automatic test_stale_marker_kept();
+    int skew [17] = '{17{0}};
+    skewed_start(STALE_MARKER_PORT, skew, 4'b0001);
+    stale_marker_rounds(STALE_MARKER_PORT, 12, 0, 0, 14, 16, 1);
+  endtask
+
+  // Lanes at 16 or 17 bits and one of lanes 0 to 3 and 13 to 15 at 9 to 12. That
+  // lane moves 8 to 12 bits earlier, to 0 or 1, the specified skew before the
+  // others, where a payload marker ahead of a training on a late lane could also
+  // lie. Its set must be decided at once, so that the burst right behind the
+  // training is delivered.
+  task automatic edge_early_rounds(int port, int rounds);
+    int base [17];
+    int moved [17];
+    int lane;
+    int idles;
+    int patterns;
+    int channel;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      lane = round == 0 ? 0 : model[port].random_range(0, 6);
+      if (lane > 3)
+        lane += 9;
+      for (int other = 0; other < 17; other++)
+        base[other] = 16 + model[port].random_range(0, 1);
+      base[lane] = model[port].random_range(9, 12);
+      moved = base;
+      moved[lane] = model[port].random_range(0, 1);
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 3);
+      channel = model[port].random_range(1, 15);
+      round_text = $sformatf("port %0d round %0d, lane %0d moved %0d bits earlier, from %0d to %0d bits, in an online idle run (skews were %s, now %s), training of %0d idles and %0d pattern%s, SOP burst on channel %0d",
+                             port, round, lane, base[lane] - moved[lane], base[lane], moved[lane], skew_list(base),
+                             skew_list(moved), idles, patterns, patterns > 1 ? "s" : "", channel);
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      realign_traffic(port, idles, patterns, burst_item(port, channel, 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+    end
+  endtask
+
+  task automatic test_far_lane_edge();
+    int skew [17] = '{17{0}};
+    skewed_start(FAR_EARLY_PORT, skew, 4'b0001);
+    edge_early_rounds(FAR_EARLY_PORT, 6);
+  endtask
+
   // SHORT MARKER RUNS
   // A first alignment must not stand when the marker run of any one lane ends after
   // 9 bits. Each round restarts every port's receive side and gives each port another
