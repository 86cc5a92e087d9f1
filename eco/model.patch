diff -ruN a/model/ptr_model.sv b/model/ptr_model.sv
--- a/model/ptr_model.sv	2026-12-24 17:06:30.477421726 +0000
+++ b/model/ptr_model.sv	2026-12-24 17:06:30.481017348 +0000
@@ -26,6 +26,9 @@
   localparam int REASON_CREDIT = 13;
   localparam int REASON_TOKENS = 14;
 
+  // An epoch difference of this many or more refills the bucket to its burst
+  localparam logic [27:0] EPOCH_FILL = 28'h100_0000;
+
   // feed message types
   localparam bit [7:0] FEED_UPDATE = 8'h01;
   localparam bit [7:0] FEED_HEARTBEAT = 8'h02;
@@ -431,7 +434,7 @@
     logic [15:0] tokens [SESSIONS];
     logic [15:0] burst [SESSIONS];
     logic [3:0]  rate_shift [SESSIONS];
-    logic [23:0] last_epoch [SESSIONS];
+    logic [27:0] last_epoch [SESSIONS];
     logic [15:0] sequence_number;
 
     function new();
@@ -457,7 +460,7 @@
     endfunction
 
     // Reasons for a message, given the parser's fields of its symbol
-    function logic [15:8] reasons(input logic [255:0] beat, input logic [23:0] epoch, input parser_fields_t entry);
+    function logic [15:8] reasons(input logic [255:0] beat, input logic [27:0] epoch, input parser_fields_t entry);
       logic [15:8]  result;
       logic [7:0]   kind;
       int           index;
@@ -517,12 +520,12 @@
     endfunction
 
     // Refilled token count of a session at an epoch
-    function logic [63:0] bucket(input int session, input logic [23:0] epoch);
-      logic [23:0] elapsed;
+    function logic [63:0] bucket(input int session, input logic [27:0] epoch);
+      logic [27:0] elapsed;
       logic [63:0] count;
       elapsed = epoch - last_epoch[session];
-      count = {48'd0, tokens[session]} + ({40'd0, elapsed} << rate_shift[session]);
-      if (count > {48'd0, burst[session]})
+      count = {48'd0, tokens[session]} + ({36'd0, elapsed} << rate_shift[session]);
+      if (count > {48'd0, burst[session]} || elapsed >= EPOCH_FILL)
         count = {48'd0, burst[session]};
       return count;
     endfunction
@@ -539,7 +542,7 @@
     endfunction
 
     // Apply a message with its reasons; true when an order was accepted
-    function bit apply(input logic [255:0] beat, input logic [23:0] epoch, input logic [15:8] reject);
+    function bit apply(input logic [255:0] beat, input logic [27:0] epoch, input logic [15:8] reject);
       int          index;
       int          slot;
       int          account;
