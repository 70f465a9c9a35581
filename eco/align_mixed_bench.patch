--- a/tb/spi4rx_tb.sv
+++ b/tb/spi4rx_tb.sv
@@ -2700,6 +2700,8 @@
       "stale_marker_edge": test_stale_marker_edge();                // the same, lane 15 or 16 bits late (listed miss)
       "stale_marker_kept": test_stale_marker_kept();                // the same on a lane 14 to 16 bits late that stays
       "far_lane_edge": test_far_lane_edge();                        // lane moves to the skew limit before the others
+      "lane15_far_early": test_lane15_far_early();                  // lane 15 moves 16 to 18 bits earlier and back
+      "far_lane_mixed": test_far_lane_mixed();                      // lane 0 to 3, 13 or 14 moves 20 to 27 bits earlier
       "short_marker_lanes": test_short_marker_lanes();              // a 9-bit marker run on each lane in turn
 `endif
       default: fail($sformatf("unknown test %s", name));
--- a/tb/spi4rx_tb_cases.svh
+++ b/tb/spi4rx_tb_cases.svh
@@ -2497,6 +2497,153 @@
     edge_early_rounds(FAR_EARLY_PORT, 6);
   endtask
 
+  // Lanes 0 to 14 and RCTL at d or d + 1 bits and lane 15 1 or 2 bits after the
+  // latest of them. Lane 15 moves 16 to 18 bits earlier, to 15 or 16 bits before
+  // that lane, and a training must load the pointers. After a clean round lane 15
+  // moves back behind the others, and a second training must load them again.
+  task automatic lane15_early_rounds(int port, int rounds);
+    int base [17];
+    int moved [17];
+    int back [17];
+    int lead;
+    int offset;
+    int latest;
+    int idles;
+    int patterns;
+    int channel;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      lead = model[port].random_range(15, 16);
+      offset = model[port].random_range(lead, 18);
+      latest = offset;
+      for (int lane = 0; lane < 17; lane++) begin
+        base[lane] = offset + model[port].random_range(0, 1);
+        if (lane != 15 && base[lane] > latest)
+          latest = base[lane];
+      end
+      base[15] = latest + model[port].random_range(1, 2);
+      moved = base;
+      moved[15] = latest - lead;
+      back = base;
+      back[15] = latest + model[port].random_range(1, 2);
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 3);
+      channel = model[port].random_range(1, 15);
+      round_text = $sformatf("port %0d round %0d, lane 15 moved %0d bits earlier, from %0d to %0d bits, in an online idle run (skews were %s, now %s), training of %0d idles and %0d pattern%s, SOP burst on channel %0d",
+                             port, round, base[15] - moved[15], base[15], moved[15], skew_list(base),
+                             skew_list(moved), idles, patterns, patterns > 1 ? "s" : "", channel);
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      realign_traffic(port, idles, patterns, burst_item(port, channel, 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+      if (!ok)
+        continue;
+
+      // Lane 15 back
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(1, 3);
+      channel = model[port].random_range(1, 15);
+      round_text = $sformatf("%s, then lane 15 moved back to %0d bits, training of %0d idles and %0d pattern%s, SOP burst on channel %0d",
+                             round_text, back[15], idles, patterns, patterns > 1 ? "s" : "", channel);
+      failures = fail_count;
+      move_in_idles(port, back);
+      realign_traffic(port, idles, patterns, burst_item(port, channel, 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+    end
+  endtask
+
+  task automatic test_lane15_far_early();
+    int skew [17] = '{17{0}};
+    skewed_start(FAR_EARLY_PORT, skew, 4'b0001);
+    lane15_early_rounds(FAR_EARLY_PORT, 12);
+  endtask
+
+  // Lanes at d or d + 1 bits and one of lanes 0 to 3, 13 and 14 4 to 16 bits after
+  // d. That lane moves 20 to 27 bits earlier, to 12 to 16 bits before the latest of
+  // the others, and the training of 2 or 3 patterns that follows must load the
+  // pointers. After a clean round the lane moves back for a second training.
+  task automatic far_mixed_rounds(int port, int rounds);
+    int base [17];
+    int moved [17];
+    int lane;
+    int lead;
+    int move;
+    int offset;
+    int latest;
+    int idles;
+    int patterns;
+    int channel;
+    int failures;
+    longint mark;
+    string round_text;
+    bit ok;
+    for (int round = 0; round < rounds; round++) begin
+      lane = round == 0 ? 0 : model[port].random_range(0, 5);
+      if (lane > 3)
+        lane += 9;
+      lead = model[port].random_range(12, 16);
+      move = model[port].random_range(20, 27);
+      offset = model[port].random_range(lead, 16);
+      latest = offset;
+      for (int other = 0; other < 17; other++) begin
+        base[other] = offset + model[port].random_range(0, 1);
+        if (other != lane && base[other] > latest)
+          latest = base[other];
+      end
+      moved = base;
+      moved[lane] = latest - lead;
+      base[lane] = moved[lane] + move;
+      model[port].skew = base;
+      restart_port(port);
+
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(2, 3);
+      channel = model[port].random_range(1, 15);
+      round_text = $sformatf("port %0d round %0d, lane %0d moved %0d bits earlier, from %0d to %0d bits, in an online idle run (skews were %s, now %s), training of %0d idles and %0d patterns, SOP burst on channel %0d",
+                             port, round, lane, move, base[lane], moved[lane], skew_list(base), skew_list(moved),
+                             idles, patterns, channel);
+      failures = fail_count;
+      queue_round_packets(port, 3);
+      move_in_idles(port, moved);
+      realign_traffic(port, idles, patterns, burst_item(port, channel, 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+      if (!ok)
+        continue;
+
+      // Lane back
+      idles = model[port].random_range(11, 16);
+      patterns = model[port].random_range(2, 3);
+      channel = model[port].random_range(1, 15);
+      round_text = $sformatf("%s, then lane %0d moved back to %0d bits, training of %0d idles and %0d patterns, SOP burst on channel %0d",
+                             round_text, lane, base[lane], idles, patterns, channel);
+      failures = fail_count;
+      move_in_idles(port, base);
+      realign_traffic(port, idles, patterns, burst_item(port, channel, 1, 16, 2'b00), mark);
+      wait_sent(port);
+      drain(ROUND_DRAIN);
+      judge_round(port, failures, 5'b00001, round_text, ok);
+    end
+  endtask
+
+  task automatic test_far_lane_mixed();
+    int skew [17] = '{17{0}};
+    skewed_start(FAR_EARLY_PORT, skew, 4'b0001);
+    far_mixed_rounds(FAR_EARLY_PORT, 12);
+  endtask
+
   // SHORT MARKER RUNS
   // A first alignment must not stand when the marker run of any one lane ends after
   // 9 bits. Each round restarts every port's receive side and gives each port another
