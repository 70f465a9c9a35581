--- a/rtl/lane_front.sv
+++ b/rtl/lane_front.sv
@@ -207,7 +207,11 @@
   // and so is a type 1 control word right after one with bits [12:4] set, which is
   // how a training data word shows where RCTL moved later. A control word right after
   // a type 1 control word shows a training too, because payload follows a type 1
-  // control word with data.
+  // control word with data. It is a mix where it is of type 1, and so is a type 0
+  // control word with bits [12:4] clear other than 000F after a type 0 control word,
+  // since idles carry no EOP status and a fresh DIP-4 there. A data lane that moved
+  // into the training data words turns idles and training control words into one of
+  // these.
   always_comb begin
     logic quiet;
     logic pattern;
@@ -230,8 +234,13 @@
           training_words = 1'b1;
           training_mixed = 1'b1;
         end
+        if (quiet && !word[15] && word[12:4] == 9'h000 && word != 16'h000F) begin
+          training_words = 1'b1;
+          training_mixed = 1'b1;
+        end
         if (opened) begin
           training_words = 1'b1;
+          training_mixed = training_mixed || word[15];
         end
         quiet = !word[15];
         pattern = !word[15] && word[12:4] != 9'h000;
