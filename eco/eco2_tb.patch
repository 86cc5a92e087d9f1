diff -ruN a/tb/epoch_tb.sv b/tb/epoch_tb.sv
--- a/tb/epoch_tb.sv	2026-12-25 21:03:39.255388651 +0000
+++ b/tb/epoch_tb.sv	2026-12-25 21:06:08.788215166 +0000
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
@@ -240,6 +242,10 @@
     int     expected_accepted = 0;
     int     accepted = 0;
     int     mismatches = 0;
+    // reason of the case's rejects, where set; a reject for the tokens alone is also allowed
+    logic [15:8] reason = '0;
+    int     reasons_meant = 0;
+    int     reasons_seen = 0;
   endclass
 
   class taken_message;
@@ -272,6 +278,13 @@
     return 32'(tag_counter);
   endfunction
 
+  function automatic logic [15:8] reason_bit(input int reason);
+    logic [15:8] bits;
+    bits = '0;
+    bits[reason] = 1'b1;
+    return bits;
+  endfunction
+
   function automatic int new_case(input string name, input int session, input longint intended);
     order_case item;
     item = new();
@@ -291,6 +304,12 @@
     send(tokens_beat(session, 16'(tokens), 16'(burst), 4'(shift), next_tag()), -1);
   endtask
 
+  // An order meant to be rejected for its case's reason
+  task automatic send_rejected(input logic [255:0] beat, input int case_index);
+    cases[case_index].reasons_meant++;
+    send(beat, case_index);
+  endtask
+
   task automatic send_orders(input int case_index, input int count);
     for (int i = 0; i < count; i++) begin
       order_counter = order_counter + 32'd3;
@@ -311,35 +330,19 @@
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
@@ -352,9 +355,14 @@
       rule_burst[session] = longint'(beat[95:80]);
       rule_shift[session] = int'(beat[99:96]);
       rule_last[session] = epoch;
-      handed_tokens[session] = rule_tokens[session];
-      handed_epoch[session] = epoch;
-      handed_edge[session] = edge_index;
+    end
+
+    if (case_index >= 0 && cases[case_index].reason != 0 && reject != 0) begin
+      if (reject != cases[case_index].reason && reject != reason_bit(REASON_TOKENS))
+        fail($sformatf("case %s: an order rejected for %b, not for the case's reason or the tokens alone",
+                       cases[case_index].name, reject));
+      if (reject == cases[case_index].reason)
+        cases[case_index].reasons_seen++;
     end
 
     message = new();
@@ -458,6 +466,57 @@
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
+  task automatic update_symbol(input int symbol, input logic halt, input logic [31:0] price, input logic [23:0] band);
+    feed_words.push_back(64'(FEED_HEARTBEAT));
+    feed_lasts.push_back(1'b1);
+    feed_words.push_back(update_word0(symbol, halt, price));
+    feed_lasts.push_back(1'b0);
+    feed_words.push_back({40'd0, band});
+    feed_lasts.push_back(1'b1);
+    feed_entry[symbol].price = price;
+    feed_entry[symbol].band = band;
+    feed_entry[symbol].feed_halt = halt;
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
@@ -711,9 +770,10 @@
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
@@ -746,6 +806,343 @@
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
+    update_symbol(PRICED_SYMBOL, 1'b0, PRICE, 24'd10);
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
+  // ---------------------------------------------------------------------------
+  // Reject reasons across the wrap
+
+  // Symbol 10 is open at 100 with a band of 10, symbol 11 the same but halted
+  // by the feed, and symbol 12 open at 100 until the feed moves it. Account 9
+  // has credit and account 10 none. Slots 8 and 9 have no headroom.
+  localparam int MARKET_SYMBOL = 10;
+  localparam int FEED_HALTED_SYMBOL = 11;
+  localparam int MOVING_SYMBOL = 12;
+  localparam int FUNDED_ACCOUNT = 9;
+  localparam int EMPTY_ACCOUNT = 10;
+  localparam int RAISED_SLOT = 8;
+  localparam int BARE_SLOT = 9;
+  localparam logic [31:0] MARKET_PRICE = 32'd100;
+  localparam logic [31:0] OUTSIDE_PRICE = 32'd150;
+  localparam logic [23:0] MARKET_BAND = 24'd10;
+
+  task automatic open_market();
+    send(halt_beat(MARKET_SYMBOL, 1'b0, next_tag()), -1);
+    send(halt_beat(FEED_HALTED_SYMBOL, 1'b0, next_tag()), -1);
+    send(halt_beat(MOVING_SYMBOL, 1'b0, next_tag()), -1);
+    send(credit_beat(FUNDED_ACCOUNT, 64'd1_000_000, next_tag()), -1);
+    send(credit_beat(EMPTY_ACCOUNT, 64'd0, next_tag()), -1);
+    send(headroom_beat(RAISED_SLOT, 32'd0, 32'd0, next_tag()), -1);
+    send(headroom_beat(BARE_SLOT, 32'd0, 32'd0, next_tag()), -1);
+    update_symbol(MARKET_SYMBOL, 1'b0, MARKET_PRICE, MARKET_BAND);
+    update_symbol(FEED_HALTED_SYMBOL, 1'b1, MARKET_PRICE, MARKET_BAND);
+    update_symbol(MOVING_SYMBOL, 1'b0, MARKET_PRICE, MARKET_BAND);
+    wait_idle();
+    wait_feed();
+  endtask
+
+  function automatic logic [255:0] market_beat(input int session, input int account, input int symbol, input int slot,
+                                               input logic [31:0] price);
+    order_counter = order_counter + 32'd3;
+    return order_beat(1'b0, session, account, symbol, slot, price, 32'd1, order_counter);
+  endfunction
+
+  // An order that passes every check but the tokens
+  function automatic logic [255:0] passing_beat(input int session);
+    return market_beat(session, FUNDED_ACCOUNT, MARKET_SYMBOL, SLOT, MARKET_PRICE);
+  endfunction
+
+  task automatic send_passing(input int case_index, input int count);
+    for (int i = 0; i < count; i++)
+      send(passing_beat(cases[case_index].session), case_index);
+  endtask
+
+  // Session 71 buys on slot 8, which has no long headroom, so every order is
+  // rejected for headroom from its token configuration until 2^28 + 2 epochs
+  // later, when the slot gets headroom. The orders after that find the full
+  // burst of 10 stored in epoch 2^28-1. Had the rejected orders written
+  // nothing, D would be 2.
+  localparam longint HEADROOM_EPOCH = 64'h600;
+
+  task automatic run_headroom_wrap();
+    int rejected;
+
+    preset(HEADROOM_EPOCH);
+    configure(71, 0, 10, 0);
+    rejected = new_case("headroom rejects across the wrap", 71, 64'h800_0000);
+    cases[rejected].reason = reason_bit(REASON_HEADROOM);
+    preset(HEADROOM_EPOCH + 64'h800_0000);
+    repeat (2)
+      send_rejected(market_beat(71, FUNDED_ACCOUNT, MARKET_SYMBOL, RAISED_SLOT, MARKET_PRICE), rejected);
+    preset(EPOCH_SPAN - 1);
+    repeat (2)
+      send_rejected(market_beat(71, FUNDED_ACCOUNT, MARKET_SYMBOL, RAISED_SLOT, MARKET_PRICE), rejected);
+    preset(HEADROOM_EPOCH + 2);
+    send(headroom_beat(RAISED_SLOT, 32'd1000, 32'd1000, next_tag()), -1);
+    repeat (12)
+      send(market_beat(71, FUNDED_ACCOUNT, MARKET_SYMBOL, RAISED_SLOT, MARKET_PRICE), rejected);
+    wait_idle();
+  endtask
+
+  // Session 72 orders symbol 12 at 150 while the feed holds it at 100 with a
+  // band of 10, so every order is rejected for the collar until 2^28 + 2
+  // epochs after its token configuration, when the feed moves the price to
+  // 150. The orders after the move find the full burst of 10 stored in epoch
+  // 2^28-1. Had the rejected orders written nothing, D would be 2.
+  localparam longint COLLAR_EPOCH = 64'h700;
+
+  task automatic run_collar_wrap();
+    int rejected;
+
+    preset(COLLAR_EPOCH);
+    configure(72, 0, 10, 0);
+    rejected = new_case("collar rejects across the wrap", 72, 64'h800_0000);
+    cases[rejected].reason = reason_bit(REASON_COLLAR);
+    preset(COLLAR_EPOCH + 64'h800_0000);
+    repeat (2)
+      send_rejected(market_beat(72, FUNDED_ACCOUNT, MOVING_SYMBOL, SLOT, OUTSIDE_PRICE), rejected);
+    preset(EPOCH_SPAN - 1);
+    repeat (2)
+      send_rejected(market_beat(72, FUNDED_ACCOUNT, MOVING_SYMBOL, SLOT, OUTSIDE_PRICE), rejected);
+    preset(COLLAR_EPOCH + 2);
+    update_symbol(MOVING_SYMBOL, 1'b0, OUTSIDE_PRICE, MARKET_BAND);
+    wait_feed();
+    repeat (12)
+      send(market_beat(72, FUNDED_ACCOUNT, MOVING_SYMBOL, SLOT, OUTSIDE_PRICE), rejected);
+    wait_idle();
+  endtask
+
+  // Each reason that rejects a decoded order, on each token bank, and orders
+  // that fail decoding on bank 1. Session 80 + k is in bank 0 and 208 + k in
+  // bank 1 at the same table address, and each is configured with an empty
+  // bucket of burst 4 in REASON_EPOCH. Their orders 2^27 epochs later and in
+  // epoch 2^28-1 are rejected for the session's reason, a tokens session's
+  // once it has used the full bucket. So four orders pass in REASON_EPOCH + 2,
+  // where D from the configuration would give two. A reject in the epoch
+  // after stores its count of 1 unchanged with its own epoch, and the next
+  // epoch finds 2 tokens: 1 had the reject taken a token, 3 had it kept the
+  // older epoch. A tokens reject stores the empty bucket that it found.
+  // Session 214's orders at the wrap fail decoding and store nothing, so it
+  // finds 2 tokens in REASON_EPOCH + 2 under either rule.
+  localparam longint REASON_EPOCH = 64'h800;
+  localparam int BY_CONFIGURATION_HALT = 0;
+  localparam int BY_FEED_HALT = 1;
+  localparam int BY_COLLAR = 2;
+  localparam int BY_HEADROOM = 3;
+  localparam int BY_CREDIT = 4;
+  localparam int BY_TOKENS = 5;
+  localparam int CHECKS = 6;
+
+  function automatic string check_name(input int check);
+    case (check)
+      BY_CONFIGURATION_HALT: return "configuration halt";
+      BY_FEED_HALT: return "feed halt";
+      BY_COLLAR: return "collar";
+      BY_HEADROOM: return "headroom";
+      BY_CREDIT: return "credit";
+      default: return "tokens";
+    endcase
+  endfunction
+
+  function automatic int check_reason(input int check);
+    case (check)
+      BY_CONFIGURATION_HALT, BY_FEED_HALT: return REASON_HALTED;
+      BY_COLLAR: return REASON_COLLAR;
+      BY_HEADROOM: return REASON_HEADROOM;
+      BY_CREDIT: return REASON_CREDIT;
+      default: return REASON_TOKENS;
+    endcase
+  endfunction
+
+  // An order that the given check alone rejects, for every check but the
+  // tokens. The configuration halt's symbol has no feed price, so its orders
+  // are at 0 to pass the collar.
+  function automatic logic [255:0] failing_beat(input int session, input int check);
+    case (check)
+      BY_CONFIGURATION_HALT: return market_beat(session, FUNDED_ACCOUNT, HALTED_SYMBOL, SLOT, 32'd0);
+      BY_FEED_HALT: return market_beat(session, FUNDED_ACCOUNT, FEED_HALTED_SYMBOL, SLOT, MARKET_PRICE);
+      BY_COLLAR: return market_beat(session, FUNDED_ACCOUNT, MARKET_SYMBOL, SLOT, OUTSIDE_PRICE);
+      BY_HEADROOM: return market_beat(session, FUNDED_ACCOUNT, MARKET_SYMBOL, BARE_SLOT, MARKET_PRICE);
+      default: return market_beat(session, EMPTY_ACCOUNT, MARKET_SYMBOL, SLOT, MARKET_PRICE);
+    endcase
+  endfunction
+
+  // COUNT orders that the check rejects, or for the tokens the FOUND tokens
+  // of the bucket and one order more
+  task automatic send_check_rejects(input int case_index, input int check, input int count, input int found);
+    int session;
+    session = cases[case_index].session;
+    if (check == BY_TOKENS) begin
+      send_passing(case_index, found);
+      send_rejected(passing_beat(session), case_index);
+    end else begin
+      for (int i = 0; i < count; i++)
+        send_rejected(failing_beat(session, check), case_index);
+    end
+  endtask
+
+  task automatic run_reasons_by_bank();
+    int checked [CHECKS][2];
+    int undecoded;
+    int session;
+
+    preset(REASON_EPOCH);
+    for (int check = 0; check < CHECKS; check++)
+      for (int bank = 0; bank < 2; bank++) begin
+        session = 80 + 128 * bank + check;
+        configure(session, 0, 4, 0);
+        checked[check][bank] = new_case($sformatf("%s rejects on bank %0d", check_name(check), bank), session,
+                                        64'h800_0000);
+        cases[checked[check][bank]].reason = reason_bit(check_reason(check));
+      end
+    configure(214, 0, 4, 0);
+    undecoded = new_case("only malformed and out of range on bank 1", 214, 2);
+
+    // rejects on both sides of the wrap, each finding the full bucket
+    preset(REASON_EPOCH + 64'h800_0000);
+    for (int check = 0; check < CHECKS; check++)
+      for (int bank = 0; bank < 2; bank++)
+        send_check_rejects(checked[check][bank], check, 2, 4);
+    send_undecoded(undecoded);
+    preset(EPOCH_SPAN - 1);
+    for (int check = 0; check < CHECKS; check++)
+      for (int bank = 0; bank < 2; bank++)
+        send_check_rejects(checked[check][bank], check, 2, 4);
+    send_undecoded(undecoded);
+
+    // full bucket after the wrap
+    preset(REASON_EPOCH + 2);
+    for (int check = 0; check < CHECKS; check++)
+      for (int bank = 0; bank < 2; bank++)
+        if (check == BY_TOKENS)
+          send_check_rejects(checked[check][bank], check, 0, 4);
+        else
+          send_passing(checked[check][bank], 4);
+    send_passing(undecoded, 4);
+
+    // one reject that stores a count of 1
+    preset(REASON_EPOCH + 3);
+    for (int check = 0; check < CHECKS; check++)
+      for (int bank = 0; bank < 2; bank++)
+        send_check_rejects(checked[check][bank], check, 1, 1);
+    send_undecoded(undecoded);
+
+    // the stored count refilled by one epoch
+    preset(REASON_EPOCH + 4);
+    for (int check = 0; check < CHECKS; check++)
+      for (int bank = 0; bank < 2; bank++)
+        if (check == BY_TOKENS)
+          send_check_rejects(checked[check][bank], check, 0, 1);
+        else
+          send_passing(checked[check][bank], 3);
+    send_passing(undecoded, 3);
+    wait_idle();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run
 
@@ -757,11 +1154,9 @@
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
@@ -784,6 +1179,13 @@
     run_bank_1_high_bits();
     run_shared_address();
     run_handover_wrap();
+    run_credit_wrap();
+    run_halt_wrap();
+    run_undecoded_wrap();
+    open_market();
+    run_headroom_wrap();
+    run_collar_wrap();
+    run_reasons_by_bank();
     repeat (100)
       @(posedge core_clk);
 
@@ -798,12 +1200,14 @@
     end
     $display("epoch bench: counter %0d bits, %0d messages, %0d records, %0d orders accepted by the rule, %0d egress packets, %0d edges",
              COUNTER_BITS, messages_taken, records_seen, orders_accepted, packets_seen, edge_count);
-    $display("epoch bench: %0d of the orders refilled from a handed bucket that differs from the stored entry",
-             handovers);
     foreach (cases[i])
       if (cases[i].first_elapsed != cases[i].intended)
         fail($sformatf("case %s: the first order saw D = %07h, not the intended %07h", cases[i].name,
                        cases[i].first_elapsed, cases[i].intended));
+    foreach (cases[i])
+      if (cases[i].reason != 0 && cases[i].reasons_seen != cases[i].reasons_meant)
+        fail($sformatf("case %s: %0d orders rejected for its reason, not the %0d meant", cases[i].name,
+                       cases[i].reasons_seen, cases[i].reasons_meant));
     if (mismatches > 0)
       fail($sformatf("%0d records differ from the rule", mismatches));
     if (packets_seen != orders_accepted)
