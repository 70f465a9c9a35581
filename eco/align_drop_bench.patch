--- a/tests/unit/rx_back_tb.sv
+++ b/tests/unit/rx_back_tb.sv
@@ -484,8 +484,9 @@
           end
         end
         r = m_region;
+        // a payload control word that fails DIP-4 raises the DIP-4 event alone
         if (r < 0) begin
-          m_events[0] = 1'b1;
+          m_events[0] = m_events[0] || !bad;
         end else if (item.word[12]) begin
           if (m_open[r]) begin
             m_err[r] = 1'b1;
@@ -496,7 +497,7 @@
             m_drop[r] = 1'b0;
           end
         end else if (!m_open[r]) begin
-          m_events[0] = 1'b1;
+          m_events[0] = m_events[0] || !bad;
         end
       end
     end
--- a/tb/spi4rx_tb.sv
+++ b/tb/spi4rx_tb.sv
@@ -871,6 +871,8 @@
     model[0].items[1].flip_control_bit = 4;
     model[0].items[4].flip_control_bit = 5;
     run_cycles(200);
+    // Each of them fails DIP-4, which it raises alone.
+    reg_expect(0, ERRORS, 32'h11, 32'h1, "DIP-4 error flag alone after continuation control words with a bit error");
 
     // Channel 13 continues into the open packet of channel 12, then ends on its own
     model[0].items.push_back(burst_item(0, 12, 1, 32, 2'b00));
@@ -899,6 +901,21 @@
     run_cycles(100);
     reg_expect(0, ERRORS, 32'h10, 32'h10, "dropped burst flag");
 
+    // Burst without SOP, with a good DIP-4, for a served channel with no open packet,
+    // its control word in each slot
+    for (int slot = 0; slot < 4; slot++) begin
+      reg_write(0, ERRORS, 32'h1F);
+      expect_clean_errors(0, 5'b11111, "clearing ERRORS before a burst without SOP");
+      item = new();
+      item.kind = ITEM_IDLES;
+      item.count = slot + 1;
+      model[0].items.push_back(item);
+      model[0].items.push_back(burst_item(0, 14, 0, 8, 2'b10));
+      model[0].queue_packet(14, 30, 32);
+      run_cycles(100);
+      reg_expect(0, ERRORS, 32'h1F, 32'h10, $sformatf("dropped burst flag alone after a burst without SOP (%0d idles)", slot + 1));
+    end
+
     // Region overflow while seg_ready is held low
     traffic(4'b1110, 0);
     drain();
