diff -ruN a/tb/epoch_tb.sv b/tb/epoch_tb.sv
--- a/tb/epoch_tb.sv	2026-12-25 17:54:46.218313295 +0000
+++ b/tb/epoch_tb.sv	2026-12-25 17:56:47.071266543 +0000
@@ -218,15 +218,17 @@
     return count < rule_burst[session] ? count : rule_burst[session];
   endfunction
 
-  // Bucket that the last order or token configuration of a session hands to
-  // that session's messages in the next three cycles. It differs from the
-  // stored entry only after an order rejected for another check, which the
-  // model does not follow, so such a session is no longer checked against it.
-  int     handed_edge [SESSIONS];
-  longint handed_tokens [SESSIONS];
-  longint handed_epoch [SESSIONS];
-  bit     model_behind [SESSIONS];
-  int     handovers = 0;
+  // Every decoded order stores the bucket that it hands to the session's
+  // messages of the next three cycles, so the stored entry gives their refill too.
+
+  // Symbol entries written by the feed
+  parser_fields_t feed_entry [SYMBOLS];
+
+  function automatic parser_fields_t entry_of(input logic [255:0] beat);
+    if (beat[7:0] != TYPE_ORDER || beat[63:48] >= 16'(SYMBOLS))
+      return '0;
+    return feed_entry[beat[63:48]];
+  endfunction
 
   // ---------------------------------------------------------------------------
   // Cases and messages
@@ -311,35 +313,19 @@
     logic [15:8]  reject;
     longint       epoch;
     longint       refill;
-    longint       stored;
     longint       elapsed;
-    longint       handed_elapsed;
     int           session;
 
     epoch = epoch_at(edge_index);
-    reject = model.reasons(beat, 28'(epoch), '0);
+    reject = model.reasons(beat, 28'(epoch), entry_of(beat));
     session = int'(beat[31:16]);
     if (beat[7:0] == TYPE_ORDER && !reject[REASON_MALFORMED] && !reject[REASON_RANGE]) begin
-      stored = refill_from(session, rule_tokens[session], rule_last[session], epoch, elapsed);
-      if (!model_behind[session] && reject[REASON_TOKENS] != (stored == 0))
+      refill = refill_from(session, rule_tokens[session], rule_last[session], epoch, elapsed);
+      if (reject[REASON_TOKENS] != (refill == 0))
         fail($sformatf("model and rule disagree on session %0d at epoch %07h: rule refill %0d, model tokens reason %b",
-                       session, epoch, stored, reject[REASON_TOKENS]));
-      refill = stored;
-      if (edge_index - handed_edge[session] <= 3)
-        refill = refill_from(session, handed_tokens[session], handed_epoch[session], epoch, handed_elapsed);
-      if (refill != stored) begin
-        model_behind[session] = 1;
-        handovers++;
-      end
-      reject[REASON_TOKENS] = refill == 0;
-      handed_tokens[session] = refill;
-      if (reject == 0) begin
-        rule_tokens[session] = refill - 1;
-        rule_last[session] = epoch;
-        handed_tokens[session] = refill - 1;
-      end
-      handed_epoch[session] = epoch;
-      handed_edge[session] = edge_index;
+                       session, epoch, refill, reject[REASON_TOKENS]));
+      rule_tokens[session] = reject == 0 ? refill - 1 : refill;
+      rule_last[session] = epoch;
       if (case_index >= 0) begin
         if (cases[case_index].orders == 0)
           cases[case_index].first_elapsed = elapsed;
@@ -352,9 +338,6 @@
       rule_burst[session] = longint'(beat[95:80]);
       rule_shift[session] = int'(beat[99:96]);
       rule_last[session] = epoch;
-      handed_tokens[session] = rule_tokens[session];
-      handed_epoch[session] = epoch;
-      handed_edge[session] = edge_index;
     end
 
     message = new();
@@ -458,6 +441,57 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Market data, driven and sampled 10 ps ahead of each feed edge
+
+  logic [63:0] feed_words [$];
+  bit          feed_lasts [$];
+  bit          feed_offering = 0;
+  int          feed_taken_edge = -100;
+
+  task automatic feed_step();
+    if (failed || !feed_rst_n)
+      return;
+    if (!feed_offering && feed_words.size() > 0) begin
+      feed_offering = 1;
+      md_tdata = feed_words[0];
+      md_tkeep = 8'hFF;
+      md_tlast = feed_lasts[0];
+    end
+    md_tvalid = feed_offering;
+    if (feed_offering && md_tready === 1'b1) begin
+      void'(feed_words.pop_front());
+      void'(feed_lasts.pop_front());
+      feed_offering = 0;
+      feed_taken_edge = edge_count;
+    end
+  endtask
+
+  always @(negedge feed_clk) begin
+    #(FEED_PERIOD / 2.0 - SAMPLE_AHEAD);
+    feed_step();
+  end
+
+  // A heartbeat goes ahead of the update because the first message after the
+  // feed reset may be discarded.
+  task automatic update_symbol(input int symbol, input logic [31:0] price, input logic [23:0] band);
+    feed_words.push_back(64'(FEED_HEARTBEAT));
+    feed_lasts.push_back(1'b1);
+    feed_words.push_back(update_word0(symbol, 1'b0, price));
+    feed_lasts.push_back(1'b0);
+    feed_words.push_back({40'd0, band});
+    feed_lasts.push_back(1'b1);
+    feed_entry[symbol].price = price;
+    feed_entry[symbol].band = band;
+    feed_entry[symbol].feed_halt = 1'b0;
+  endtask
+
+  // Orders see the update from 24 cycles after its last word
+  task automatic wait_feed();
+    while (feed_words.size() > 0 || feed_offering || edge_count < feed_taken_edge + 32)
+      @(posedge core_clk);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sequencing
 
   task automatic wait_edge(input int target);
@@ -711,9 +745,10 @@
   endtask
 
   // At the counter's own wrap, an order rejected as halted in epoch 2^28-1
-  // since L hands its full bucket to the orders of the next three cycles,
-  // which find the full burst where the stored entry gives none. An order
-  // four cycles after its halted one refills from the stored entry.
+  // since L finds the full burst and stores it with its own epoch. The orders
+  // after the wrap find the full burst, whether they refill from the bucket
+  // handed on within three cycles (session 60) or from the stored entry four
+  // cycles later (session 61).
   task automatic run_handover_wrap();
     int boundary;
     int handed;
@@ -746,6 +781,113 @@
                        i, take_edges[first_take + i], boundary - 3 + i));
   endtask
 
+  // Session 70 is rejected for credit on every order from its token
+  // configuration until 2^28 + 2 epochs later, when its account gets credit.
+  // The rejected orders keep its last epoch recent, so the orders after the
+  // credit find the full burst of 10. Had they written nothing, D would be 2
+  // and only two orders would pass.
+  localparam int PRICED_SYMBOL = 7;
+  localparam int CREDIT_ACCOUNT = 7;
+  localparam logic [31:0] PRICE = 32'd100;
+  localparam longint CREDIT_EPOCH = 64'h100;
+
+  task automatic send_priced(input int case_index, input int count);
+    for (int i = 0; i < count; i++) begin
+      order_counter = order_counter + 32'd3;
+      send(order_beat(1'b0, cases[case_index].session, CREDIT_ACCOUNT, PRICED_SYMBOL, SLOT, PRICE, 32'd1,
+                      order_counter), case_index);
+    end
+  endtask
+
+  task automatic run_credit_wrap();
+    int rejected;
+
+    send(halt_beat(PRICED_SYMBOL, 1'b0, next_tag()), -1);
+    update_symbol(PRICED_SYMBOL, PRICE, 24'd10);
+    wait_idle();
+    wait_feed();
+
+    preset(CREDIT_EPOCH);
+    configure(70, 0, 10, 0);
+    rejected = new_case("credit rejects across the wrap", 70, 64'h800_0000);
+    preset(CREDIT_EPOCH + 64'h800_0000);
+    send_priced(rejected, 2);
+    preset(EPOCH_SPAN - 1);
+    send_priced(rejected, 2);
+    preset(CREDIT_EPOCH + 2);
+    send(credit_beat(CREDIT_ACCOUNT, 64'd100_000, next_tag()), -1);
+    send_priced(rejected, 12);
+    wait_idle();
+  endtask
+
+  // Session 200, in token bank 1, orders symbol 8, which is halted from the
+  // reset, so every order is rejected as halted from its token configuration
+  // until 2^28 + 2 epochs later, when the symbol is released. The orders after
+  // the release find the full burst of 8 stored in epoch 2^28-1. Had the
+  // halted orders written nothing, D would be 2.
+  localparam int HELD_SYMBOL = 8;
+  localparam longint HELD_EPOCH = 64'h400;
+
+  task automatic send_held(input int case_index, input int count);
+    for (int i = 0; i < count; i++) begin
+      order_counter = order_counter + 32'd3;
+      send(order_beat(1'b0, cases[case_index].session, ACCOUNT, HELD_SYMBOL, SLOT, 32'd0, 32'd1, order_counter),
+           case_index);
+    end
+  endtask
+
+  task automatic run_halt_wrap();
+    int held;
+
+    preset(HELD_EPOCH);
+    configure(200, 0, 8, 0);
+    held = new_case("halt rejects across the wrap on bank 1", 200, 64'h800_0000);
+    preset(HELD_EPOCH + 64'h800_0000);
+    send_held(held, 2);
+    preset(EPOCH_SPAN - 1);
+    send_held(held, 2);
+    preset(HELD_EPOCH + 2);
+    send(halt_beat(HELD_SYMBOL, 1'b0, next_tag()), -1);
+    send_held(held, 11);
+    wait_idle();
+  endtask
+
+  // Session 76 sends only malformed and out-of-range orders across the wrap.
+  // They store nothing, so the session is idle under either rule, and its
+  // order 2^28 + 4 epochs after its configuration of 3 tokens finds
+  // min(10, 3 + 4) = 7.
+  localparam longint UNDECODED_EPOCH = 64'h500;
+
+  task automatic send_undecoded(input int case_index);
+    // zero quantity
+    order_counter = order_counter + 32'd3;
+    send(order_beat(1'b0, cases[case_index].session, ACCOUNT, SYMBOL, SLOT, 32'd0, 32'd0, order_counter),
+         case_index);
+    // symbol out of range
+    order_counter = order_counter + 32'd3;
+    send(order_beat(1'b0, cases[case_index].session, ACCOUNT, SYMBOLS, SLOT, 32'd0, 32'd1, order_counter),
+         case_index);
+    // account out of range
+    order_counter = order_counter + 32'd3;
+    send(order_beat(1'b0, cases[case_index].session, ACCOUNTS, SYMBOL, SLOT, 32'd0, 32'd1, order_counter),
+         case_index);
+  endtask
+
+  task automatic run_undecoded_wrap();
+    int undecoded;
+
+    preset(UNDECODED_EPOCH);
+    configure(76, 3, 10, 0);
+    undecoded = new_case("only malformed and out of range across the wrap", 76, 4);
+    preset(UNDECODED_EPOCH + 64'h800_0000);
+    send_undecoded(undecoded);
+    preset(EPOCH_SPAN - 1);
+    send_undecoded(undecoded);
+    preset(UNDECODED_EPOCH + 4);
+    send_orders(undecoded, 10);
+    wait_idle();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run
 
@@ -757,11 +899,9 @@
       rule_burst[s] = 0;
       rule_shift[s] = 0;
       rule_last[s] = 0;
-      handed_edge[s] = -100;
-      handed_tokens[s] = 0;
-      handed_epoch[s] = 0;
-      model_behind[s] = 0;
     end
+    for (int s = 0; s < SYMBOLS; s++)
+      feed_entry[s] = '0;
 
     #(100.0);
     core_rst_n = 1'b1;
@@ -784,6 +924,9 @@
     run_bank_1_high_bits();
     run_shared_address();
     run_handover_wrap();
+    run_credit_wrap();
+    run_halt_wrap();
+    run_undecoded_wrap();
     repeat (100)
       @(posedge core_clk);
 
@@ -798,8 +941,6 @@
     end
     $display("epoch bench: counter %0d bits, %0d messages, %0d records, %0d orders accepted by the rule, %0d egress packets, %0d edges",
              COUNTER_BITS, messages_taken, records_seen, orders_accepted, packets_seen, edge_count);
-    $display("epoch bench: %0d of the orders refilled from a handed bucket that differs from the stored entry",
-             handovers);
     foreach (cases[i])
       if (cases[i].first_elapsed != cases[i].intended)
         fail($sformatf("case %s: the first order saw D = %07h, not the intended %07h", cases[i].name,
