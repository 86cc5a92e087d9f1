diff -ruN a/rtl/ingress_control.v b/rtl/ingress_control.v
--- a/rtl/ingress_control.v	2026-12-24 16:56:04.326358807 +0000
+++ b/rtl/ingress_control.v	2026-12-24 16:56:04.506055832 +0000
@@ -21,7 +21,7 @@
     // Stage I
     output wire         ingress_valid,
     output wire [255:0] ingress_data,
-    output wire [23:0]  epoch
+    output wire [27:0]  epoch
 );
 
     localparam [7:0] TYPE_SYMBOL_HALT = 8'h11;
@@ -34,7 +34,7 @@
     reg [3:0]   render_in_use;
     reg         epoch_started;
     reg [7:0]   epoch_cycle;
-    reg [23:0]  epoch_count;
+    reg [27:0]  epoch_count;
 
     // Pin register
     always @(posedge clk) begin
@@ -97,11 +97,11 @@
         if (core_reset) begin
             epoch_started <= 1'b0;
             epoch_cycle   <= 8'd0;
-            epoch_count   <= 24'd0;
+            epoch_count   <= 28'd0;
         end else if (epoch_started) begin
             epoch_cycle <= epoch_cycle + 8'd1;
             if (epoch_cycle == 8'hFF) begin
-                epoch_count <= epoch_count + 24'd1;
+                epoch_count <= epoch_count + 28'd1;
             end
         end else if (ready_flop) begin
             epoch_started <= 1'b1;
diff -ruN a/rtl/ord_decoder.v b/rtl/ord_decoder.v
--- a/rtl/ord_decoder.v	2026-12-24 16:56:04.326462672 +0000
+++ b/rtl/ord_decoder.v	2026-12-24 16:56:04.506701603 +0000
@@ -11,7 +11,7 @@
     // Stage I
     input  wire         ingress_valid,
     input  wire [255:0] ingress_data,
-    input  wire [23:0]  epoch,
+    input  wire [27:0]  epoch,
 
     // Table reads, sampled at the end of stage A
     output wire [7:0]   sym_read_enable,
@@ -27,7 +27,7 @@
     output reg          decode_valid,
     output reg  [7:0]   decode_type,
     output reg  [31:0]  decode_tag,
-    output reg  [23:0]  decode_epoch,
+    output reg  [27:0]  decode_epoch,
     output reg          decode_order,
     output reg          decode_malformed,
     output reg          decode_out_of_range,
diff -ruN a/rtl/order_path.v b/rtl/order_path.v
--- a/rtl/order_path.v	2026-12-24 16:56:04.326520700 +0000
+++ b/rtl/order_path.v	2026-12-24 16:56:04.507401255 +0000
@@ -77,7 +77,7 @@
 
     wire         ingress_valid;
     wire [255:0] ingress_data;
-    wire [23:0]  epoch;
+    wire [27:0]  epoch;
     wire         initialization_busy;
     wire [6:0]   initialization_address;
     wire         ack_release;
@@ -86,7 +86,7 @@
     wire         decode_valid;
     wire [7:0]   decode_type;
     wire [31:0]  decode_tag;
-    wire [23:0]  decode_epoch;
+    wire [27:0]  decode_epoch;
     wire         decode_order;
     wire         decode_malformed;
     wire         decode_out_of_range;
diff -ruN a/rtl/risk_check.v b/rtl/risk_check.v
--- a/rtl/risk_check.v	2026-12-24 16:56:04.326717880 +0000
+++ b/rtl/risk_check.v	2026-12-24 16:56:04.510220622 +0000
@@ -15,7 +15,7 @@
     input  wire         decode_valid,
     input  wire [7:0]   decode_type,
     input  wire [31:0]  decode_tag,
-    input  wire [23:0]  decode_epoch,
+    input  wire [27:0]  decode_epoch,
     input  wire         decode_order,
     input  wire         decode_malformed,
     input  wire         decode_out_of_range,
@@ -108,7 +108,7 @@
     reg         data_order;
     reg [7:0]   data_type;
     reg [31:0]  data_tag;
-    reg [23:0]  data_epoch;
+    reg [27:0]  data_epoch;
     reg         data_malformed;
     reg         data_out_of_range;
     reg         data_side;
@@ -161,7 +161,7 @@
     reg [9:0]   update_symbol_index;
     reg [63:0]  update_position_value;
     reg [63:0]  update_credit_value;
-    reg [59:0]  update_token_value;
+    reg [63:0]  update_token_value;
     reg         update_symbol_halt;
     reg [7:0]   update_position_write;
     reg [1:0]   update_credit_write;
@@ -242,7 +242,7 @@
     wire token_step = (token_match_1 | token_match_2 | token_match_3) & (decode_epoch[0] ^ source_epoch_bit);
 
     // Bank muxes
-    // Symbol bits 63 to 58 and token bits 39 to 36 are never read.
+    // Symbol bits 63 to 58 are never read.
     /* verilator lint_off UNUSEDSIGNAL */
     wire [63:0] symbol_word   = sym_read_data[decode_symbol[9:7] * 64 +: 64];
     wire [63:0] position_word = pos_read_data[decode_slot[9:7] * 64 +: 64];
@@ -260,17 +260,20 @@
     wire        collar_fail = (price_high < {1'b0, reference_price}) | ({1'b0, decode_price} > collar_high);
 
     // Token refill on the read data
-    // The stored count never exceeds the burst, so comparing the refill with
-    // burst minus count gives min(B, T + refill) without a wide sum.
+    // The last epoch is 28 bits: its low 24 in [63:40] and its high four in
+    // [39:36]. An elapsed count of 2^24 epochs or more fills the bucket,
+    // since that much refill exceeds any burst. Below it, the stored count
+    // never exceeds the burst, so comparing the refill with burst minus
+    // count gives min(B, T + refill) without a wide sum.
     wire [15:0] stored_tokens = token_word[15:0];
     wire [15:0] stored_burst  = token_word[31:16];
     wire [3:0]  stored_shift  = token_word[35:32];
-    wire [23:0] stored_epoch  = token_word[63:40];
+    wire [27:0] stored_epoch  = {token_word[39:36], token_word[63:40]};
 
-    wire [23:0] elapsed      = decode_epoch - stored_epoch;
-    wire [39:0] refill       = {16'd0, elapsed} << stored_shift;
+    wire [27:0] elapsed      = decode_epoch - stored_epoch;
+    wire [39:0] refill       = {16'd0, elapsed[23:0]} << stored_shift;
     wire [15:0] token_room   = stored_burst - stored_tokens;
-    wire        refill_fills = (|refill[39:16]) | (refill[15:0] > token_room);
+    wire        refill_fills = (|elapsed[27:24]) | (|refill[39:16]) | (refill[15:0] > token_room);
     wire [15:0] refilled     = refill_fills ? stored_burst : stored_tokens + refill[15:0];
 
     // Stage D register
@@ -394,7 +397,7 @@
 
     wire [15:0] token_count_next = accept ? token_refilled - 16'd1 : token_refilled;
 
-    wire [59:0] token_next = data_config_token ? {data_epoch, data_config_value[35:0]}
+    wire [63:0] token_next = data_config_token ? {data_epoch, data_config_value[35:0]}
                            : {data_epoch, token_shift, token_burst, token_count_next};
 
     wire position_write = data_config_position | accept;
@@ -485,7 +488,10 @@
 
     assign tok_write_enable   = update_token_write | {2{initialization_busy}};
     assign tok_write_address  = initialization_busy ? initialization_address : update_token_index[6:0];
-    assign tok_write_data     = initialization_busy ? 64'd0 : {update_token_value[59:36], 4'd0, update_token_value[35:0]};
+    // U holds the 28-bit epoch above the other fields; the entry keeps the
+    // epoch's low 24 bits in [63:40] and its high four in [39:36].
+    assign tok_write_data     = initialization_busy ? 64'd0
+                              : {update_token_value[59:36], update_token_value[63:60], update_token_value[35:0]};
 
     assign halt_write_enable = update_symbol_writer;
     assign halt_write_symbol = update_symbol_index;
