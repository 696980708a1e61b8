diff --git a/rtl/chainer.sv b/rtl/chainer.sv
index b526a12..9e86e7e 100644
--- a/rtl/chainer.sv
+++ b/rtl/chainer.sv
@@ -364,7 +364,7 @@ module chainer
     end else if (score_item.anchor && (!best_found || store[0] > best_score)) begin
       best_found <= 1'b1;
       best_score <= store[0];
-      best_strand <= score_item.info[27];
+      best_strand <= !score_item.info[27];
       best_pos <= score_item.info[26:0];
     end
   end
