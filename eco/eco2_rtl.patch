diff -ru a/rtl/risk_check.v b/rtl/risk_check.v
--- a/rtl/risk_check.v	2026-12-25 17:27:23.729249193 +0000
+++ b/rtl/risk_check.v	2026-12-25 17:27:23.731870148 +0000
@@ -402,7 +402,9 @@
 
     wire position_write = data_config_position | accept;
     wire credit_write   = data_config_credit | accept;
-    wire token_write    = data_config_token | accept;
+    // Every order stores its refilled bucket, taking a token only if accepted,
+    // so a session rejected on every order still moves its last epoch on.
+    wire token_write    = data_config_token | data_order;
 
     // Stage U register
     always @(posedge clk) begin
