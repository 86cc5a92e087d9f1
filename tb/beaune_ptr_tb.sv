// Self-checking top-level testbench of beaune_ptr, one run for each +test= entry

`timescale 1ns/1ps
`include "beaune_ptr_config.vh"

module beaune_ptr_tb;
  import ptr_model_pkg::*;

  localparam int CHAINS = `BEAUNE_SCAN_CHAINS;
  localparam int CONVERTERS = `BEAUNE_CONVERTERS;
  localparam int LATENCY_LIMIT = 7;
  localparam real SAMPLE_AHEAD = 0.01;
  localparam real RESET_MINIMUM = 64.0;

  // Clocks and resets
  real  core_period = 1.0;
  real  feed_period = 2.56;
  logic core_clk = 1'b0;
  logic feed_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic feed_rst_n = 1'b0;

  // Ports
  logic [255:0]      ord_tdata = '0;
  logic              ord_tvalid = 1'b0;
  wire               ord_tready;
  wire [63:0]        ack_data;
  wire               ack_valid;
  logic              ack_ready = 1'b0;
  logic [63:0]       md_tdata = '0;
  logic [7:0]        md_tkeep = '0;
  logic              md_tlast = 1'b0;
  logic              md_tvalid = 1'b0;
  wire               md_tready;
  wire [255:0]       tx_tdata;
  wire [31:0]        tx_tkeep;
  wire               tx_tlast;
  wire               tx_tvalid;
  logic              tx_tready = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0]  scan_out;

  beaune_ptr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .feed_clk   (feed_clk),
    .feed_rst_n (feed_rst_n),
    .ord_tdata  (ord_tdata),
    .ord_tvalid (ord_tvalid),
    .ord_tready (ord_tready),
    .ack_data   (ack_data),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .md_tdata   (md_tdata),
    .md_tkeep   (md_tkeep),
    .md_tlast   (md_tlast),
    .md_tvalid  (md_tvalid),
    .md_tready  (md_tready),
    .tx_tdata   (tx_tdata),
    .tx_tkeep   (tx_tkeep),
    .tx_tlast   (tx_tlast),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tx_tready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string       test_name = "workload";
  int          seed = 1;
  string       inject = "";
  bit          trace = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  bit          started = 0;

  ptr_model    model;
  feed_tracker tracker;

  // Random numbers (own generator, so both simulators draw the same traffic)
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Each clock's step draws from its own generator, so that steps falling at the
  // same instant give the same traffic in any simulator.
  logic [63:0] core_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] feed_state = 64'h1405_7B7E_F767_814F;

  function automatic int unsigned step_pick(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] % 100;
  endfunction

  // Random draws are made one statement at a time, because the order in which a
  // simulator evaluates function arguments is not defined.
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32 * i +: 32] = next_random();
    return beat;
  endfunction

  // Feed traffic made beside the order stream in a fork draws from its own generator
  logic [63:0] feed_traffic_state = 64'hD1B5_4A32_D192_ED03;

  function automatic int unsigned feed_pick(int unsigned limit);
    feed_traffic_state = feed_traffic_state ^ (feed_traffic_state << 13);
    feed_traffic_state = feed_traffic_state ^ (feed_traffic_state >> 7);
    feed_traffic_state = feed_traffic_state ^ (feed_traffic_state << 17);
    return feed_traffic_state[63:32] % limit;
  endfunction

  function automatic int feed_range(int low, int high);
    return low + int'(feed_pick(high - low + 1));
  endfunction

  function automatic real fraction();
    return real'(next_random() % 1000) / 1000.0;
  endfunction

  // Failure: the first one ends the run, and the calling process stops here
  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL test=%s time=%0.3f ns: %s", test_name, $realtime, reason);
      // the simulator's exit status then shows the failure too
      $error("bench failed");
    end
    failed = 1;
    $finish;
    forever
      #(1000.0);
  endtask

  // Clock generation
  initial begin
    wait (started);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  real feed_phase = 0.0;

  initial begin
    wait (started);
    #(feed_period * feed_phase);
    forever begin
      #(feed_period / 2.0) feed_clk = ~feed_clk;
    end
  end

  // Reset pin falls
  bit core_fall_flag = 0;
  bit feed_fall_flag = 0;

  always @(negedge core_rst_n) begin
    core_fall_flag = 1;
    feed_fall_flag = 1;
  end

  always @(negedge feed_rst_n)
    feed_fall_flag = 1;

  // ---------------------------------------------------------------------------
  // Core side state

  class taken_message;
    logic [255:0] beat;
    int           edge_index;
    int           backlog_edge;
    int           feed_generation;
    real          time_ns;
    logic [23:0]  epoch;
  endclass

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } egress_beat_t;

  int           core_edge = 0;
  logic [255:0] ord_queue [$];
  bit           ord_offering = 0;
  int           ord_gap_percent = 0;
  taken_message outstanding [$];
  taken_message history [$];
  int           messages_taken = 0;
  int           records_seen = 0;
  int           messages_abandoned = 0;
  int           orders_accepted = 0;
  int           window_orders = 0;
  int           window_new = 0;
  int           reason_counts [8:15];

  int           ack_ready_percent = 100;
  int           tx_ready_percent = 100;
  bit           ack_hold_low = 0;
  bit           tx_hold_low = 0;
  int           ack_high_since = 0;

  string        text_queue [$];
  egress_beat_t tx_beats [$];
  bit           packet_open = 0;
  string        packet_text;
  int           packet_offset = 0;
  bit           tx_first_beat = 1;
  int           packets_seen = 0;
  int           packet_start_edges [$];
  int           record_edges [$];
  bit           record_edge_log = 0;

  bit           prev_ack_stall = 0;
  logic [63:0]  prev_ack_data;
  bit           prev_tx_stall = 0;
  egress_beat_t prev_tx_beat;

  bit           core_in_reset = 1;
  bit           core_flushed = 1;
  bit           power_up = 1;
  int           core_low_edges = 0;
  bit           waiting_ready = 1;
  int           core_rise_edge = 0;
  int           ready_edge = 0;
  int           halt_gap_edges [$];
  int           decision_cycles = 0;
  int           latency_limit = LATENCY_LIMIT;
  bit           ord_ready_watch = 0;
  int           slowest_ready = 0;
  int           cut_packets = 0;
  int           ack_low_run = 0;
  int           tx_low_run = 0;

  // Same-entry pairs by distance: kind (credit, headroom, tokens, symbol), pair (order then order,
  // configuration then order, order then configuration), distance
  int           pair_hits [4][3][5];

  function automatic logic [23:0] epoch_of(int edge_index);
    int elapsed;
    elapsed = edge_index - ready_edge;
    return 24'(elapsed / 256);
  endfunction

  function automatic bit well_formed(input logic [255:0] beat);
    logic [15:8] reject;
    reject = model.reasons(beat, 24'd0, '0);
    return known_type(beat[7:0]) && !reject[REASON_MALFORMED] && !reject[REASON_RANGE];
  endfunction

  // Entry of a message in each kind of table, or -1
  function automatic int entry_of(input logic [255:0] beat, input int kind);
    if (beat[7:0] == TYPE_ORDER) begin
      case (kind)
        0: return int'(beat[47:32]);
        1: return int'(beat[79:64]) + (beat[8] ? 4096 : 0);
        2: return int'(beat[31:16]);
        default: return int'(beat[63:48]);
      endcase
    end
    if (kind == 0 && beat[7:0] == TYPE_CREDIT)
      return int'(beat[31:16]);
    if (kind == 2 && beat[7:0] == TYPE_TOKENS)
      return int'(beat[31:16]);
    if (kind == 3 && beat[7:0] == TYPE_HALT)
      return int'(beat[31:16]);
    return -1;
  endfunction

  function automatic void count_pairs(taken_message message);
    int distance;
    int pair;
    int here;
    int there;
    bit is_order;
    bit was_order;
    if (!well_formed(message.beat))
      return;
    is_order = message.beat[7:0] == TYPE_ORDER;
    for (int i = 0; i < history.size(); i++) begin
      distance = message.edge_index - history[i].edge_index;
      if (distance >= 1 && distance <= 4 && well_formed(history[i].beat)) begin
        was_order = history[i].beat[7:0] == TYPE_ORDER;
        for (int kind = 0; kind < 4; kind++) begin
          here = entry_of(message.beat, kind);
          there = entry_of(history[i].beat, kind);
          if (kind == 1) begin
            // headroom compares the slot, and a headroom message names both sides
            if (!is_order && message.beat[7:0] == TYPE_HEADROOM)
              here = int'(message.beat[31:16]);
            if (!was_order && history[i].beat[7:0] == TYPE_HEADROOM)
              there = int'(history[i].beat[31:16]);
            if (here >= 0)
              here = here % 4096;
            if (there >= 0)
              there = there % 4096;
          end
          if (here >= 0 && here == there && !(was_order == 0 && is_order == 0)) begin
            pair = was_order && is_order ? 0 : (is_order ? 1 : 2);
            pair_hits[kind][pair][distance]++;
          end
        end
      end
    end
    history.push_back(message);
    while (history.size() > 4)
      void'(history.pop_front());
  endfunction

  // Record checks
  task automatic check_record(input logic [63:0] seen);
    taken_message   message;
    parser_fields_t entries [$];
    int             sources [$];
    logic [15:8]    reject;
    logic [63:0]    expected;
    logic [63:0]    first_expected;
    bit             matched;
    int             chosen_source;
    int             symbol;
    int             dropped_min;
    int             dropped_max;
    int             applied_min;
    int             applied_max;
    int             latency;

    if (outstanding.size() == 0)
      fail($sformatf("record %016h on ack_data with no message outstanding", seen));
    if ($isunknown(seen))
      fail($sformatf("record %016h on ack_data has unknown bits", seen));
    message = outstanding.pop_front();
    records_seen++;
    latency = core_edge - message.edge_index;
    if (ack_high_since <= message.backlog_edge && latency > decision_cycles)
      decision_cycles = latency;
    if (record_edge_log)
      record_edges.push_back(core_edge);

    matched = 0;
    chosen_source = -3;
    symbol = int'(message.beat[63:48]);
    if (message.beat[7:0] == TYPE_ORDER && well_formed(message.beat)) begin
      tracker.view(symbol, message.time_ns, entries, sources);
      for (int i = 0; i < entries.size() && !matched; i++) begin
        reject = model.reasons(message.beat, message.epoch, entries[i]);
        expected = model.record(message.beat, reject);
        if (i == 0)
          first_expected = expected;
        if (inject == "record" && records_seen == 20)
          expected[0] = ~expected[0];
        if (expected === seen) begin
          matched = 1;
          chosen_source = sources[i];
        end
      end
      if (!matched)
        fail($sformatf("record of message %0d taken at edge %0d: expected %016h (%0d entries allowed), seen %016h, beat %064h",
                       records_seen - 1, message.edge_index, first_expected, entries.size(), seen, message.beat));
      tracker.chosen(symbol, chosen_source);
      if (entries.size() > 1) begin
        window_orders++;
        if (chosen_source >= 0)
          window_new++;
      end
    end else begin
      reject = model.reasons(message.beat, message.epoch, '0);
      expected = model.record(message.beat, reject);
      if (inject == "record" && records_seen == 20)
        expected[0] = ~expected[0];
      if (message.beat[7:0] == TYPE_STATISTICS) begin
        if (expected[31:0] !== seen[31:0])
          fail($sformatf("statistics record taken at edge %0d: expected %08h in bits 31:0, seen %016h",
                         message.edge_index, expected[31:0], seen));
        if (reject == 0) begin
          tracker.counts(message.time_ns, message.feed_generation, dropped_min, dropped_max, applied_min,
                         applied_max);
          if (inject == "statistics")
            applied_min = applied_max + 1;
          $display("statistics at edge %0d: dropped %0d (allowed %0d to %0d), applied %0d (allowed %0d to %0d)",
                   message.edge_index, seen[47:32], dropped_min, dropped_max, seen[63:48], applied_min, applied_max);
          if (int'(seen[47:32]) < dropped_min || int'(seen[47:32]) > dropped_max ||
              int'(seen[63:48]) < applied_min || int'(seen[63:48]) > applied_max)
            fail($sformatf("statistics at edge %0d: dropped %0d (allowed %0d to %0d), applied %0d (allowed %0d to %0d)",
                           message.edge_index, seen[47:32], dropped_min, dropped_max,
                           seen[63:48], applied_min, applied_max));
        end
      end else if (expected !== seen) begin
        fail($sformatf("record of message %0d taken at edge %0d: expected %016h, seen %016h, beat %064h",
                       records_seen - 1, message.edge_index, expected, seen, message.beat));
      end
    end
    for (int i = 8; i < 15; i++)
      if (reject[i])
        reason_counts[i]++;
    if (model.apply(message.beat, message.epoch, reject)) begin
      text_queue.push_back(order_text(message.beat));
      orders_accepted++;
    end
  endtask

  // Egress checks, made once the model knows which orders were accepted
  task automatic match_egress(input bit lenient);
    egress_beat_t beat;
    int           remaining;
    logic [31:0]  keep;
    byte          expected_byte;
    while (tx_beats.size() > 0) begin
      if (!packet_open) begin
        if (text_queue.size() == 0) begin
          if (outstanding.size() == 0 && !lenient)
            fail("egress beat with no accepted order to carry");
          return;
        end
        packet_text = text_queue.pop_front();
        packet_offset = 0;
        packet_open = 1;
      end
      beat = tx_beats.pop_front();
      remaining = packet_text.len() - packet_offset;
      keep = remaining >= 32 ? 32'hFFFF_FFFF : (32'd1 << remaining) - 32'd1;
      if (beat.keep !== keep || beat.last !== (remaining <= 32))
        fail($sformatf("egress beat of packet %0d at byte %0d: tkeep %08h tlast %0d, expected %08h %0d for \"%s\"",
                       packets_seen, packet_offset, beat.keep, beat.last, keep, remaining <= 32, packet_text));
      for (int i = 0; i < 32 && i < remaining; i++) begin
        expected_byte = packet_text[packet_offset + i];
        if (inject == "text" && packets_seen == 5 && i == 3)
          expected_byte = expected_byte ^ 8'h01;
        if (beat.data[8 * i +: 8] !== expected_byte)
          fail($sformatf("egress packet %0d byte %0d is %02h, expected %02h of \"%s\"",
                         packets_seen, packet_offset + i, beat.data[8 * i +: 8], expected_byte, packet_text));
      end
      packet_offset += 32;
      if (beat.last) begin
        packet_open = 0;
        packets_seen++;
      end
    end
  endtask

  // A core reset has cleared the logic: abandon what was in flight
  task automatic flush_core();
    parser_fields_t entries [$];
    int             sources [$];
    logic [15:8]    reject;
    taken_message   message;
    while (outstanding.size() > 0) begin
      message = outstanding.pop_front();
      messages_abandoned++;
      if (message.beat[7:0] == TYPE_ORDER && well_formed(message.beat)) begin
        tracker.view(int'(message.beat[63:48]), message.time_ns, entries, sources);
        reject = model.reasons(message.beat, message.epoch, entries[entries.size() - 1]);
      end else begin
        reject = model.reasons(message.beat, message.epoch, '0);
      end
      if (model.apply(message.beat, message.epoch, reject))
        text_queue.push_back(order_text(message.beat));
    end
    match_egress(1);
    if (packet_open) begin
      $display("core reset at %0.3f ns cut egress packet %0d after %0d bytes", $realtime, packets_seen, packet_offset);
      cut_packets++;
    end
    text_queue.delete();
    tx_beats.delete();
    packet_open = 0;
    tx_first_beat = 1;
    history.delete();
    halt_gap_edges.delete();
    model.reset_core();
    tracker.clear_tables();
    core_flushed = 1;
  endtask

  // One core edge
  task automatic core_step();
    real          edge_time;
    bit           fell;
    bit           excuse;
    bit           taken;
    taken_message message;
    egress_beat_t beat;
    int           limit;
    int unsigned  draw;

    if (failed)
      return;
    core_edge++;
    edge_time = $realtime + SAMPLE_AHEAD;
    fell = core_fall_flag;
    core_fall_flag = 0;
    excuse = fell || !core_rst_n || core_in_reset;

    // Reset sequence
    if (fell && !core_in_reset) begin
      core_in_reset = 1;
      core_flushed = 0;
      core_low_edges = 0;
    end
    if (core_in_reset) begin
      limit = inject == "reset" ? 1 : 4;
      if (core_low_edges >= limit) begin
        assert (!ord_tready && !ack_valid && !tx_tvalid)
        else fail($sformatf("port still active %0d core edges after core_rst_n fell: ord_tready %b ack_valid %b tx_tvalid %b",
                            core_low_edges, ord_tready, ack_valid, tx_tvalid));
        if (!core_flushed)
          flush_core();
      end
      core_low_edges++;
      if (core_rst_n && core_flushed) begin
        core_in_reset = 0;
        waiting_ready = 1;
        core_rise_edge = core_edge;
      end
    end
    // Outputs from the random power-up state mean nothing until the reset has acted
    if (power_up) begin
      if (core_low_edges > 4) begin
        power_up = 0;
      end else begin
        ack_ready = 1'b0;
        tx_tready = 1'b0;
        ord_tvalid = 1'b0;
        return;
      end
    end
    if (waiting_ready && !core_in_reset) begin
      if (ord_tready) begin
        waiting_ready = 0;
        ready_edge = core_edge;
        if (core_edge - core_rise_edge > slowest_ready)
          slowest_ready = core_edge - core_rise_edge;
        tracker.set_core_ready(edge_time);
      end else if (core_edge - core_rise_edge > (inject == "rise" ? 100 : 160)) begin
        fail($sformatf("ord_tready not high within 160 core cycles after core_rst_n rose at edge %0d", core_rise_edge));
      end
    end

    // Handshake outputs are never unknown once the reset has acted
    if (!core_in_reset && ($isunknown(ord_tready) || $isunknown(ack_valid) || $isunknown(tx_tvalid)))
      fail($sformatf("unknown handshake output: ord_tready %b ack_valid %b tx_tvalid %b", ord_tready, ack_valid,
                     tx_tvalid));

    // Symbol halt gap
    while (halt_gap_edges.size() > 0 && halt_gap_edges[0] < core_edge)
      void'(halt_gap_edges.pop_front());
    if (halt_gap_edges.size() > 0 && halt_gap_edges[0] == core_edge) begin
      void'(halt_gap_edges.pop_front());
      if (!excuse && (inject == "gap" ? !ord_tready : ord_tready))
        fail($sformatf("ord_tready high at edge %0d, two edges after a symbol halt message", core_edge));
    end
    if (ord_ready_watch && !excuse && !ord_tready)
      fail($sformatf("ord_tready low at edge %0d in a stream that must not stall", core_edge));

    // Orders and configuration in
    if (!ord_offering && ord_queue.size() > 0 && step_pick(core_state) >= ord_gap_percent) begin
      ord_offering = 1;
      ord_tdata = ord_queue[0];
    end
    ord_tvalid = ord_offering;
    taken = ord_tvalid && ord_tready;
    if (taken) begin
      message = new();
      message.beat = ord_tdata;
      message.edge_index = core_edge;
      // records queued ahead of this one delay it, so the latency limit counts from the oldest
      message.backlog_edge = core_edge;
      if (outstanding.size() > 0)
        message.backlog_edge = outstanding[0].backlog_edge;
      message.time_ns = edge_time;
      message.epoch = epoch_of(core_edge);
      message.feed_generation = tracker.generation;
      outstanding.push_back(message);
      if (trace)
        $display("trace %0d take %064h", core_edge, ord_tdata);
      void'(ord_queue.pop_front());
      ord_offering = 0;
      messages_taken++;
      count_pairs(message);
      if (ord_tdata[7:0] == TYPE_HALT && well_formed(ord_tdata))
        halt_gap_edges.push_back(core_edge + 2);
    end

    // Records out
    if (prev_ack_stall && !excuse) begin
      assert (ack_valid === 1'b1 && ack_data === (inject == "axi" ? ~prev_ack_data : prev_ack_data))
      else fail($sformatf("ack_data changed or ack_valid fell while ack_ready was low (was %016h, now %b %016h)",
                          prev_ack_data, ack_valid, ack_data));
    end
    // a simulator may evaluate both arms of ?:, so draws stay out of them
    draw = step_pick(core_state);
    ack_ready = !ack_hold_low && draw < ack_ready_percent;
    if (!ack_ready)
      ack_high_since = core_edge + 1;
    if (trace)
      $display("trace %0d ready %b%b%b valid %b%b%b", core_edge, ord_tready, ack_ready, tx_tready, ord_tvalid, ack_valid,
               tx_tvalid);
    if (ack_valid && ack_ready)
      check_record(ack_data);
    prev_ack_stall = ack_valid && !ack_ready;
    prev_ack_data = ack_data;
    if (outstanding.size() > 0 && !excuse) begin
      if (ack_high_since <= outstanding[0].backlog_edge && core_edge >= outstanding[0].edge_index + latency_limit)
        fail($sformatf("record of the message taken at edge %0d not on ack_data by edge %0d",
                       outstanding[0].edge_index, outstanding[0].edge_index + latency_limit));
    end

    // Egress text out
    beat.data = tx_tdata;
    beat.keep = tx_tkeep;
    beat.last = tx_tlast;
    if (prev_tx_stall && !excuse) begin
      assert (tx_tvalid === 1'b1 && beat === prev_tx_beat)
      else fail("tx_tdata, tx_tkeep or tx_tlast changed or tx_tvalid fell while tx_tready was low");
    end
    draw = step_pick(core_state);
    tx_tready = !tx_hold_low && draw < tx_ready_percent;
    if (tx_tvalid && tx_tready) begin
      if (tx_first_beat)
        packet_start_edges.push_back(core_edge);
      tx_first_beat = tx_tlast;
      tx_beats.push_back(beat);
    end
    prev_tx_stall = tx_tvalid && !tx_tready;

    // A source offers without waiting for ready
    ack_low_run = ack_ready ? 0 : ack_low_run + 1;
    tx_low_run = tx_tready ? 0 : tx_low_run + 1;
    if (!excuse && ack_low_run >= 20 && !ack_valid && outstanding.size() > 0) begin
      if (core_edge - outstanding[0].edge_index >= 20)
        fail($sformatf("ack_valid low for %0d cycles of ack_ready low with the record of edge %0d due", ack_low_run,
                       outstanding[0].edge_index));
    end
    if (!excuse && tx_low_run >= 100 && !tx_tvalid && (text_queue.size() > 0 || packet_open))
      fail($sformatf("tx_tvalid low for %0d cycles of tx_tready low with accepted text unsent", tx_low_run));
    prev_tx_beat = beat;
    match_egress(0);
  endtask

  // Inputs are driven and outputs sampled 10 ps before the rising edge, so a
  // handshake is known at the step that makes it and no race with the design's
  // own edge can arise.
  always @(negedge core_clk) begin
    #(core_period / 2.0 - SAMPLE_AHEAD);
    core_step();
  end

  // ---------------------------------------------------------------------------
  // Feed side state

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } feed_word_t;

  feed_word_t feed_queue [$];
  bit         md_offering = 0;
  int         md_gap_percent = 0;
  bit         feed_in_reset = 1;
  int         feed_low_edges = 0;
  int         feed_high_edges = 0;
  bit         md_ready_watch = 0;
  int         feed_words_taken = 0;
  int         feed_edge = 0;
  bit         last_taken_last = 1;
  bit         init_watch = 0;
  int         init_words = 0;
  int         init_kept_words = 0;
  bit         init_discarding = 0;
  real        feed_word_times [$];

  task automatic feed_step();
    real edge_time;
    bit  any_low;
    bit  fell;

    if (failed)
      return;
    feed_edge++;
    edge_time = $realtime + SAMPLE_AHEAD;
    fell = feed_fall_flag;
    feed_fall_flag = 0;
    any_low = !core_rst_n || !feed_rst_n;

    // Reset sequence
    if (fell) begin
      if (!feed_in_reset)
        tracker.reset_fall(edge_time);
      feed_in_reset = 1;
      feed_low_edges = 0;
      feed_high_edges = 0;
    end
    if (feed_in_reset) begin
      if (any_low || fell) begin
        if (feed_low_edges >= (inject == "reset" ? 1 : 4))
          assert (!md_tready)
          else fail($sformatf("md_tready still high %0d feed edges after a reset pin fell", feed_low_edges));
        feed_low_edges++;
        feed_high_edges = 0;
      end else begin
        if (md_tready) begin
          tracker.feed_up(edge_time);
          feed_in_reset = 0;
          init_watch = waiting_ready || core_in_reset;
          init_words = 0;
          init_kept_words = 0;
          init_discarding = 1;
        end else if (feed_high_edges >= (inject == "rise" ? 2 : 16)) begin
          fail("md_tready not high within 16 feed cycles after both reset pins rose");
        end
        feed_high_edges++;
      end
    end
    if (!feed_in_reset && $isunknown(md_tready))
      fail("md_tready unknown");
    if (md_ready_watch && !md_tready)
      fail($sformatf("md_tready low at feed edge %0d under full-rate traffic", feed_edge));

    // Behind the initialization the FIFO may fill. The specification leaves open how many
    // words the parser takes out while it waits, so a word counts as held from its handshake.
    if (init_watch) begin
      if (!waiting_ready && !core_in_reset && core_edge - ready_edge > 64) begin
        init_watch = 0;
      end else if (!md_tready && !any_low && !feed_in_reset) begin
        if (init_words < (inject == "fifo" ? 64 : 14))
          fail($sformatf("md_tready fell after %0d words, before the crossing FIFO could hold 14", init_words));
        $display("md_tready fell behind the initialization after %0d words, %0d of them after the discarded message",
                 init_words, init_kept_words);
        init_watch = 0;
      end
    end

    // The crossing FIFO never fills, except behind the initialization after a core reset,
    // which holds the parser off for about 130 core cycles.
    if (!feed_in_reset && !any_low && !core_in_reset && !waiting_ready && core_edge - ready_edge > 64 &&
        !md_tready)
      fail($sformatf("md_tready low at feed edge %0d with no reset acting", feed_edge));

    // Market data in
    if (!md_offering && feed_queue.size() > 0 && step_pick(feed_state) >= md_gap_percent) begin
      md_offering = 1;
      md_tdata = feed_queue[0].data;
      md_tkeep = feed_queue[0].keep;
      md_tlast = feed_queue[0].last;
    end
    md_tvalid = md_offering;
    if (md_tvalid && md_tready) begin
      last_taken_last = md_tlast;
      tracker.word(md_tdata, md_tkeep, md_tlast, edge_time);
      if (trace)
        $display("trace feed %0.3f word %016h %02h %b", edge_time, md_tdata, md_tkeep, md_tlast);
      feed_word_times.push_back(edge_time);
      while (feed_word_times.size() > 64)
        void'(feed_word_times.pop_front());
      void'(feed_queue.pop_front());
      md_offering = 0;
      feed_words_taken++;
      init_words++;
      if (!init_discarding)
        init_kept_words++;
      if (md_tlast)
        init_discarding = 0;
    end
  endtask

  always @(negedge feed_clk) begin
    #(feed_period / 2.0 - SAMPLE_AHEAD);
    feed_step();
  end

  // ---------------------------------------------------------------------------
  // Traffic tasks

  int          tag_counter = 1;
  logic [31:0] order_counter = 32'd1000;

  function automatic logic [31:0] next_tag();
    tag_counter++;
    return 32'(tag_counter);
  endfunction

  task automatic send(input logic [255:0] beat);
    ord_queue.push_back(beat);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (ord_queue.size() > 0 || ord_offering) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("order stream stuck: %0d beats still queued", ord_queue.size()));
    end
  endtask

  // Everything sent has its record and text
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (ord_queue.size() > 0 || ord_offering || outstanding.size() > 0 || text_queue.size() > 0 ||
           tx_beats.size() > 0 || packet_open || waiting_ready || core_in_reset) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("drain timed out: %0d queued, %0d without record, %0d texts unsent, packet open %0d",
                       ord_queue.size(), outstanding.size(), text_queue.size(), packet_open));
    end
  endtask

  task automatic feed_word(input logic [63:0] data, input logic [7:0] keep, input logic last);
    feed_word_t word;
    word.data = data;
    word.keep = keep;
    word.last = last;
    feed_queue.push_back(word);
  endtask

  task automatic feed_update(input int symbol, input logic halt, input logic [31:0] price, input logic [23:0] band);
    feed_word(update_word0(symbol, halt, price), 8'hFF, 1'b0);
    feed_word({40'd0, band}, 8'hFF, 1'b1);
  endtask

  task automatic feed_heartbeat();
    feed_word({56'd0, FEED_HEARTBEAT}, 8'hFF, 1'b1);
  endtask

  // Feed sent, and every update past the window in which an order may miss it
  task automatic feed_settle(input int limit);
    int waited;
    waited = 0;
    while (feed_queue.size() > 0 || md_offering) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("feed stuck: %0d words queued", feed_queue.size()));
    end
    core_cycles(70);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (waiting_ready || core_in_reset) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail("ord_tready did not come up after reset");
    end
  endtask

  // Reset pulses, with the pin edges early in a core cycle
  task automatic core_reset_pulse(input real length);
    @(posedge core_clk);
    #(core_period * (0.05 + 0.4 * fraction()));
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic feed_reset_pulse(input real length);
    @(posedge feed_clk);
    #(feed_period * (0.05 + 0.4 * fraction()));
    feed_rst_n = 1'b0;
    #(length);
    feed_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length, input real skew);
    @(posedge core_clk);
    #(core_period * (0.05 + 0.4 * fraction()));
    if (skew >= 0.0) begin
      core_rst_n = 1'b0;
      #(skew);
      feed_rst_n = 1'b0;
      #(length);
      core_rst_n = 1'b1;
      #(skew);
      feed_rst_n = 1'b1;
    end else begin
      feed_rst_n = 1'b0;
      #(-skew);
      core_rst_n = 1'b0;
      #(length);
      feed_rst_n = 1'b1;
      #(-skew);
      core_rst_n = 1'b1;
    end
  endtask

  // Entry pools
  int pool_accounts [$];
  int pool_sessions [$];
  int pool_symbols [$];
  int pool_slots [$];
  logic [31:0] symbol_price [int];
  logic [23:0] symbol_band [int];

  task automatic open_symbol(input int symbol, input logic [31:0] price, input logic [23:0] band);
    feed_update(symbol, 1'b0, price, band);
    symbol_price[symbol] = price;
    symbol_band[symbol] = band;
    send(halt_beat(symbol, 1'b0, next_tag()));
  endtask

  // Wide budgets on every pooled entry
  task automatic open_pools(input logic [31:0] price, input logic [23:0] band);
    foreach (pool_symbols[i])
      open_symbol(pool_symbols[i], price + 32'(i * 1000), band);
    foreach (pool_accounts[i])
      send(credit_beat(pool_accounts[i], 64'h3FFF_FFFF_FFFF_FFFF, next_tag()));
    foreach (pool_slots[i])
      send(headroom_beat(pool_slots[i], 32'hFFFF_FFFF, 32'hFFFF_FFFF, next_tag()));
    foreach (pool_sessions[i])
      send(tokens_beat(pool_sessions[i], 16'hFFFF, 16'hFFFF, 4'd15, next_tag()));
  endtask

  function automatic logic [31:0] new_order_id(input bit wide);
    // no random draw here, since several IDs can be made in one expression
    order_counter = order_counter + 32'd1 + order_counter % 32'd7;
    if (wide)
      return 32'd1_000_000_000 + order_counter;
    return order_counter;
  endfunction

  // An order on pooled entries; wide orders take two egress beats
  function automatic logic [255:0] pool_order(input bit wide);
    logic        side;
    int          session;
    int          account;
    int          slot;
    int          symbol;
    logic [31:0] price;
    logic [31:0] quantity;
    symbol = pool_symbols[pick(pool_symbols.size())];
    if (wide) begin
      price = symbol_price.exists(symbol) ? symbol_price[symbol] : 32'd5_000_000;
      price = price - 32'd500_000 + 32'(pick(1_000_000));
      quantity = 32'd1_000_000 + 32'(pick(8_000_000));
    end else begin
      price = 32'(range(1, 20));
      quantity = 32'(range(1, 60));
    end
    side = pick(2);
    session = pool_sessions[pick(pool_sessions.size())];
    account = pool_accounts[pick(pool_accounts.size())];
    slot = pool_slots[pick(pool_slots.size())];
    return order_beat(side, session, account, symbol, slot, price, quantity, new_order_id(wide));
  endfunction

  // A reserved bit of a message type
  function automatic int reserved_bit(input logic [7:0] kind);
    logic [255:0] mask;
    int           position;
    mask = field_mask(kind);
    do
      position = pick(256);
    while (mask[position]);
    return position;
  endfunction

  // Small budgets on few entries, so that messages meet on one entry at every distance
  function automatic logic [255:0] dense_message(input int malformed_percent);
    logic [255:0] beat;
    int           choice;
    int           index;
    logic [31:0]  long_room;
    logic [15:0]  tokens;
    logic [15:0]  burst;
    choice = pick(100);
    if (choice < 62) begin
      beat = pool_order(0);
    end else if (choice < 70) begin
      index = pool_accounts[pick(pool_accounts.size())];
      beat = credit_beat(index, 64'(pick(3000)), next_tag());
    end else if (choice < 78) begin
      index = pool_slots[pick(pool_slots.size())];
      long_room = 32'(pick(200));
      beat = headroom_beat(index, long_room, 32'(pick(200)), next_tag());
    end else if (choice < 88) begin
      index = pool_sessions[pick(pool_sessions.size())];
      tokens = 16'(pick(6));
      burst = 16'(range(5, 8));
      beat = tokens_beat(index, tokens, burst, 4'(pick(2)), next_tag());
    end else if (choice < 97) begin
      index = pool_symbols[pick(pool_symbols.size())];
      beat = halt_beat(index, pick(3) == 0, next_tag());
    end else begin
      beat = statistics_beat();
    end
    if (int'(pick(100)) < malformed_percent) begin
      choice = pick(5);
      case (choice)
        0: beat[reserved_bit(beat[7:0])] = 1'b1;
        1: begin
          index = 16 * (1 + pick(4));
          if (beat[7:0] != TYPE_ORDER)
            index = 16;
          if (beat[7:0] == TYPE_STATISTICS)
            beat[reserved_bit(beat[7:0])] = 1'b1;
          else if (index == 32 || index == 16)
            beat[index +: 16] = 16'(range(256, 65535));
          else
            beat[index +: 16] = 16'(range(1024, 65535));
        end
        2: begin
          beat[7:0] = 8'(pick(256));
          while (known_type(beat[7:0]))
            beat[7:0] = 8'(pick(256));
        end
        3: begin
          if (beat[7:0] == TYPE_ORDER) begin
            beat[159:128] = '0;
          end else begin
            tokens = 16'(range(5, 9));
            beat = tokens_beat(pool_sessions[0], tokens, 16'(pick(5)), 4'd0, next_tag());
          end
        end
        default: begin
          beat = random_beat();
        end
      endcase
    end
    return beat;
  endfunction

  // Messages that leave the pooled entries alone
  function automatic logic [255:0] side_message();
    logic [255:0] beat;
    case (pick(6))
      0: beat = statistics_beat();
      1: begin
        beat = random_beat();
        beat[7:0] = 8'h20 + 8'(pick(16));
      end
      2: beat = order_beat(0, 300, 3, 3, 3, 32'd10, 32'd1, new_order_id(0));
      3: beat = order_beat(1, 200, 201, 999, 998, 32'd10, 32'd1, new_order_id(0));
      4: beat = halt_beat(999, 1'b1, next_tag());
      default: beat = tokens_beat(200, 16'd3, 16'd9, 4'd1, next_tag());
    endcase
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained accepted two-beat orders, with the figures for throughput and power
  task automatic run_workload();
    int  first;
    int  last;
    int  burst_first;
    int  count;
    real render_cycles;
    real check_cycles;
    int  limit;

    pool_accounts = '{3, 4, 131, 132, 200, 17, 66, 90};
    pool_sessions = '{1, 2, 129, 130};
    pool_symbols = '{100, 101, 228, 108, 612, 5, 1023, 700, 301, 302, 430, 431, 64, 65, 900, 901};
    pool_slots = '{100, 101, 228, 108, 612, 5, 1023, 700, 301, 302, 430, 431, 64, 65, 900, 901};
    open_pools(32'd5_000_000, 24'd2_000_000);
    drain(2000);
    feed_settle(2000);

    // steady stream with live market data
    fork
      begin
        for (int i = 0; i < 1200; i++)
          send(pool_order(1));
        wait_sent(20000);
      end
      begin
        for (int i = 0; i < 120; i++) begin
          int symbol;
          symbol = pool_symbols[feed_pick(pool_symbols.size())];
          if (feed_pick(5) == 0)
            feed_heartbeat();
          feed_update(symbol, 1'b0, symbol_price[symbol] - 32'd100_000 + 32'(feed_pick(200_000)), 24'd2_000_000);
          repeat (8 + feed_pick(8)) @(posedge feed_clk);
        end
      end
    join
    drain(5000);

    count = packet_start_edges.size();
    first = packet_start_edges[count - 1100];
    last = packet_start_edges[count - 101];
    render_cycles = real'(last - first) / 999.0;

    // rejected burst, which the renderer does not limit
    record_edges.delete();
    record_edge_log = 1;
    ord_ready_watch = 1;
    for (int i = 0; i < 200; i++)
      send(order_beat(pick(2), pool_sessions[0], pool_accounts[0], 777, pool_slots[0], 32'd5_000_000,
                      32'd1_000_000, new_order_id(1)));
    wait_sent(2000);
    ord_ready_watch = 0;
    drain(2000);
    record_edge_log = 0;
    burst_first = record_edges[0];
    check_cycles = real'(record_edges[record_edges.size() - 1] - burst_first) / real'(record_edges.size() - 1);

    $display("FIGURE converters %0d", CONVERTERS);
    $display("FIGURE render_cycles_per_order %0.2f", render_cycles);
    $display("FIGURE check_cycles_per_order %0.2f", check_cycles);
    $display("FIGURE decision_cycles %0d", decision_cycles);
    limit = CONVERTERS == 4 ? 2 : 4;
    if (render_cycles > real'(limit))
      fail($sformatf("renderer takes %0.2f cycles an order, limit %0d", render_cycles, limit));
    if (check_cycles > 1.0)
      fail($sformatf("risk check takes %0.2f cycles a decision, limit 1", check_cycles));
  endtask

  // Messages on one entry at distances 1 to 4, directed then dense random
  task automatic hazard_pair(input int distance, input logic [255:0] first, input logic [255:0] second);
    send(first);
    for (int i = 1; i < distance; i++)
      send(order_beat(0, 200, 250, 999, 999, 32'd10, 32'd1, new_order_id(0)));
    send(second);
  endtask

  task automatic run_hazard();
    int account;
    int slot;
    int session;
    int symbol;

    // filler entries stay closed, so fillers are rejected and write nothing
    pool_accounts = '{4, 5, 132, 133};
    pool_sessions = '{4, 5, 132, 133};
    pool_symbols = '{40, 41, 168, 48, 552};
    pool_slots = '{40, 41, 168, 48, 552};
    foreach (pool_symbols[i])
      open_symbol(pool_symbols[i], 32'd10, 24'd8);
    drain(2000);
    feed_settle(2000);

    // Every pass puts its slots in another eighth of the slot range, and its accounts and
    // sessions in the other half of theirs, so that each memory bank meets every distance.
    for (int pass = 0; pass < 8; pass++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        account = 128 * (pass % 2) + 10 + distance;
        slot = 128 * pass + 10 + distance;
        session = 128 * (pass % 2) + 10 + distance;
        symbol = pool_symbols[pass % 5];

        // credit of 1,000 against two orders of 600
        send(credit_beat(account, 64'd1000, next_tag()));
        send(headroom_beat(slot, 32'd1000, 32'd1000, next_tag()));
        send(headroom_beat(slot + 100, 32'd1000, 32'd1000, next_tag()));
        send(tokens_beat(session, 16'd100, 16'd100, 4'd0, next_tag()));
        send(tokens_beat(session + 100, 16'd100, 16'd100, 4'd0, next_tag()));
        drain(500);
        hazard_pair(distance, order_beat(0, session, account, symbol, slot, 32'd6, 32'd100, new_order_id(0)),
                    order_beat(0, session + 100, account, symbol, slot + 100, 32'd6, 32'd100, new_order_id(0)));
        drain(500);

        // headroom of 100 against two buys of 60, and two sells
        send(credit_beat(account, 64'd100000, next_tag()));
        send(headroom_beat(slot, 32'd100, 32'd100, next_tag()));
        drain(500);
        hazard_pair(distance, order_beat(0, session, account, symbol, slot, 32'd10, 32'd60, new_order_id(0)),
                    order_beat(0, session + 100, account + 100, symbol, slot, 32'd10, 32'd60, new_order_id(0)));
        hazard_pair(distance, order_beat(1, session, account, symbol, slot, 32'd10, 32'd60, new_order_id(0)),
                    order_beat(1, session + 100, account + 100, symbol, slot, 32'd10, 32'd60, new_order_id(0)));
        drain(500);

        // one token against two orders
        send(credit_beat(account + 100, 64'd100000, next_tag()));
        send(headroom_beat(slot, 32'd1000, 32'd1000, next_tag()));
        send(tokens_beat(session, 16'd1, 16'd1, 4'd0, next_tag()));
        drain(500);
        hazard_pair(distance, order_beat(0, session, account, symbol, slot, 32'd10, 32'd1, new_order_id(0)),
                    order_beat(0, session, account + 100, symbol, slot + 100, 32'd10, 32'd1, new_order_id(0)));
        drain(500);

        // symbol halt then order, release then order
        send(tokens_beat(session, 16'd100, 16'd100, 4'd0, next_tag()));
        hazard_pair(distance, halt_beat(symbol, 1'b1, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd10, 32'd1, new_order_id(0)));
        hazard_pair(distance, halt_beat(symbol, 1'b0, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd10, 32'd1, new_order_id(0)));
        drain(500);

        // configuration writes before and after orders, and configuration after configuration
        hazard_pair(distance, credit_beat(account, 64'd0, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd10, 32'd1, new_order_id(0)));
        hazard_pair(distance, credit_beat(account, 64'd1000, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd10, 32'd1, new_order_id(0)));
        hazard_pair(distance, order_beat(0, session, account, symbol, slot, 32'd10, 32'd50, new_order_id(0)),
                    credit_beat(account, 64'd600, next_tag()));
        send(order_beat(0, session, account, symbol, slot, 32'd6, 32'd100, new_order_id(0)));
        hazard_pair(distance, headroom_beat(slot, 32'd0, 32'd5, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd1, 32'd1, new_order_id(0)));
        hazard_pair(distance, headroom_beat(slot, 32'd5, 32'd0, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd1, 32'd1, new_order_id(0)));
        hazard_pair(distance, tokens_beat(session, 16'd0, 16'd3, 4'd0, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd1, 32'd1, new_order_id(0)));
        hazard_pair(distance, tokens_beat(session, 16'd2, 16'd3, 4'd0, next_tag()),
                    order_beat(0, session, account, symbol, slot, 32'd1, 32'd1, new_order_id(0)));
        hazard_pair(distance, credit_beat(account, 64'd0, next_tag()), credit_beat(account, 64'd7, next_tag()));
        send(order_beat(0, session, account, symbol, slot, 32'd7, 32'd1, new_order_id(0)));
        send(order_beat(0, session, account, symbol, slot, 32'd1, 32'd1, new_order_id(0)));
        drain(500);
      end
    end

    // one token an epoch: an order every cycle finds the exact edge at which the epoch advances
    send(credit_beat(20, 64'hFFFF_FFFF, next_tag()));
    send(headroom_beat(20, 32'hFFFF_FFFF, 32'hFFFF_FFFF, next_tag()));
    send(tokens_beat(20, 16'd0, 16'd2, 4'd0, next_tag()));
    for (int i = 0; i < 600; i++)
      send(order_beat(0, 20, 20, 41, 20, 32'd10, 32'd1, new_order_id(0)));
    drain(2000);

    // dense random traffic on a few entries that share bank addresses
    for (int i = 0; i < 700; i++)
      send(dense_message(0));
    drain(5000);

    // Every kind of entry met at every distance. The format is one literal, because a
    // concatenated format prints as a number in Verilator.
    for (int kind = 0; kind < 4; kind++)
      $display("pairs on table %0d, distances 1 to 4: order-order %0d %0d %0d %0d, config-order %0d %0d %0d %0d, order-config %0d %0d %0d %0d",
               kind, pair_hits[kind][0][1], pair_hits[kind][0][2], pair_hits[kind][0][3], pair_hits[kind][0][4],
               pair_hits[kind][1][1], pair_hits[kind][1][2], pair_hits[kind][1][3], pair_hits[kind][1][4],
               pair_hits[kind][2][1], pair_hits[kind][2][2], pair_hits[kind][2][3], pair_hits[kind][2][4]);
    for (int kind = 0; kind < 4; kind++)
      for (int distance = 1; distance <= 4; distance++) begin
        if (kind != 3 && pair_hits[kind][0][distance] == 0)
          fail($sformatf("no order pair at distance %0d on table %0d", distance, kind));
        // the gap after a symbol halt message leaves no order at distance 2
        if (pair_hits[kind][1][distance] == 0 && !(kind == 3 && distance == 2))
          fail($sformatf("no configuration then order at distance %0d on table %0d", distance, kind));
        if (pair_hits[kind][2][distance] == 0)
          fail($sformatf("no order then configuration at distance %0d on table %0d", distance, kind));
      end
  endtask

  // Exact limits of every check, and the shortest and longest texts
  task automatic check_limits();
    logic [31:0] top;
    top = 32'hFFFF_FFFF;
    open_symbol(1022, 32'hFFFF_FF00, 24'hFF_FFFF);
    open_symbol(2, 32'd0, 24'd0);
    open_symbol(3, 32'd50, 24'd100);
    open_symbol(7, 32'd500, 24'd500);
    open_symbol(9, 32'd1000, 24'd100);
    send(credit_beat(2, 64'hFFFF_FFFF_FFFF_FFFF, next_tag()));
    send(credit_beat(3, 64'd600, next_tag()));
    send(credit_beat(4, 64'hFFFF_FFFF_FFFF, next_tag()));
    send(headroom_beat(2, top, top, next_tag()));
    send(headroom_beat(3, top, top, next_tag()));
    send(headroom_beat(4, 32'd100, 32'd100, next_tag()));
    send(headroom_beat(5, top, top, next_tag()));
    send(tokens_beat(2, 16'hFFFF, 16'hFFFF, 4'd15, next_tag()));
    send(tokens_beat(5, 16'd0, 16'd0, 4'd3, next_tag()));
    send(tokens_beat(6, 16'd3, 16'd3, 4'd0, next_tag()));
    drain(2000);
    feed_settle(2000);

    // 64-bit notional against the largest credit, then what is left of it
    send(order_beat(0, 2, 2, 1022, 2, top, top, top));
    send(order_beat(0, 2, 2, 1022, 3, top, top, 32'd17));
    send(order_beat(1, 2, 2, 1022, 2, 32'hFEFF_FF01, 32'd1, 32'd18));

    // credit used up exactly, then a zero notional
    send(order_beat(0, 2, 3, 3, 5, 32'd6, 32'd100, 32'd19));
    send(order_beat(0, 2, 3, 3, 5, 32'd0, 32'd1, 32'd20));
    send(order_beat(0, 2, 3, 3, 5, 32'd1, 32'd1, 32'd21));

    // headroom used up exactly on each side
    send(order_beat(0, 2, 4, 9, 4, 32'd1000, 32'd100, 32'd22));
    send(order_beat(0, 2, 4, 9, 4, 32'd1000, 32'd1, 32'd23));
    send(order_beat(1, 2, 4, 9, 4, 32'd1000, 32'd101, 32'd24));
    send(order_beat(1, 2, 4, 9, 4, 32'd1000, 32'd100, 32'd25));

    // collar edges, a band below zero and one above the 32-bit range
    send(order_beat(0, 2, 4, 9, 5, 32'd900, 32'd1, 32'd26));
    send(order_beat(0, 2, 4, 9, 5, 32'd1100, 32'd1, 32'd27));
    send(order_beat(0, 2, 4, 9, 5, 32'd899, 32'd1, 32'd28));
    send(order_beat(0, 2, 4, 9, 5, 32'd1101, 32'd1, 32'd29));
    send(order_beat(0, 2, 4, 3, 5, 32'd0, 32'd1, 32'd30));
    send(order_beat(0, 2, 4, 3, 5, 32'd151, 32'd1, 32'd31));
    send(order_beat(0, 2, 4, 1022, 5, top, 32'd1, 32'd32));
    send(order_beat(0, 2, 4, 1022, 5, 32'hFEFF_FF00, 32'd1, 32'd33));

    // texts of 30, 32 and 33 bytes
    send(order_beat(0, 2, 4, 2, 5, 32'd0, 32'd1, 32'd0));
    send(order_beat(0, 2, 4, 7, 5, 32'd500, 32'd1, 32'd5));
    send(order_beat(1, 2, 4, 7, 5, 32'd1000, 32'd1, 32'd5));

    // empty bucket, and tokens equal to burst
    send(order_beat(0, 5, 4, 9, 5, 32'd1000, 32'd1, 32'd34));
    send(order_beat(0, 6, 4, 9, 5, 32'd1000, 32'd1, 32'd35));
    drain(2000);
  endtask

  // A value with the given number of decimal digits
  function automatic longint digits_value(input int digits);
    logic [63:0] draw;
    longint low;
    longint high;
    low = 1;
    for (int i = 1; i < digits; i++)
      low = low * 10;
    high = low * 10 - 1;
    if (digits == 1)
      low = 0;
    if (high > 64'hFFFF_FFFF)
      high = 64'hFFFF_FFFF;
    draw[63:32] = next_random();
    draw[31:0] = next_random();
    return low + longint'(draw % 64'(high - low + 1));
  endfunction

  // Orders whose four numbers take every length, so the compaction meets every
  // field layout. Symbols of one to four digits sit in each price range.
  task automatic check_texts(input int count);
    logic [63:0] credit;
    int          index;
    logic [31:0] quantity;
    logic [31:0] order_id;
    int          price_digits;
    int          symbol;
    logic [31:0] price;
    int          range_symbols [4][4];
    range_symbols = '{'{3, 33, 333, 1003}, '{4, 44, 444, 1004}, '{6, 66, 666, 1006}, '{8, 88, 888, 1008}};
    for (int i = 0; i < 4; i++) begin
      open_symbol(range_symbols[0][i], 32'd0, 24'hFF_FFFF);
      open_symbol(range_symbols[1][i], 32'd500_000_000, 24'hFF_FFFF);
      open_symbol(range_symbols[2][i], 32'd4_000_000_000, 24'hFF_FFFF);
      open_symbol(range_symbols[3][i], 32'hFFFF_FF00, 24'hFF_FFFF);
    end
    send(tokens_beat(30, 16'hFFFF, 16'hFFFF, 4'd15, next_tag()));
    drain(2000);
    feed_settle(2000);
    for (int n = 0; n < count; n++) begin
      price_digits = range(1, 10);
      symbol = range_symbols[0][pick(4)];
      price = 32'(digits_value(price_digits));
      if (price_digits == 8)
        price = 32'd10_000_000 + 32'(pick(6_777_216));
      if (price_digits == 9) begin
        symbol = range_symbols[1][pick(4)];
        price = 32'd500_000_000 - 32'd16_000_000 + 32'(pick(32_000_000));
      end
      if (price_digits == 10) begin
        index = 2 + pick(2);
        symbol = range_symbols[index][pick(4)];
        price = symbol_price[symbol] - 32'd16_000_000 + 32'(pick(16_000_000));
        if (symbol_price[symbol] == 32'hFFFF_FF00)
          price = 32'hFFFF_FFFF - 32'(pick(16_000_000));
      end
      quantity = 32'(digits_value(range(1, 10))) | 32'd1;
      order_id = 32'(digits_value(range(1, 10)));

      // credit of exactly the notional, or one less, so every product bit decides
      credit = {32'd0, price} * {32'd0, quantity};
      if (credit != 0 && pick(2) == 0)
        credit = credit - 64'd1;
      send(credit_beat(30, credit, next_tag()));
      send(headroom_beat(30, 32'hFFFF_FFFF, 32'hFFFF_FFFF, next_tag()));
      send(order_beat(pick(2), 30, 30, symbol, 30, price, quantity, order_id));
    end
    drain(5000);
  endtask

  // Configuration between orders, with out-of-range, malformed and unknown messages
  task automatic run_config();
    pool_accounts = '{0, 1, 128, 255};
    pool_sessions = '{0, 1, 128, 255};
    pool_symbols = '{0, 1, 512, 1023, 129};
    pool_slots = '{0, 1, 512, 1023, 129};
    foreach (pool_symbols[i])
      open_symbol(pool_symbols[i], 32'd10, 24'd8);
    drain(2000);
    feed_settle(2000);

    // every kind of bad message on its own
    send(order_beat(0, 256, 0, 0, 0, 32'd10, 32'd1, new_order_id(0)));
    send(order_beat(0, 0, 256, 0, 0, 32'd10, 32'd1, new_order_id(0)));
    send(order_beat(0, 0, 0, 1024, 0, 32'd10, 32'd1, new_order_id(0)));
    send(order_beat(0, 0, 0, 0, 1024, 32'd10, 32'd1, new_order_id(0)));
    send(order_beat(1, 65535, 65535, 65535, 65535, 32'd10, 32'd0, new_order_id(0)));
    send(order_beat(0, 0, 0, 0, 0, 32'd10, 32'd0, new_order_id(0)));
    send(halt_beat(1024, 1'b0, next_tag()));
    send(headroom_beat(1024, 32'd5, 32'd5, next_tag()));
    send(credit_beat(256, 64'd5, next_tag()));
    send(tokens_beat(256, 16'd1, 16'd2, 4'd0, next_tag()));
    send(tokens_beat(0, 16'd3, 16'd2, 4'd0, next_tag()));
    for (int kind = 0; kind < 256; kind += 7) begin
      logic [255:0] beat;
      beat = random_beat();
      beat[7:0] = 8'(kind);
      if (!known_type(beat[7:0]))
        send(beat);
    end
    foreach (pool_symbols[i]) begin
      logic [255:0] beat;
      beat = order_beat(0, 0, 0, pool_symbols[i], 0, 32'd10, 32'd1, new_order_id(0));
      beat[reserved_bit(TYPE_ORDER)] = 1'b1;
      send(beat);
      beat = halt_beat(pool_symbols[i], 1'b0, next_tag());
      beat[reserved_bit(TYPE_HALT)] = 1'b1;
      send(beat);
      beat = headroom_beat(pool_slots[i], 32'd5, 32'd5, next_tag());
      beat[reserved_bit(TYPE_HEADROOM)] = 1'b1;
      send(beat);
      beat = credit_beat(pool_accounts[i % 4], 64'd5, next_tag());
      beat[reserved_bit(TYPE_CREDIT)] = 1'b1;
      send(beat);
      beat = tokens_beat(pool_sessions[i % 4], 16'd1, 16'd2, 4'd0, next_tag());
      beat[reserved_bit(TYPE_TOKENS)] = 1'b1;
      send(beat);
      beat = statistics_beat();
      beat[reserved_bit(TYPE_STATISTICS)] = 1'b1;
      send(beat);
    end
    drain(2000);
    check_limits();
    check_texts(300);

    // interleaved traffic with a share of bad messages
    for (int i = 0; i < 600; i++)
      send(dense_message(25));
    drain(5000);
  endtask

  // Random ready patterns on both outputs
  task automatic run_handshake();
    pool_accounts = '{7, 8, 135};
    pool_sessions = '{7, 8, 135};
    pool_symbols = '{70, 71, 198, 582};
    pool_slots = '{70, 71, 198, 582};
    open_pools(32'd5_000_000, 24'd2_000_000);
    open_symbol(198, 32'd10, 24'd8);
    open_symbol(582, 32'd12, 24'd8);
    drain(2000);
    feed_settle(2000);
    for (int phase = 0; phase < 8; phase++) begin
      ack_ready_percent = 20 + pick(70);
      tx_ready_percent = 20 + pick(70);
      if (phase == 0)
        ack_ready_percent = 90;
      if (phase == 1)
        ack_ready_percent = 10;
      if (phase == 2)
        tx_ready_percent = 10;
      if (phase == 3)
        tx_ready_percent = 95;
      ord_gap_percent = phase == 4 ? 50 : 0;
      for (int i = 0; i < 90; i++)
        if (pick(4) == 0)
          send(side_message());
        else
          send(pool_order(pick(2)));
      wait_sent(20000);
      if (phase == 5) begin
        // hold both outputs until every queue is full, then release
        ack_hold_low = 1;
        tx_hold_low = 1;
        for (int i = 0; i < 40; i++)
          send(pool_order(1));
        core_cycles(200);
        ack_hold_low = 0;
        core_cycles(30);
        tx_hold_low = 0;
      end
    end
    ack_ready_percent = 50;
    tx_ready_percent = 50;
    ord_gap_percent = 0;
    drain(20000);

    // egress buffer filled to the top, then emptied at random
    tx_hold_low = 1;
    for (int i = 0; i < 90; i++)
      send(order_beat(pick(2), 7, 7, 70, 70, symbol_price[70], 32'd1_000_000, new_order_id(1)));
    core_cycles(400);
    tx_hold_low = 0;
    drain(5000);

    // from empty output stages, with ready held low, valid must still rise
    ack_ready_percent = 100;
    tx_ready_percent = 100;
    tx_hold_low = 1;
    for (int i = 0; i < 6; i++)
      send(order_beat(0, 7, 7, 70, 70, symbol_price[70], 32'd1_000_000, new_order_id(1)));
    core_cycles(150);
    tx_hold_low = 0;
    drain(2000);
    ack_hold_low = 1;
    for (int i = 0; i < 6; i++)
      send(order_beat(1, 8, 8, 71, 71, symbol_price[71], 32'd1_000_000, new_order_id(1)));
    core_cycles(60);
    ack_hold_low = 0;
    drain(2000);
  endtask

  // Market data across the crossing: full rate against symbol halt packets, framing, statistics
  task automatic run_feed();
    int          updated [$];
    logic [31:0] price;
    int          symbol;

    pool_accounts = '{9};
    pool_sessions = '{9};
    pool_slots = '{9};
    open_pools(32'd5_000_000, 24'd0);
    drain(2000);
    feed_settle(2000);

    // 1,024 symbol halt packets against back-to-back feed words
    md_ready_watch = 1;
    fork
      begin
        for (int s = 0; s < SYMBOLS; s++)
          send(halt_beat(s, 1'b0, next_tag()));
        wait_sent(10000);
      end
      begin
        for (int i = 0; i < 460; i++) begin
          symbol = (i * 37) % SYMBOLS;
          price = 32'd2_000_000 + 32'(i * 11);
          feed_update(symbol, i % 9 == 0, price, 24'd0);
          symbol_price[symbol] = price;
          symbol_band[symbol] = 24'd0;
          updated.push_back(symbol);
        end
        while (feed_queue.size() > 0)
          @(posedge feed_clk);
      end
    join
    while (feed_queue.size() > 0 || md_offering)
      @(posedge feed_clk);
    md_ready_watch = 0;
    drain(5000);
    core_cycles(40);

    // one order at each updated symbol's latest price: accepted only if no update was lost
    foreach (updated[i])
      if (i % 2 == 0 || i > 400)
        send(order_beat(0, 9, 9, updated[i], 9, symbol_price[updated[i]], 32'd1, new_order_id(0)));
    send(statistics_beat());
    drain(5000);

    // framing faults, each followed by a good update whose order proves the parser is aligned
    for (int fault = 0; fault < 9; fault++) begin
      symbol = 50 + fault;
      case (fault)
        0: feed_word(update_word0(symbol, 1'b0, 32'd42), 8'hFF, 1'b1);
        1: begin
          feed_word(update_word0(symbol, 1'b0, 32'd42), 8'hFF, 1'b0);
          feed_word(64'd0, 8'hFF, 1'b0);
          feed_word(64'd0, 8'hFF, 1'b1);
        end
        2: begin
          feed_word(update_word0(symbol, 1'b0, 32'd42), 8'h7F, 1'b0);
          feed_word(64'd0, 8'hFF, 1'b1);
        end
        3: begin
          feed_word(update_word0(symbol, 1'b0, 32'd42), 8'hFF, 1'b0);
          feed_word(64'd0, 8'hFE, 1'b1);
        end
        4: feed_update(1024 + symbol, 1'b0, 32'd42, 24'd0);
        5: begin
          feed_word({56'd0, 8'h03}, 8'hFF, 1'b0);
          feed_word(update_word0(symbol, 1'b0, 32'd42), 8'hFF, 1'b1);
        end
        6: begin
          feed_word({56'd0, FEED_HEARTBEAT}, 8'hFF, 1'b0);
          feed_word(update_word0(symbol, 1'b0, 32'd42), 8'hFF, 1'b1);
        end
        7: feed_word({56'd0, FEED_HEARTBEAT}, 8'h0F, 1'b1);
        default: begin
          feed_word({56'd0, 8'h00}, 8'hFF, 1'b1);
        end
      endcase
      feed_update(symbol + 20, 1'b0, 32'd77, 24'd0);
      send(halt_beat(symbol, 1'b0, next_tag()));
      send(halt_beat(symbol + 20, 1'b0, next_tag()));
    end
    md_gap_percent = 30;
    for (int i = 0; i < 10; i++) begin
      feed_heartbeat();
      feed_update(90 + i, 1'b0, 32'd3000 + 32'(i), 24'd5);
    end
    feed_settle(4000);
    md_gap_percent = 0;
    for (int fault = 0; fault < 9; fault++) begin
      send(order_beat(0, 9, 9, 50 + fault, 9, 32'd42, 32'd1, new_order_id(0)));
      send(order_beat(0, 9, 9, 70 + fault, 9, 32'd77, 32'd1, new_order_id(0)));
    end
    for (int i = 0; i < 10; i++)
      send(order_beat(1, 9, 9, 90 + i, 9, 32'd2998 + 32'(i), 32'd1, new_order_id(0)));
    send(statistics_beat());
    drain(3000);

    // statistics while words are still crossing
    for (int i = 0; i < 20; i++) begin
      feed_heartbeat();
      feed_update(200 + i, 1'b0, 32'd1, 24'd1);
    end
    for (int i = 0; i < 6; i++) begin
      core_cycles(20);
      send(statistics_beat());
    end
    feed_settle(4000);
    send(statistics_beat());
    drain(3000);

    // Updates wait in the crossing FIFO behind the initialization, then drain against
    // back-to-back symbol halt packets, so the parser must hold each write until granted.
    fork
      for (int i = 0; i < 100; i++) begin
        symbol = 860 + i;
        price = 32'd3_000_000 + 32'(i * 7);
        feed_update(symbol, 1'b0, price, 24'd0);
        symbol_price[symbol] = price;
      end
      begin
        core_cycles(30);
        core_reset_pulse(RESET_MINIMUM);
        for (int s = 600; s < 856; s++)
          send(halt_beat(s, 1'b0, next_tag()));
        for (int s = 860; s < 960; s++)
          send(halt_beat(s, 1'b0, next_tag()));
        open_pools(32'd5_000_000, 24'd0);
      end
    join
    while (feed_queue.size() > 0 || md_offering)
      @(posedge feed_clk);
    drain(5000);
    core_cycles(70);
    for (int s = 860; s < 960; s++)
      send(order_beat(0, 9, 9, s, 9, symbol_price[s], 32'd1, new_order_id(0)));
    send(statistics_beat());
    drain(3000);
  endtask

  // Orders that meet feed updates of their symbol inside and outside the window
  task automatic run_window();
    logic [31:0] old_price;
    logic [31:0] new_price;
    int          symbol;

    pool_accounts = '{11};
    pool_sessions = '{11};
    pool_slots = '{11};
    pool_symbols = '{300, 301};
    open_pools(32'd1000, 24'd0);
    drain(2000);
    feed_settle(2000);

    for (int round = 0; round < 12; round++) begin
      symbol = pool_symbols[round % 2];
      old_price = symbol_price[symbol];
      new_price = old_price + 32'd100;
      ord_gap_percent = round % 3 == 0 ? 0 : 40;
      fork
        begin
          for (int i = 0; i < 70; i++) begin
            send(order_beat(i % 2, 11, 11, symbol, 11, i % 3 == 0 ? old_price : new_price, 32'd1, new_order_id(0)));
            if (i % 17 == 5)
              send(halt_beat(symbol, round % 4 == 1 && i < 40, next_tag()));
          end
          wait_sent(5000);
        end
        begin
          repeat (feed_range(2, 12)) @(posedge feed_clk);
          md_gap_percent = round % 2 == 0 ? 0 : 50;
          feed_update(symbol, round % 5 == 4, new_price, 24'd0);
          if (round % 3 == 2)
            feed_update(symbol, 1'b0, new_price, 24'd0);
        end
      join
      symbol_price[symbol] = new_price;
      md_gap_percent = 0;
      send(halt_beat(symbol, 1'b0, next_tag()));
      drain(5000);
    end
    ord_gap_percent = 0;

    // configuration halt and feed halt on one symbol, set in either order
    feed_update(302, 1'b1, 32'd500, 24'd10);
    send(halt_beat(302, 1'b0, next_tag()));
    feed_settle(2000);
    send(order_beat(0, 11, 11, 302, 11, 32'd500, 32'd1, new_order_id(0)));
    feed_update(302, 1'b0, 32'd500, 24'd10);
    send(halt_beat(302, 1'b1, next_tag()));
    feed_settle(2000);
    send(order_beat(0, 11, 11, 302, 11, 32'd500, 32'd1, new_order_id(0)));
    send(halt_beat(302, 1'b0, next_tag()));
    send(order_beat(0, 11, 11, 302, 11, 32'd505, 32'd1, new_order_id(0)));
    send(order_beat(0, 11, 11, 302, 11, 32'd511, 32'd1, new_order_id(0)));
    drain(3000);
  endtask

  // Feed traffic on scratch symbols 800 to 831 while resets strike; a lost
  // word 1 of these updates would read as an update of symbol 840 to 847
  task automatic scratch_feed(input int count);
    for (int i = 0; i < count; i++) begin
      if (pick(4) == 0) begin
        feed_heartbeat();
      end else begin
        feed_word(update_word0(800 + pick(32), 1'b0, 32'd1), 8'hFF, 1'b0);
        feed_word({32'd999_999, 16'(840 + pick(8)), 16'h0001}, 8'hFF, 1'b1);
      end
    end
  endtask

  // Checked symbols 840 to 847. An order at 999,999 is rejected for its collar
  // unless a lost word has been read as an update, then fresh updates are
  // checked by one order each at the new price.
  task automatic check_symbols(input logic [31:0] price);
    feed_settle(3000);
    for (int s = 840; s < 848; s++)
      send(order_beat(0, 12, 12, s, 12, 32'd999_999, 32'd1, new_order_id(0)));
    for (int s = 840; s < 848; s++) begin
      feed_update(s, 1'b0, price + 32'(s), 24'd0);
      send(halt_beat(s, 1'b0, next_tag()));
    end
    feed_settle(3000);
    for (int s = 840; s < 848; s++)
      send(order_beat(0, 12, 12, s, 12, price + 32'(s), 32'd1, new_order_id(0)));
  endtask

  task automatic open_check_entries();
    send(credit_beat(12, 64'h3FFF_FFFF_FFFF_FFFF, next_tag()));
    send(headroom_beat(12, 32'hFFFF_FFFF, 32'hFFFF_FFFF, next_tag()));
    send(tokens_beat(12, 16'hFFFF, 16'hFFFF, 4'd15, next_tag()));
  endtask

  // Core reset alone in every phase of each handshake
  task automatic run_core_reset();
    pool_accounts = '{12, 13};
    pool_sessions = '{12, 13};
    pool_symbols = '{120, 121, 248};
    pool_slots = '{12, 13};
    for (int phase = 0; phase < 9; phase++) begin
      open_pools(32'd5_000_000, 24'd2_000_000);
      drain(3000);
      feed_settle(3000);
      scratch_feed(40);
      ack_ready_percent = 100;
      tx_ready_percent = 100;
      case (phase)
        0: begin
          // beat taken at the edge just before the pin falls
          for (int i = 0; i < 30; i++)
            send(pool_order(i % 2));
          core_cycles(12);
        end
        1: begin
          // source stalled by ord_tready low
          ack_hold_low = 1;
          for (int i = 0; i < 60; i++)
            send(pool_order(0));
          core_cycles(80);
        end
        2: begin
          // record offered, not taken
          ack_hold_low = 1;
          for (int i = 0; i < 3; i++)
            send(pool_order(0));
          core_cycles(20);
        end
        3: begin
          // records leaving every cycle
          for (int i = 0; i < 40; i++)
            send(dense_message(0));
          core_cycles(15);
        end
        4: begin
          // after the first beat of a two-beat packet
          send(pool_order(1));
          send(pool_order(1));
          while (tx_first_beat)
            @(posedge core_clk);
          tx_hold_low = 1;
          core_cycles(3);
        end
        5: begin
          // egress beats leaving every cycle
          for (int i = 0; i < 20; i++)
            send(pool_order(1));
          core_cycles(25);
        end
        6: begin
          // idle ports
          core_cycles(10);
        end
        7: begin
          // egress held, records flowing
          tx_hold_low = 1;
          for (int i = 0; i < 20; i++)
            send(pool_order(1));
          core_cycles(30);
        end
        default: begin
          // held longer than the minimum, feed words crossing
          scratch_feed(20);
          for (int i = 0; i < 10; i++)
            send(pool_order(1));
          core_cycles(9);
        end
      endcase
      core_reset_pulse(phase == 8 ? 300.0 : RESET_MINIMUM);
      ack_hold_low = 0;
      tx_hold_low = 0;

      // held beat taken on the first ready edge; old entries are all closed now
      ord_queue.delete();
      if (!ord_offering)
        send(pool_order(1));
      wait_ready(400);
      foreach (pool_symbols[i])
        send(order_beat(0, pool_sessions[i % 2], pool_accounts[i % 2], pool_symbols[i], pool_slots[i % 2],
                        32'd0, 32'd1, new_order_id(0)));
      for (int i = 0; i < 8; i++)
        send(pool_order(i % 2));
      drain(3000);
      open_check_entries();
      check_symbols(32'd40_000 + 32'(phase * 100));
      drain(3000);
    end
    if (cut_packets == 0)
      fail("no core reset fell inside an egress packet");
  endtask

  // Feed reset alone at every word of a message, with the order stream running
  task automatic run_feed_reset();
    int word_position;
    int words_before;
    pool_accounts = '{12};
    pool_sessions = '{12};
    pool_slots = '{12};
    pool_symbols = '{150};
    open_pools(32'd5_000_000, 24'd2_000_000);
    open_check_entries();
    drain(3000);
    check_symbols(32'd50_000);
    drain(3000);
    for (int round = 0; round < 8; round++) begin
      word_position = round % 4;
      scratch_feed(6);
      while (feed_queue.size() > 0 || md_offering)
        @(posedge feed_clk);

      // the message that the reset cuts, a three-word one in the last position
      words_before = feed_words_taken;
      if (word_position == 3) begin
        feed_word({56'd0, FEED_HEARTBEAT}, 8'hFF, 1'b0);
        feed_word({32'd999_999, 16'(840 + pick(8)), 16'h0001}, 8'hFF, 1'b0);
        feed_word({32'd999_999, 16'(840 + pick(8)), 16'h0001}, 8'hFF, 1'b1);
      end else begin
        feed_word(update_word0(810, 1'b0, 32'd1), 8'hFF, 1'b0);
        feed_word({32'd999_999, 16'(840 + pick(8)), 16'h0001}, 8'hFF, 1'b1);
      end
      scratch_feed(8);
      while (feed_words_taken < words_before + word_position - 1)
        @(posedge feed_clk);

      // the order stream must not stall for a feed reset
      ord_ready_watch = 1;
      for (int i = 0; i < 100; i++)
        send(order_beat(0, 12, 12, 777, 12, 32'd5, 32'd1, new_order_id(0)));
      feed_reset_pulse(RESET_MINIMUM + (round == 7 ? 200.0 : 0.0));

      // a source reset with the block starts again at a message boundary
      if (round % 2 == 1 && !last_taken_last) begin
        md_offering = 0;
        while (feed_queue.size() > 0 && !feed_queue[0].last)
          void'(feed_queue.pop_front());
        if (feed_queue.size() > 0)
          void'(feed_queue.pop_front());
      end
      wait_sent(3000);
      ord_ready_watch = 0;
      feed_heartbeat();
      check_symbols(32'd60_000 + 32'(round * 100));
      send(statistics_beat());
      drain(3000);
    end
  endtask

  // Both resets at their minimum length, together and overlapping, from a used state
  task automatic run_reset_both();
    pool_accounts = '{14, 15, 142};
    pool_sessions = '{14, 15, 142};
    pool_symbols = '{140, 141, 268, 652};
    pool_slots = '{140, 141, 268, 652};
    for (int round = 0; round < 5; round++) begin
      open_pools(32'd5_000_000, 24'd2_000_000);
      for (int i = 0; i < 30; i++)
        send(pool_order(pick(2)));
      scratch_feed(30);
      ack_ready_percent = 60;
      tx_ready_percent = 60;
      core_cycles(20 + pick(60));
      case (round)
        0: both_reset_pulse(RESET_MINIMUM, 0.0);
        1: both_reset_pulse(RESET_MINIMUM, 7.3);
        2: both_reset_pulse(RESET_MINIMUM, -11.1);
        3: begin
          fork
            core_reset_pulse(RESET_MINIMUM);
            begin
              #(30.0);
              feed_reset_pulse(RESET_MINIMUM);
            end
          join
        end
        default: both_reset_pulse(RESET_MINIMUM, 0.4);
      endcase
      ack_ready_percent = 100;
      tx_ready_percent = 100;
      ord_queue.delete();
      if (!ord_offering)
        send(pool_order(1));
      wait_ready(400);
      foreach (pool_symbols[i])
        send(order_beat(0, pool_sessions[i % 3], pool_accounts[i % 3], pool_symbols[i], pool_slots[i],
                        32'd5_000_000, 32'd1, new_order_id(0)));
      send(statistics_beat());
      drain(3000);
      feed_heartbeat();
      open_check_entries();
      check_symbols(32'd80_000 + 32'(round * 100));
      send(statistics_beat());
      drain(3000);
    end
  endtask

  // A reset in each core cycle of a word's transfer between the clocks
  task automatic run_crossing_reset();
    int words_before;
    pool_accounts = '{12};
    pool_sessions = '{12};
    pool_slots = '{12};
    pool_symbols = '{160};
    open_check_entries();
    drain(3000);
    for (int offset = 0; offset < 8; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        feed_update(841, 1'b0, 32'd1000, 24'd0);
        feed_heartbeat();
        words_before = feed_words_taken;
        while (feed_words_taken == words_before)
          @(posedge core_clk);
        core_cycles(offset);
        case (kind)
          0: core_reset_pulse(RESET_MINIMUM);
          1: feed_reset_pulse(RESET_MINIMUM);
          default: both_reset_pulse(RESET_MINIMUM, 0.3 * real'(offset));
        endcase
        wait_ready(400);
        if (kind != 1)
          open_check_entries();
        feed_heartbeat();
        check_symbols(32'd90_000 + 32'(offset * 1000 + kind * 100));
        send(statistics_beat());
        drain(3000);
      end
  endtask

  // Everything at once, with random ready patterns and an occasional reset
  task automatic run_random();
    pool_accounts = '{20, 21, 148};
    pool_sessions = '{20, 21, 148};
    pool_symbols = '{20, 21, 148, 532};
    pool_slots = '{20, 21, 148, 532};
    for (int round = 0; round < 4; round++) begin
      foreach (pool_symbols[i])
        open_symbol(pool_symbols[i], 32'd10, 24'd8);
      drain(2000);
      feed_settle(2000);
      ack_ready_percent = 30 + pick(70);
      tx_ready_percent = 30 + pick(70);
      ord_gap_percent = pick(30);
      md_gap_percent = pick(50);
      fork
        begin
          for (int i = 0; i < 300; i++)
            send(dense_message(8));
          wait_sent(20000);
        end
        begin
          for (int i = 0; i < 40; i++) begin
            if (feed_pick(3) == 0) begin
              feed_heartbeat();
            end else begin
              int          symbol;
              logic        halt;
              logic [31:0] price;
              symbol = pool_symbols[feed_pick(pool_symbols.size())];
              halt = feed_pick(6) == 0;
              price = 32'(feed_range(8, 12));
              feed_update(symbol, halt, price, 24'(feed_range(5, 9)));
            end
            repeat (feed_pick(10)) @(posedge feed_clk);
          end
        end
      join
      drain(20000);
      if (round == 1)
        core_reset_pulse(RESET_MINIMUM);
      if (round == 2)
        feed_reset_pulse(RESET_MINIMUM);
      wait_ready(400);
      md_gap_percent = 0;
      feed_heartbeat();
      feed_settle(2000);
    end
    ord_gap_percent = 0;
    ack_ready_percent = 100;
    tx_ready_percent = 100;
    send(statistics_beat());
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence of a run

  real watchdog_ns = 40000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // +inject= bends one check on purpose (record, text, latency, gap, reset, rise,
    // statistics, axi, window or fifo), to see that check fail; +trace lists every handshake
    void'($value$plusargs("inject=%s", inject));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    core_state = core_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    feed_state = feed_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    feed_traffic_state = feed_traffic_state ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    void'(next_random());
    if (inject == "latency")
      latency_limit = 3;
    feed_phase = fraction();
    model = new();
    tracker = new(core_period);
    tracker.strict = inject == "window";
    started = 1;

    // orders on entries never configured, the first one waiting for the first ready edge
    for (int i = 0; i < 16; i++) begin
      logic [255:0] beat;
      beat = order_beat(0, 0, 0, 0, 0, 32'd0, 32'd1, new_order_id(0));
      beat[8] = pick(2);
      beat[31:16] = 16'(pick(256));
      beat[47:32] = 16'(pick(256));
      beat[63:48] = 16'(pick(1024));
      beat[79:64] = 16'(pick(1024));
      if (i >= 4)
        beat[127:96] = next_random();
      beat[159:128] = 32'd1 + 32'(pick(1000));
      send(beat);
    end

    // power-up with both resets low
    core_rst_n = 1'b0;
    feed_rst_n = 1'b0;
    #(RESET_MINIMUM + 0.5 * fraction());
    core_rst_n = 1'b1;
    #(3.0 * fraction());
    feed_rst_n = 1'b1;
    wait_ready(400);
    ack_ready_percent = 100;
    tx_ready_percent = 100;

    // the feed path may discard the first message after a reset
    feed_heartbeat();

    case (test_name)
      "workload": run_workload();
      "hazard": run_hazard();
      "config": run_config();
      "handshake": run_handshake();
      "feed": run_feed();
      "window": run_window();
      "core_reset": run_core_reset();
      "feed_reset": run_feed_reset();
      "reset_both": run_reset_both();
      "crossing_reset": run_crossing_reset();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain(20000);
    if (messages_taken == 0 || records_seen + messages_abandoned != messages_taken)
      fail($sformatf("%0d messages taken, %0d records seen, %0d abandoned in a reset", messages_taken, records_seen,
                     messages_abandoned));
    $display("bench %s: %0d messages, %0d records, %0d accepted, %0d egress packets, %0d feed words, %0d core cycles",
             test_name, messages_taken, records_seen, orders_accepted, packets_seen, feed_words_taken, core_edge);
    $display("reasons malformed %0d, range %0d, halted %0d, collar %0d, headroom %0d, credit %0d, tokens %0d",
             reason_counts[8], reason_counts[9], reason_counts[10], reason_counts[11], reason_counts[12],
             reason_counts[13], reason_counts[14]);
    $display("orders inside a feed window %0d, of which %0d saw the new entry", window_orders, window_new);
    $display("slowest ord_tready rise after core_rst_n: %0d core cycles", slowest_ready);
    $display("feed messages cut by a reset %0d, optional after a reset %0d", tracker.broken_count,
             tracker.optional_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (started);
    #(watchdog_ns);
    fail("watchdog expired");
  end

endmodule
