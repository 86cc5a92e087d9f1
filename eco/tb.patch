diff -ruN a/tb/beaune_ptr_tb.sv b/tb/beaune_ptr_tb.sv
--- a/tb/beaune_ptr_tb.sv	2026-12-24 17:24:19.693273641 +0000
+++ b/tb/beaune_ptr_tb.sv	2026-12-24 17:24:19.698602844 +0000
@@ -189,7 +189,7 @@
     int           backlog_edge;
     int           feed_generation;
     real          time_ns;
-    logic [23:0]  epoch;
+    logic [27:0]  epoch;
   endclass
 
   typedef struct packed {
@@ -254,15 +254,15 @@
   // configuration then order, order then configuration), distance
   int           pair_hits [4][3][5];
 
-  function automatic logic [23:0] epoch_of(int edge_index);
+  function automatic logic [27:0] epoch_of(int edge_index);
     int elapsed;
     elapsed = edge_index - ready_edge;
-    return 24'(elapsed / 256);
+    return 28'(elapsed / 256);
   endfunction
 
   function automatic bit well_formed(input logic [255:0] beat);
     logic [15:8] reject;
-    reject = model.reasons(beat, 24'd0, '0);
+    reject = model.reasons(beat, 28'd0, '0);
     return known_type(beat[7:0]) && !reject[REASON_MALFORMED] && !reject[REASON_RANGE];
   endfunction
 
diff -ruN a/tb/epoch_tb.sv b/tb/epoch_tb.sv
--- a/tb/epoch_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/epoch_tb.sv	2026-12-24 17:26:18.145633228 +0000
@@ -0,0 +1,820 @@
+// Directed testbench of the token refill near 2^24 and 2^28 epochs
+
+`timescale 1ns/1ps
+`include "beaune_ptr_config.vh"
+
+// The epoch counter is preset through a hierarchical reference, which the
+// main testbench may not use. EPOCH_GATES selects the flat netlist's flop
+// names, and EPOCH_COUNTER_24 the 24-bit counter of release 1.1.
+module epoch_tb;
+  import ptr_model_pkg::*;
+
+  localparam int CHAINS = `BEAUNE_SCAN_CHAINS;
+`ifdef EPOCH_COUNTER_24
+  localparam int COUNTER_BITS = 24;
+`else
+  localparam int COUNTER_BITS = 28;
+`endif
+  localparam longint EPOCH_SPAN = 64'h1000_0000;
+  localparam longint FILL_EPOCHS = 64'h100_0000;
+  localparam real CORE_PERIOD = 1.0;
+  localparam real FEED_PERIOD = 2.56;
+  localparam real SAMPLE_AHEAD = 0.01;
+  localparam int PRESET_PHASE = 16;
+  localparam int RECORD_LIMIT = 40;
+  localparam int SYMBOL = 5;
+  localparam int HALTED_SYMBOL = 6;
+  localparam int SLOT = 5;
+  localparam int ACCOUNT = 5;
+
+  // Clocks, resets and ports
+  logic              core_clk = 1'b0;
+  logic              feed_clk = 1'b0;
+  logic              core_rst_n = 1'b0;
+  logic              feed_rst_n = 1'b0;
+  logic [255:0]      ord_tdata = '0;
+  logic              ord_tvalid = 1'b0;
+  wire               ord_tready;
+  wire [63:0]        ack_data;
+  wire               ack_valid;
+  logic              ack_ready = 1'b1;
+  logic [63:0]       md_tdata = '0;
+  logic [7:0]        md_tkeep = '0;
+  logic              md_tlast = 1'b0;
+  logic              md_tvalid = 1'b0;
+  wire               md_tready;
+  wire [255:0]       tx_tdata;
+  wire [31:0]        tx_tkeep;
+  wire               tx_tlast;
+  wire               tx_tvalid;
+  logic              tx_tready = 1'b1;
+  logic              test_mode = 1'b0;
+  logic              scan_en = 1'b0;
+  logic [CHAINS-1:0] scan_in = '0;
+  wire [CHAINS-1:0]  scan_out;
+
+  beaune_ptr dut (
+    .core_clk   (core_clk),
+    .core_rst_n (core_rst_n),
+    .feed_clk   (feed_clk),
+    .feed_rst_n (feed_rst_n),
+    .ord_tdata  (ord_tdata),
+    .ord_tvalid (ord_tvalid),
+    .ord_tready (ord_tready),
+    .ack_data   (ack_data),
+    .ack_valid  (ack_valid),
+    .ack_ready  (ack_ready),
+    .md_tdata   (md_tdata),
+    .md_tkeep   (md_tkeep),
+    .md_tlast   (md_tlast),
+    .md_tvalid  (md_tvalid),
+    .md_tready  (md_tready),
+    .tx_tdata   (tx_tdata),
+    .tx_tkeep   (tx_tkeep),
+    .tx_tlast   (tx_tlast),
+    .tx_tvalid  (tx_tvalid),
+    .tx_tready  (tx_tready),
+    .test_mode  (test_mode),
+    .scan_en    (scan_en),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+  always #(FEED_PERIOD / 2.0) feed_clk = ~feed_clk;
+
+  // Failure that stops the run
+  bit failed = 0;
+
+  task automatic fail(input string reason);
+    if (!failed) begin
+      $display("BENCH FAIL time=%0.3f ns: %s", $realtime, reason);
+      $error("bench failed");
+    end
+    failed = 1;
+    $finish;
+    forever
+      #(1000.0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Epoch counter preset
+
+  // In a netlist each flop's D pin is forced over one rising edge, so the flop
+  // loads the value. On the RTL the register is written directly, because a
+  // released register went back to its value under the force in the RTL
+  // simulation. The preset edge is never one at which the counter advances.
+  logic [27:0] preset_bits = '0;
+
+  task automatic load_counter();
+`ifdef EPOCH_GATES
+    force dut.\u_order_path.u_ingress.epoch_count[0]$_DFFE_PP_ .D = preset_bits[0];
+    force dut.\u_order_path.u_ingress.epoch_count[1]$_DFFE_PP_ .D = preset_bits[1];
+    force dut.\u_order_path.u_ingress.epoch_count[2]$_DFFE_PP_ .D = preset_bits[2];
+    force dut.\u_order_path.u_ingress.epoch_count[3]$_DFFE_PP_ .D = preset_bits[3];
+    force dut.\u_order_path.u_ingress.epoch_count[4]$_DFFE_PP_ .D = preset_bits[4];
+    force dut.\u_order_path.u_ingress.epoch_count[5]$_DFFE_PP_ .D = preset_bits[5];
+    force dut.\u_order_path.u_ingress.epoch_count[6]$_DFFE_PP_ .D = preset_bits[6];
+    force dut.\u_order_path.u_ingress.epoch_count[7]$_DFFE_PP_ .D = preset_bits[7];
+    force dut.\u_order_path.u_ingress.epoch_count[8]$_DFFE_PP_ .D = preset_bits[8];
+    force dut.\u_order_path.u_ingress.epoch_count[9]$_DFFE_PP_ .D = preset_bits[9];
+    force dut.\u_order_path.u_ingress.epoch_count[10]$_DFFE_PP_ .D = preset_bits[10];
+    force dut.\u_order_path.u_ingress.epoch_count[11]$_DFFE_PP_ .D = preset_bits[11];
+    force dut.\u_order_path.u_ingress.epoch_count[12]$_DFFE_PP_ .D = preset_bits[12];
+    force dut.\u_order_path.u_ingress.epoch_count[13]$_DFFE_PP_ .D = preset_bits[13];
+    force dut.\u_order_path.u_ingress.epoch_count[14]$_DFFE_PP_ .D = preset_bits[14];
+    force dut.\u_order_path.u_ingress.epoch_count[15]$_DFFE_PP_ .D = preset_bits[15];
+    force dut.\u_order_path.u_ingress.epoch_count[16]$_DFFE_PP_ .D = preset_bits[16];
+    force dut.\u_order_path.u_ingress.epoch_count[17]$_DFFE_PP_ .D = preset_bits[17];
+    force dut.\u_order_path.u_ingress.epoch_count[18]$_DFFE_PP_ .D = preset_bits[18];
+    force dut.\u_order_path.u_ingress.epoch_count[19]$_DFFE_PP_ .D = preset_bits[19];
+    force dut.\u_order_path.u_ingress.epoch_count[20]$_DFFE_PP_ .D = preset_bits[20];
+    force dut.\u_order_path.u_ingress.epoch_count[21]$_DFFE_PP_ .D = preset_bits[21];
+    force dut.\u_order_path.u_ingress.epoch_count[22]$_DFFE_PP_ .D = preset_bits[22];
+    force dut.\u_order_path.u_ingress.epoch_count[23]$_DFFE_PP_ .D = preset_bits[23];
+`ifndef EPOCH_COUNTER_24
+    force dut.\u_order_path.u_ingress.epoch_count[24]$_DFFE_PP_ .D = preset_bits[24];
+    force dut.\u_order_path.u_ingress.epoch_count[25]$_DFFE_PP_ .D = preset_bits[25];
+    force dut.\u_order_path.u_ingress.epoch_count[26]$_DFFE_PP_ .D = preset_bits[26];
+    force dut.\u_order_path.u_ingress.epoch_count[27]$_DFFE_PP_ .D = preset_bits[27];
+`endif
+`else
+    dut.u_order_path.u_ingress.epoch_count = preset_bits[COUNTER_BITS-1:0];
+`endif
+  endtask
+
+  task automatic release_counter();
+`ifdef EPOCH_GATES
+    release dut.\u_order_path.u_ingress.epoch_count[0]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[1]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[2]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[3]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[4]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[5]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[6]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[7]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[8]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[9]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[10]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[11]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[12]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[13]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[14]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[15]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[16]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[17]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[18]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[19]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[20]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[21]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[22]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[23]$_DFFE_PP_ .D;
+`ifndef EPOCH_COUNTER_24
+    release dut.\u_order_path.u_ingress.epoch_count[24]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[25]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[26]$_DFFE_PP_ .D;
+    release dut.\u_order_path.u_ingress.epoch_count[27]$_DFFE_PP_ .D;
+`endif
+`endif
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Expected epochs and token counts
+
+  // E(n) counts 256-edge slots from the first ready edge n0. A preset at edge
+  // p sets the count to its value from p on, so later epochs follow from p.
+  int     edge_count = 0;
+  int     ready_edge = -1;
+  longint preset_value = 0;
+  longint preset_slot = 0;
+  bit     preset_request = 0;
+  bit     preset_holding = 0;
+
+  function automatic longint wrap(input longint value);
+    return ((value % EPOCH_SPAN) + EPOCH_SPAN) % EPOCH_SPAN;
+  endfunction
+
+  function automatic longint epoch_at(input int edge_index);
+    return wrap(preset_value + longint'((edge_index - ready_edge) / 256) - preset_slot);
+  endfunction
+
+  function automatic int phase_of(input int edge_index);
+    return (edge_index - ready_edge) % 256;
+  endfunction
+
+  // The rule in exact integers, kept apart from the reference model so that each checks the other
+  longint rule_tokens [SESSIONS];
+  longint rule_burst [SESSIONS];
+  int     rule_shift [SESSIONS];
+  longint rule_last [SESSIONS];
+
+  function automatic longint refill_from(input int session, input longint tokens, input longint last,
+                                         input longint epoch, output longint elapsed);
+    longint count;
+    elapsed = wrap(epoch - last);
+    if (elapsed >= FILL_EPOCHS)
+      return rule_burst[session];
+    count = tokens + (elapsed << rule_shift[session]);
+    return count < rule_burst[session] ? count : rule_burst[session];
+  endfunction
+
+  // Bucket that the last order or token configuration of a session hands to
+  // that session's messages in the next three cycles. It differs from the
+  // stored entry only after an order rejected for another check, which the
+  // model does not follow, so such a session is no longer checked against it.
+  int     handed_edge [SESSIONS];
+  longint handed_tokens [SESSIONS];
+  longint handed_epoch [SESSIONS];
+  bit     model_behind [SESSIONS];
+  int     handovers = 0;
+
+  // ---------------------------------------------------------------------------
+  // Cases and messages
+
+  class order_case;
+    string  name;
+    int     session;
+    longint intended;
+    longint first_elapsed = -1;
+    int     orders = 0;
+    int     expected_accepted = 0;
+    int     accepted = 0;
+    int     mismatches = 0;
+  endclass
+
+  class taken_message;
+    logic [63:0] expected;
+    int          edge_index;
+    longint      epoch;
+    int          case_index;
+  endclass
+
+  order_case    cases [$];
+  logic [255:0] beat_queue [$];
+  int           case_queue [$];
+  taken_message outstanding [$];
+  int           take_edges [$];
+  bit           offering = 0;
+  int           last_take = -100;
+  int           messages_taken = 0;
+  int           records_seen = 0;
+  int           mismatches = 0;
+  int           orders_accepted = 0;
+  int           packets_seen = 0;
+  ptr_model     model;
+  bit           trace = 0;
+
+  int          tag_counter = 100;
+  logic [31:0] order_counter = 32'd5000;
+
+  function automatic logic [31:0] next_tag();
+    tag_counter++;
+    return 32'(tag_counter);
+  endfunction
+
+  function automatic int new_case(input string name, input int session, input longint intended);
+    order_case item;
+    item = new();
+    item.name = name;
+    item.session = session;
+    item.intended = intended;
+    cases.push_back(item);
+    return cases.size() - 1;
+  endfunction
+
+  task automatic send(input logic [255:0] beat, input int case_index);
+    beat_queue.push_back(beat);
+    case_queue.push_back(case_index);
+  endtask
+
+  task automatic configure(input int session, input int tokens, input int burst, input int shift);
+    send(tokens_beat(session, 16'(tokens), 16'(burst), 4'(shift), next_tag()), -1);
+  endtask
+
+  task automatic send_orders(input int case_index, input int count);
+    for (int i = 0; i < count; i++) begin
+      order_counter = order_counter + 32'd3;
+      send(order_beat(1'b0, cases[case_index].session, ACCOUNT, SYMBOL, SLOT, 32'd0, 32'd1, order_counter),
+           case_index);
+    end
+  endtask
+
+  task automatic send_halted(input int case_index);
+    order_counter = order_counter + 32'd3;
+    send(order_beat(1'b0, cases[case_index].session, ACCOUNT, HALTED_SYMBOL, SLOT, 32'd0, 32'd1, order_counter),
+         case_index);
+  endtask
+
+  // A message taken at edge k: predict its record from the model and check the tokens reason by the rule
+  task automatic take(input logic [255:0] beat, input int case_index, input int edge_index);
+    taken_message message;
+    logic [15:8]  reject;
+    longint       epoch;
+    longint       refill;
+    longint       stored;
+    longint       elapsed;
+    longint       handed_elapsed;
+    int           session;
+
+    epoch = epoch_at(edge_index);
+    reject = model.reasons(beat, 28'(epoch), '0);
+    session = int'(beat[31:16]);
+    if (beat[7:0] == TYPE_ORDER && !reject[REASON_MALFORMED] && !reject[REASON_RANGE]) begin
+      stored = refill_from(session, rule_tokens[session], rule_last[session], epoch, elapsed);
+      if (!model_behind[session] && reject[REASON_TOKENS] != (stored == 0))
+        fail($sformatf("model and rule disagree on session %0d at epoch %07h: rule refill %0d, model tokens reason %b",
+                       session, epoch, stored, reject[REASON_TOKENS]));
+      refill = stored;
+      if (edge_index - handed_edge[session] <= 3)
+        refill = refill_from(session, handed_tokens[session], handed_epoch[session], epoch, handed_elapsed);
+      if (refill != stored) begin
+        model_behind[session] = 1;
+        handovers++;
+      end
+      reject[REASON_TOKENS] = refill == 0;
+      handed_tokens[session] = refill;
+      if (reject == 0) begin
+        rule_tokens[session] = refill - 1;
+        rule_last[session] = epoch;
+        handed_tokens[session] = refill - 1;
+      end
+      handed_epoch[session] = epoch;
+      handed_edge[session] = edge_index;
+      if (case_index >= 0) begin
+        if (cases[case_index].orders == 0)
+          cases[case_index].first_elapsed = elapsed;
+        cases[case_index].orders++;
+        if (reject == 0)
+          cases[case_index].expected_accepted++;
+      end
+    end else if (beat[7:0] == TYPE_TOKENS && reject == 0) begin
+      rule_tokens[session] = longint'(beat[79:64]);
+      rule_burst[session] = longint'(beat[95:80]);
+      rule_shift[session] = int'(beat[99:96]);
+      rule_last[session] = epoch;
+      handed_tokens[session] = rule_tokens[session];
+      handed_epoch[session] = epoch;
+      handed_edge[session] = edge_index;
+    end
+
+    message = new();
+    message.expected = model.record(beat, reject);
+    message.edge_index = edge_index;
+    message.epoch = epoch;
+    message.case_index = case_index;
+    if (model.apply(beat, 28'(epoch), reject))
+      orders_accepted++;
+    outstanding.push_back(message);
+`ifndef EPOCH_GATES
+    if (trace)
+      $display("trace take %0d epoch %07h counter %07h beat %h reject %b", edge_index, epoch,
+               dut.u_order_path.u_ingress.epoch_count, beat[191:0], reject);
+`endif
+    take_edges.push_back(edge_index);
+    messages_taken++;
+    last_take = edge_index;
+  endtask
+
+  task automatic check_record(input logic [63:0] seen);
+    taken_message message;
+    if (outstanding.size() == 0)
+      fail($sformatf("record %016h with no message outstanding", seen));
+    if ($isunknown(seen))
+      fail($sformatf("record %016h has unknown bits", seen));
+    message = outstanding.pop_front();
+    records_seen++;
+    if (trace)
+      $display("trace record %0d %h expected %h", edge_count, seen, message.expected);
+    if (message.case_index >= 0 && seen[15:8] == 8'd0)
+      cases[message.case_index].accepted++;
+    if (seen !== message.expected) begin
+      mismatches++;
+      if (message.case_index >= 0)
+        cases[message.case_index].mismatches++;
+      if (mismatches <= 20)
+        $display("mismatch: message taken at edge %0d in epoch %07h (%s): expected %016h, seen %016h",
+                 message.edge_index, message.epoch,
+                 message.case_index >= 0 ? cases[message.case_index].name : "configuration",
+                 message.expected, seen);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // One core edge, driven and sampled 10 ps ahead of it
+
+  task automatic core_step();
+    if (failed)
+      return;
+    edge_count++;
+
+    // preset over this edge, release before the next
+    if (preset_request) begin
+      load_counter();
+      preset_request = 0;
+      preset_holding = 1;
+      preset_value = longint'(preset_bits);
+      preset_slot = longint'((edge_count - ready_edge) / 256);
+    end else if (preset_holding) begin
+      release_counter();
+      preset_holding = 0;
+    end
+
+    if (!core_rst_n)
+      return;
+    if (ready_edge < 0) begin
+      if (ord_tready === 1'b1)
+        ready_edge = edge_count;
+      else
+        return;
+    end
+    if ($isunknown(ord_tready) || $isunknown(ack_valid) || $isunknown(tx_tvalid))
+      fail($sformatf("unknown handshake output: ord_tready %b ack_valid %b tx_tvalid %b", ord_tready, ack_valid,
+                     tx_tvalid));
+
+    // messages in
+    if (!offering && beat_queue.size() > 0) begin
+      offering = 1;
+      ord_tdata = beat_queue[0];
+    end
+    ord_tvalid = offering;
+    if (offering && ord_tready) begin
+      take(beat_queue.pop_front(), case_queue.pop_front(), edge_count);
+      offering = 0;
+    end
+
+    // records and text out
+    if (ack_valid)
+      check_record(ack_data);
+    if (outstanding.size() > 0 && edge_count - outstanding[0].edge_index > RECORD_LIMIT)
+      fail($sformatf("no record for the message taken at edge %0d after %0d edges", outstanding[0].edge_index,
+                     RECORD_LIMIT));
+    if (tx_tvalid && tx_tlast)
+      packets_seen++;
+  endtask
+
+  always @(negedge core_clk) begin
+    #(CORE_PERIOD / 2.0 - SAMPLE_AHEAD);
+    core_step();
+  end
+
+  // ---------------------------------------------------------------------------
+  // Sequencing
+
+  task automatic wait_edge(input int target);
+    while (edge_count < target)
+      @(posedge core_clk);
+  endtask
+
+  // Everything sent has its record, and the pipeline has been quiet for a few edges
+  task automatic wait_idle();
+    while (beat_queue.size() > 0 || offering || outstanding.size() > 0 || edge_count < last_take + 8)
+      @(posedge core_clk);
+  endtask
+
+  // Preset at an edge early in a slot, which leaves about 240 edges in the preset epoch
+  task automatic preset(input longint value);
+    int target;
+    wait_idle();
+    target = edge_count + 2;
+    while (phase_of(target) != PRESET_PHASE)
+      target++;
+    wait_edge(target - 1);
+    preset_bits = 28'(value);
+    preset_request = 1;
+    wait_edge(target + 1);
+  endtask
+
+  // Wait until the next edge lies in the given epoch, early in its slot
+  task automatic wait_epoch(input longint epoch);
+    while (epoch_at(edge_count + 1) != epoch || phase_of(edge_count + 1) < PRESET_PHASE ||
+           phase_of(edge_count + 1) > PRESET_PHASE + 8)
+      @(posedge core_clk);
+  endtask
+
+  // First edge of the next epoch
+  function automatic int next_boundary();
+    int target;
+    target = edge_count + 1;
+    while (phase_of(target) != 0)
+      target++;
+    return target;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Cases
+
+  // Idle sessions against 2^24: each session is configured in its own preset
+  // epoch, and all of them send their orders in epoch ORDER_EPOCH. Session
+  // 150 is in token bank 1 (session bit 7), the others in bank 0.
+  localparam longint ORDER_EPOCH = 64'h10F_0123;
+
+  task automatic run_idle_sessions();
+    int idle_plus_3;
+    int idle_exact;
+    int below;
+    int below_shift;
+    int below_wide;
+    int plus_1_shift;
+    int high_bit;
+    int bank_1;
+    int short_control;
+    int closed;
+
+    preset(ORDER_EPOCH - FILL_EPOCHS - 3);
+    configure(20, 0, 10, 0);
+    preset(ORDER_EPOCH - FILL_EPOCHS - 2);
+    configure(150, 0, 8, 0);
+    preset(ORDER_EPOCH - FILL_EPOCHS);
+    configure(21, 0, 6, 0);
+    preset(ORDER_EPOCH - FILL_EPOCHS + 1);
+    configure(22, 0, 7, 0);
+    configure(25, 0, 3, 15);
+    preset(ORDER_EPOCH - 64'hFF_0000);
+    configure(23, 0, 5, 0);
+    preset(ORDER_EPOCH - FILL_EPOCHS - 1);
+    configure(24, 1, 9, 2);
+    preset(wrap(ORDER_EPOCH - 64'h800_0002));
+    configure(26, 0, 4, 0);
+    preset(ORDER_EPOCH - 2);
+    configure(27, 0, 10, 0);
+
+    idle_plus_3 = new_case("idle 2^24+3", 20, FILL_EPOCHS + 3);
+    idle_exact = new_case("idle 2^24", 21, FILL_EPOCHS);
+    below = new_case("idle 2^24-1", 22, FILL_EPOCHS - 1);
+    below_shift = new_case("idle 2^24-1 shift 15", 25, FILL_EPOCHS - 1);
+    below_wide = new_case("idle 0xFF0000", 23, 64'hFF_0000);
+    plus_1_shift = new_case("idle 2^24+1 from 1 token shift 2", 24, FILL_EPOCHS + 1);
+    high_bit = new_case("idle 2^27+2", 26, 64'h800_0002);
+    bank_1 = new_case("idle 2^24+2 on bank 1", 150, FILL_EPOCHS + 2);
+    short_control = new_case("short 2", 27, 2);
+    closed = new_case("never configured", 99, ORDER_EPOCH);
+
+    preset(ORDER_EPOCH);
+    send_orders(idle_plus_3, 12);
+    send_orders(idle_exact, 8);
+    send_orders(below, 9);
+    send_orders(below_shift, 5);
+    send_orders(below_wide, 7);
+    send_orders(plus_1_shift, 11);
+    send_orders(high_bit, 6);
+    send_orders(bank_1, 10);
+    send_orders(short_control, 4);
+    send_orders(closed, 1);
+    wait_idle();
+  endtask
+
+  // The counter crosses 2^24 on its own. Around the crossing a token
+  // configuration and orders meet on one session at distances 1 to 4.
+  task automatic run_crossing_2_24();
+    int boundary;
+    int forward_order;
+    int forward_config;
+    int after_config;
+    int after_order;
+    int after_shift;
+    int crossed;
+    int first_take;
+
+    preset(FILL_EPOCHS - 2);
+    configure(30, 0, 5, 0);
+    wait_epoch(FILL_EPOCHS - 1);
+
+    forward_order = new_case("forwarding order before 2^24", 32, 0);
+    forward_config = new_case("forwarding configuration before 2^24", 31, 1);
+    wait_idle();
+    boundary = next_boundary();
+    wait_edge(boundary - 4);
+    first_take = messages_taken;
+    configure(32, 1, 3, 1);
+    send_orders(forward_order, 1);
+    configure(31, 0, 4, 0);
+    send_orders(forward_config, 1);
+    send_orders(forward_order, 1);
+    send_orders(forward_config, 1);
+    send_orders(forward_order, 2);
+    send_orders(forward_config, 1);
+    wait_idle();
+    for (int i = 0; i < 9; i++)
+      if (take_edges[first_take + i] != boundary - 3 + i)
+        fail($sformatf("forwarding message %0d taken at edge %0d, not %0d: the sequence missed the crossing",
+                       i, take_edges[first_take + i], boundary - 3 + i));
+
+    configure(34, 0, 10, 0);
+    wait_epoch(FILL_EPOCHS + 2);
+    after_config = new_case("configured in 2^24 order 2 later", 34, 2);
+    after_order = new_case("accepted in 2^24 order 2 later", 31, 2);
+    after_shift = new_case("accepted in 2^24 order 2 later shift 1", 32, 2);
+    crossed = new_case("configured in 2^24-2 order 4 later", 30, 4);
+    send_orders(after_config, 4);
+    send_orders(after_order, 4);
+    send_orders(after_shift, 5);
+    send_orders(crossed, 6);
+    wait_idle();
+  endtask
+
+  // The counter wraps past 2^28 on its own. A session last written 2^28 + 2
+  // epochs before its order finds only two tokens, the window that the rule allows.
+  task automatic run_wrap_2_28();
+    int below_span;
+    int window_first;
+    int window_short;
+    int window_again;
+    int wrapped;
+    int wrapped_shift;
+
+    preset(1);
+    configure(43, 0, 10, 0);
+    configure(44, 0, 10, 0);
+    preset(2);
+    configure(40, 0, 10, 0);
+    preset(EPOCH_SPAN - 2);
+    configure(41, 0, 10, 0);
+    configure(42, 3, 10, 1);
+
+    wait_epoch(1);
+    below_span = new_case("idle 2^28-1", 40, EPOCH_SPAN - 1);
+    window_first = new_case("window 2^28", 44, 0);
+    wrapped = new_case("across the wrap 3", 41, 3);
+    send_orders(below_span, 12);
+    send_orders(window_first, 1);
+    send_orders(wrapped, 5);
+    wait_idle();
+
+    wait_epoch(3);
+    window_short = new_case("window 2^28+2", 43, 2);
+    window_again = new_case("window 2^28+2 after a rejected order", 44, 2);
+    wrapped_shift = new_case("across the wrap 5 shift 1", 42, 5);
+    send_orders(window_short, 4);
+    send_orders(window_again, 4);
+    send_orders(wrapped_shift, 12);
+    wait_idle();
+  endtask
+
+  // Bit 17 falls and bit 18 rises between the configuration and the order
+  task automatic run_crossing_2_18();
+    int crossed;
+    preset(64'h3_FFFE);
+    configure(50, 0, 10, 0);
+    wait_epoch(64'h4_0000);
+    crossed = new_case("across 0x40000", 50, 2);
+    send_orders(crossed, 4);
+    wait_idle();
+  endtask
+
+  // The counter's own carry through bits 24 to 27, which presets never use
+  task automatic run_crossing_2_27();
+    int crossed;
+    preset(64'h7FF_FFFE);
+    configure(51, 0, 10, 0);
+    wait_epoch(64'h800_0000);
+    crossed = new_case("across 0x8000000", 51, 2);
+    send_orders(crossed, 4);
+    wait_idle();
+  endtask
+
+  // Session 180, in token bank 1, is written in epoch 0xAFFFFFE with high bits
+  // 1010 and orders 3 epochs later, past the counter's own carry into bit 24.
+  // A wrong high bit read from bank 1 gives D of 2^24 or more, a full bucket.
+  task automatic run_bank_1_high_bits();
+    int crossed;
+    preset(64'hAFF_FFFE);
+    configure(180, 0, 10, 0);
+    wait_epoch(64'hB00_0001);
+    crossed = new_case("bank 1 configured in 0xAFFFFFE order 3 later", 180, 3);
+    send_orders(crossed, 5);
+    wait_idle();
+  endtask
+
+  // Sessions 5 and 133 share table address 5 in banks 0 and 1. Session 133 is
+  // written 3 epochs before PAIR_EPOCH with high bits 0101, then session 5 at
+  // 0xB000002 epochs before it with high bits 1010. Their orders alternate
+  // within the forwarding distance. A session that reads the other's entry,
+  // bucket or high bits finds D on the other side of 2^24.
+  localparam longint PAIR_EPOCH = 64'h5A5_A5A5;
+
+  task automatic run_shared_address();
+    int lower;
+    int upper;
+    preset(PAIR_EPOCH - 3);
+    configure(133, 0, 6, 0);
+    preset(wrap(PAIR_EPOCH - 64'hB00_0002));
+    configure(5, 0, 10, 0);
+    lower = new_case("shared address bank 0 idle 0xB000002", 5, 64'hB00_0002);
+    upper = new_case("shared address bank 1 order 3 later", 133, 3);
+    preset(PAIR_EPOCH);
+    for (int i = 0; i < 5; i++) begin
+      send_orders(upper, 1);
+      send_orders(lower, 2);
+    end
+    send_orders(lower, 2);
+    wait_idle();
+  endtask
+
+  // At the counter's own wrap, an order rejected as halted in epoch 2^28-1
+  // since L hands its full bucket to the orders of the next three cycles,
+  // which find the full burst where the stored entry gives none. An order
+  // four cycles after its halted one refills from the stored entry.
+  task automatic run_handover_wrap();
+    int boundary;
+    int handed;
+    int too_late;
+    int filler;
+    int first_take;
+
+    preset(0);
+    configure(60, 0, 4, 0);
+    configure(61, 0, 4, 0);
+    preset(EPOCH_SPAN - 1);
+    handed = new_case("hand-over across the wrap", 60, EPOCH_SPAN - 1);
+    too_late = new_case("no hand-over after 4 cycles", 61, EPOCH_SPAN - 1);
+    filler = new_case("never configured filler", 98, EPOCH_SPAN - 1);
+    wait_idle();
+    boundary = next_boundary();
+    wait_edge(boundary - 4);
+    first_take = messages_taken;
+    send_halted(too_late);
+    send_orders(filler, 1);
+    send_halted(handed);
+    send_orders(handed, 1);
+    send_orders(too_late, 1);
+    send_orders(handed, 4);
+    send_orders(too_late, 1);
+    wait_idle();
+    for (int i = 0; i < 10; i++)
+      if (take_edges[first_take + i] != boundary - 3 + i)
+        fail($sformatf("hand-over message %0d taken at edge %0d, not %0d: the sequence missed the wrap",
+                       i, take_edges[first_take + i], boundary - 3 + i));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+
+  initial begin
+    model = new();
+    trace = $test$plusargs("trace");
+    for (int s = 0; s < SESSIONS; s++) begin
+      rule_tokens[s] = 0;
+      rule_burst[s] = 0;
+      rule_shift[s] = 0;
+      rule_last[s] = 0;
+      handed_edge[s] = -100;
+      handed_tokens[s] = 0;
+      handed_epoch[s] = 0;
+      model_behind[s] = 0;
+    end
+
+    #(100.0);
+    core_rst_n = 1'b1;
+    feed_rst_n = 1'b1;
+    while (ready_edge < 0) begin
+      @(posedge core_clk);
+      if (edge_count > 400)
+        fail("ord_tready did not rise after the reset");
+    end
+
+    send(halt_beat(SYMBOL, 1'b0, next_tag()), -1);
+    send(headroom_beat(SLOT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, next_tag()), -1);
+    wait_idle();
+
+    run_idle_sessions();
+    run_crossing_2_24();
+    run_wrap_2_28();
+    run_crossing_2_18();
+    run_crossing_2_27();
+    run_bank_1_high_bits();
+    run_shared_address();
+    run_handover_wrap();
+    repeat (100)
+      @(posedge core_clk);
+
+    foreach (cases[i]) begin
+      string verdict;
+      verdict = "ok";
+      if (cases[i].mismatches > 0)
+        verdict = "MISMATCH";
+      $display("case session %0d %s: D %07h, accepted %0d of %0d, expected %0d, %s", cases[i].session,
+               cases[i].name, cases[i].first_elapsed, cases[i].accepted, cases[i].orders,
+               cases[i].expected_accepted, verdict);
+    end
+    $display("epoch bench: counter %0d bits, %0d messages, %0d records, %0d orders accepted by the rule, %0d egress packets, %0d edges",
+             COUNTER_BITS, messages_taken, records_seen, orders_accepted, packets_seen, edge_count);
+    $display("epoch bench: %0d of the orders refilled from a handed bucket that differs from the stored entry",
+             handovers);
+    foreach (cases[i])
+      if (cases[i].first_elapsed != cases[i].intended)
+        fail($sformatf("case %s: the first order saw D = %07h, not the intended %07h", cases[i].name,
+                       cases[i].first_elapsed, cases[i].intended));
+    if (mismatches > 0)
+      fail($sformatf("%0d records differ from the rule", mismatches));
+    if (packets_seen != orders_accepted)
+      fail($sformatf("%0d egress packets for %0d accepted orders", packets_seen, orders_accepted));
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #(20000.0);
+    fail("watchdog expired");
+  end
+
+endmodule
