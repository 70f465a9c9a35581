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
