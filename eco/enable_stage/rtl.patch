diff --git a/rtl/mapper_slice.sv b/rtl/mapper_slice.sv
index 6d1b4b4..fa40aaf 100644
--- a/rtl/mapper_slice.sv
+++ b/rtl/mapper_slice.sv
@@ -117,6 +117,17 @@ module mapper_slice #(
     .row_data(row_data)
   );
 
+  // enable bit to the packer
+  logic enable_stage;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      enable_stage <= 1'b0;
+    end else begin
+      enable_stage <= enable;
+    end
+  end
+
   // seeds and queue items
   logic                  seed_valid;
   logic [23:0]           seed;
@@ -145,7 +156,7 @@ module mapper_slice #(
     .event_cfg(west_cfg),
     .threshold(threshold),
     .params(params),
-    .enable(enable),
+    .enable(enable_stage),
     .seed_valid(seed_valid),
     .seed(seed),
     .reserve_valid(reserve_valid),
