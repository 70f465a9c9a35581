--- a/rtl/burst_pack.sv
+++ b/rtl/burst_pack.sv
@@ -123,7 +123,9 @@
       slot_pos[slot] = pos;
       if (dec_ctl[slot]) begin
         end_had_data[slot] = on && had_data;
-        unmatched[slot] = slot_pctl[slot] && !slot_hit[slot];
+        // A payload control word that fails DIP-4 is not trusted for its channel, and
+        // raises the DIP-4 event alone.
+        unmatched[slot] = slot_pctl[slot] && !slot_hit[slot] && !dec_dip_err[slot];
         burst_valid_next = slot_open[slot];
         burst_region_next = slot_region[slot];
         on = slot_pctl[slot];
@@ -364,7 +366,8 @@
               flags.drop = 1'b0;
             end
           end else if (!flags.open) begin
-            drop[slot] = 1'b1;
+            // payload for no open packet; after a DIP-4 error the DIP-4 event alone
+            drop[slot] = !dec_dip_err[slot];
           end
         end
       end else if (dec_data[slot] && valid && slot_pos[slot] == 3'd0) begin
