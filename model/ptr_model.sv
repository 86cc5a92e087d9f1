// Beaune-PTR reference model at the message level

`timescale 1ns/1ps

package ptr_model_pkg;

  localparam int SYMBOLS = 1024;
  localparam int SLOTS = 1024;
  localparam int ACCOUNTS = 256;
  localparam int SESSIONS = 256;

  // message types
  localparam bit [7:0] TYPE_ORDER = 8'h01;
  localparam bit [7:0] TYPE_HALT = 8'h11;
  localparam bit [7:0] TYPE_HEADROOM = 8'h12;
  localparam bit [7:0] TYPE_CREDIT = 8'h13;
  localparam bit [7:0] TYPE_TOKENS = 8'h14;
  localparam bit [7:0] TYPE_STATISTICS = 8'h1F;

  // reject reasons, as bits of ack_data
  localparam int REASON_MALFORMED = 8;
  localparam int REASON_RANGE = 9;
  localparam int REASON_HALTED = 10;
  localparam int REASON_COLLAR = 11;
  localparam int REASON_HEADROOM = 12;
  localparam int REASON_CREDIT = 13;
  localparam int REASON_TOKENS = 14;

  // feed message types
  localparam bit [7:0] FEED_UPDATE = 8'h01;
  localparam bit [7:0] FEED_HEARTBEAT = 8'h02;

  typedef struct packed {
    logic [31:0] price;
    logic [23:0] band;
    logic        feed_halt;
  } parser_fields_t;

  // Message builders

  function automatic logic [255:0] order_beat(input logic side, input int session, input int account,
                                              input int symbol, input int slot, input logic [31:0] price,
                                              input logic [31:0] quantity, input logic [31:0] order_id);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = TYPE_ORDER;
    beat[8] = side;
    beat[31:16] = session[15:0];
    beat[47:32] = account[15:0];
    beat[63:48] = symbol[15:0];
    beat[79:64] = slot[15:0];
    beat[127:96] = price;
    beat[159:128] = quantity;
    beat[191:160] = order_id;
    return beat;
  endfunction

  function automatic logic [255:0] halt_beat(input int symbol, input logic halt, input logic [31:0] tag);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = TYPE_HALT;
    beat[31:16] = symbol[15:0];
    beat[64] = halt;
    beat[191:160] = tag;
    return beat;
  endfunction

  function automatic logic [255:0] headroom_beat(input int slot, input logic [31:0] long_room,
                                                 input logic [31:0] short_room, input logic [31:0] tag);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = TYPE_HEADROOM;
    beat[31:16] = slot[15:0];
    beat[95:64] = long_room;
    beat[127:96] = short_room;
    beat[191:160] = tag;
    return beat;
  endfunction

  function automatic logic [255:0] credit_beat(input int account, input logic [63:0] credit,
                                               input logic [31:0] tag);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = TYPE_CREDIT;
    beat[31:16] = account[15:0];
    beat[127:64] = credit;
    beat[191:160] = tag;
    return beat;
  endfunction

  function automatic logic [255:0] tokens_beat(input int session, input logic [15:0] tokens,
                                               input logic [15:0] burst, input logic [3:0] rate_shift,
                                               input logic [31:0] tag);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = TYPE_TOKENS;
    beat[31:16] = session[15:0];
    beat[79:64] = tokens;
    beat[95:80] = burst;
    beat[99:96] = rate_shift;
    beat[191:160] = tag;
    return beat;
  endfunction

  function automatic logic [255:0] statistics_beat();
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = TYPE_STATISTICS;
    return beat;
  endfunction

  // Bits that a message of each type may set; every other bit is reserved
  function automatic logic [255:0] field_mask(input logic [7:0] kind);
    logic [255:0] mask;
    mask = '0;
    mask[7:0] = 8'hFF;
    case (kind)
      TYPE_ORDER: begin
        mask[8] = 1'b1;
        mask[79:16] = '1;
        mask[191:96] = '1;
      end
      TYPE_HALT: begin
        mask[31:16] = '1;
        mask[64] = 1'b1;
        mask[191:160] = '1;
      end
      TYPE_HEADROOM, TYPE_CREDIT: begin
        mask[31:16] = '1;
        mask[127:64] = '1;
        mask[191:160] = '1;
      end
      TYPE_TOKENS: begin
        mask[31:16] = '1;
        mask[99:64] = '1;
        mask[191:160] = '1;
      end
      default: begin
      end
    endcase
    return mask;
  endfunction

  function automatic bit known_type(input logic [7:0] kind);
    return kind == TYPE_ORDER || kind == TYPE_HALT || kind == TYPE_HEADROOM || kind == TYPE_CREDIT ||
           kind == TYPE_TOKENS || kind == TYPE_STATISTICS;
  endfunction

  // Decimal text without leading zeros
  function automatic string decimal(input logic [31:0] value);
    string text;
    text = $sformatf("%0d", value);
    return text;
  endfunction

  function automatic string order_text(input logic [255:0] beat);
    string bar;
    bar = "\001";
    return {"35=D", bar, "11=", decimal(beat[191:160]), bar, "55=", decimal({16'd0, beat[63:48]}), bar,
            "54=", (beat[8] ? "2" : "1"), bar, "38=", decimal(beat[159:128]), bar,
            "44=", decimal(beat[127:96]), bar};
  endfunction

  // Feed words
  function automatic logic [63:0] update_word0(input int symbol, input logic halt, input logic [31:0] price);
    logic [63:0] word;
    word = '0;
    word[7:0] = FEED_UPDATE;
    word[8] = halt;
    word[31:16] = symbol[15:0];
    word[63:32] = price;
    return word;
  endfunction

  // Feed messages as the tracker sees them
  class feed_message;
    int        generation;
    bit        applied;
    bit        optional;
    real       first_time;
    real       last_time;
  endclass

  class feed_version;
    parser_fields_t fields;
    bit             optional;
    real            first_time;
    real            last_time;
  endclass

  // Parser side of the symbol table and the feed statistics. An update is
  // pending from its first word until every order must see it (Beaune-PTR
  // interface, Feed updates against orders), and an order may see any pending
  // update whose first word it follows.
  class feed_tracker;
    real            core_period;
    real            core_ready_time;
    parser_fields_t base [SYMBOLS];
    bit             base_halt_known [SYMBOLS];
    feed_version    pending [SYMBOLS][$];
    feed_message    counted [$];

    // framing of the message being received
    logic [63:0]    words [$];
    logic [7:0]     keeps [$];
    real            first_time;
    bit             broken;

    // reset state
    bit             in_reset;
    bit             optional_next;
    bit             strict;
    int             generation;
    int             broken_count;
    int             optional_count;

    function new(real period);
      core_period = period;
      core_ready_time = 0.0;
      in_reset = 1;
      optional_next = 0;
      strict = 0;
      broken = 0;
      generation = 0;
      broken_count = 0;
      optional_count = 0;
      clear_tables();
    endfunction

    // Initialization after a core reset: price and band zero, feed halt not given
    function void clear_tables();
      for (int s = 0; s < SYMBOLS; s++) begin
        base[s] = '0;
        base_halt_known[s] = 0;
        pending[s].delete();
      end
    endfunction

    function void set_core_ready(real t);
      core_ready_time = t;
    endfunction

    // Time from which an update is seen by every order. An update taken while
    // the initialization held the parser off is due 40 cycles after ord_tready
    // first rises, because the parser drains the crossing FIFO first.
    function real required_from(real last_time);
      if (strict)
        return last_time;
      if (last_time < core_ready_time)
        return core_ready_time + 40.0 * core_period;
      return last_time + 24.0 * core_period;
    endfunction

    // Either reset pin has fallen
    function void reset_fall(real t);
      if (in_reset)
        return;
      in_reset = 1;
      optional_next = 0;
      if (words.size() > 0)
        broken = 1;
      // an update not yet due may be abandoned in the crossing
      for (int s = 0; s < SYMBOLS; s++)
        for (int i = 0; i < pending[s].size(); i++)
          if (required_from(pending[s][i].last_time) > t)
            pending[s][i].optional = 1;

      // the counts start again, but a statistics message already taken still reads the old ones
      generation++;
    endfunction

    // md_tready has risen after the reset. At a message boundary the next
    // message may be discarded whole or kept, so it is counted as optional.
    function void feed_up(real t);
      if (!in_reset)
        return;
      in_reset = 0;
      if (words.size() == 0)
        optional_next = 1;
    endfunction

    function void word(input logic [63:0] data, input logic [7:0] keep, input logic last, input real t);
      if (words.size() == 0)
        first_time = t;
      if (in_reset)
        broken = 1;
      words.push_back(data);
      keeps.push_back(keep);
      if (last)
        finish_message(t);
    endfunction

    function void finish_message(real t);
      bit          good;
      int          expected;
      int          symbol;
      feed_message message;
      feed_version version;

      expected = 0;
      if (words[0][7:0] == FEED_UPDATE)
        expected = 2;
      else if (words[0][7:0] == FEED_HEARTBEAT)
        expected = 1;
      good = expected != 0 && words.size() == expected;
      foreach (keeps[i])
        if (keeps[i] != 8'hFF)
          good = 0;
      symbol = words[0][31:16];
      if (expected == 2 && symbol >= SYMBOLS)
        good = 0;

      if (broken) begin
        broken = 0;
        broken_count++;
      end else begin
        if (optional_next)
          optional_count++;
        message = new();
        message.generation = generation;
        message.applied = good;
        message.optional = optional_next;
        message.first_time = first_time;
        message.last_time = t;
        counted.push_back(message);
        if (good && expected == 2) begin
          version = new();
          version.fields.price = words[0][63:32];
          version.fields.band = words[1][23:0];
          version.fields.feed_halt = words[0][8];
          version.optional = optional_next;
          version.first_time = first_time;
          version.last_time = t;
          pending[symbol].push_back(version);
        end
        optional_next = 0;
      end
      words.delete();
      keeps.delete();
    endfunction

    // Fold into the base every update that all orders from time t on must see
    function void commit_until(int symbol, real t);
      int last_required;
      last_required = -1;
      for (int i = 0; i < pending[symbol].size(); i++)
        if (!pending[symbol][i].optional && required_from(pending[symbol][i].last_time) <= t)
          last_required = i;
      for (int i = 0; i <= last_required; i++) begin
        base[symbol] = pending[symbol][0].fields;
        base_halt_known[symbol] = 1;
        void'(pending[symbol].pop_front());
      end
    endfunction

    // Entries an order taken at time t may see, oldest first, with their source
    // (-2 and -1 for the base with the feed halt clear or set, else the pending index)
    function void view(input int symbol, input real t, ref parser_fields_t entries[$], ref int sources[$]);
      parser_fields_t entry;
      entries.delete();
      sources.delete();
      commit_until(symbol, t);
      entry = base[symbol];
      if (base_halt_known[symbol]) begin
        entries.push_back(entry);
        sources.push_back(entry.feed_halt ? -1 : -2);
      end else begin
        entry.feed_halt = 0;
        entries.push_back(entry);
        sources.push_back(-2);
        entry.feed_halt = 1;
        entries.push_back(entry);
        sources.push_back(-1);
      end
      for (int i = 0; i < pending[symbol].size(); i++)
        if (pending[symbol][i].first_time <= t) begin
          entries.push_back(pending[symbol][i].fields);
          sources.push_back(i);
        end
    endfunction

    // An order saw the entry from source: later orders see it or a newer one
    function void chosen(int symbol, int source);
      if (source >= 0) begin
        base[symbol] = pending[symbol][source].fields;
        base_halt_known[symbol] = 1;
        for (int i = 0; i <= source; i++)
          void'(pending[symbol].pop_front());
      end else if (!base_halt_known[symbol]) begin
        base[symbol].feed_halt = source == -1;
        base_halt_known[symbol] = 1;
      end
    endfunction

    // Range of the statistics counts for a message taken at time t, between the resets of one generation
    function void counts(input real t, input int taken_generation, output int dropped_min, output int dropped_max,
                         output int applied_min, output int applied_max);
      real settled;
      dropped_min = 0;
      dropped_max = 0;
      applied_min = 0;
      applied_max = 0;
      foreach (counted[i]) begin
        if (counted[i].generation != taken_generation)
          continue;
        settled = counted[i].last_time;
        if (settled < core_ready_time)
          settled = core_ready_time;
        if (counted[i].last_time <= t + 7.0 * core_period) begin
          if (counted[i].applied)
            applied_max++;
          else
            dropped_max++;
          if (!counted[i].optional && settled <= t - 64.0 * core_period) begin
            if (counted[i].applied)
              applied_min++;
            else
              dropped_min++;
          end
        end
      end
    endfunction
  endclass

  // Tables written by the order stream
  class ptr_model;
    logic        config_halt [SYMBOLS];
    logic [31:0] long_room [SLOTS];
    logic [31:0] short_room [SLOTS];
    logic [63:0] credit [ACCOUNTS];
    logic [15:0] tokens [SESSIONS];
    logic [15:0] burst [SESSIONS];
    logic [3:0]  rate_shift [SESSIONS];
    logic [23:0] last_epoch [SESSIONS];
    logic [15:0] sequence_number;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int s = 0; s < SYMBOLS; s++)
        config_halt[s] = 1;
      for (int k = 0; k < SLOTS; k++) begin
        long_room[k] = '0;
        short_room[k] = '0;
      end
      for (int a = 0; a < ACCOUNTS; a++)
        credit[a] = '0;
      for (int t = 0; t < SESSIONS; t++) begin
        tokens[t] = '0;
        burst[t] = '0;
        rate_shift[t] = '0;
        last_epoch[t] = '0;
      end
      sequence_number = '0;
    endfunction

    // Reasons for a message, given the parser's fields of its symbol
    function logic [15:8] reasons(input logic [255:0] beat, input logic [23:0] epoch, input parser_fields_t entry);
      logic [15:8]  result;
      logic [7:0]   kind;
      int           index;
      int           session;
      int           account;
      int           symbol;
      int           slot;
      longint       low_bound;
      longint       high_bound;
      logic [127:0] notional;
      logic [63:0]  refill;

      result = '0;
      kind = beat[7:0];
      if (!known_type(kind) || (beat & ~field_mask(kind)) != '0)
        result[REASON_MALFORMED] = 1;
      if (!known_type(kind))
        return result;

      index = beat[31:16];
      case (kind)
        TYPE_HALT: result[REASON_RANGE] = index >= SYMBOLS;
        TYPE_HEADROOM: result[REASON_RANGE] = index >= SLOTS;
        TYPE_CREDIT: result[REASON_RANGE] = index >= ACCOUNTS;
        TYPE_TOKENS: result[REASON_RANGE] = index >= SESSIONS || beat[79:64] > beat[95:80];
        default: begin
        end
      endcase
      if (kind != TYPE_ORDER)
        return result;

      session = beat[31:16];
      account = beat[47:32];
      symbol = beat[63:48];
      slot = beat[79:64];
      if (beat[159:128] == 0)
        result[REASON_MALFORMED] = 1;
      if (session >= SESSIONS || account >= ACCOUNTS || symbol >= SYMBOLS || slot >= SLOTS)
        result[REASON_RANGE] = 1;
      if (result[REASON_MALFORMED] || result[REASON_RANGE])
        return result;

      result[REASON_HALTED] = config_halt[symbol] || entry.feed_halt;
      low_bound = longint'({32'd0, entry.price}) - longint'({40'd0, entry.band});
      high_bound = longint'({32'd0, entry.price}) + longint'({40'd0, entry.band});
      result[REASON_COLLAR] = longint'({32'd0, beat[127:96]}) < low_bound ||
                              longint'({32'd0, beat[127:96]}) > high_bound;
      if (beat[8])
        result[REASON_HEADROOM] = beat[159:128] > short_room[slot];
      else
        result[REASON_HEADROOM] = beat[159:128] > long_room[slot];
      notional = {96'd0, beat[127:96]} * {96'd0, beat[159:128]};
      result[REASON_CREDIT] = notional > {64'd0, credit[account]};
      refill = bucket(session, epoch);
      result[REASON_TOKENS] = refill == 0;
      return result;
    endfunction

    // Refilled token count of a session at an epoch
    function logic [63:0] bucket(input int session, input logic [23:0] epoch);
      logic [23:0] elapsed;
      logic [63:0] count;
      elapsed = epoch - last_epoch[session];
      count = {48'd0, tokens[session]} + ({40'd0, elapsed} << rate_shift[session]);
      if (count > {48'd0, burst[session]})
        count = {48'd0, burst[session]};
      return count;
    endfunction

    function logic [63:0] record(input logic [255:0] beat, input logic [15:8] reject);
      logic [63:0] result;
      result[7:0] = beat[7:0];
      result[15:8] = reject;
      result[31:16] = sequence_number;
      result[63:32] = beat[191:160];
      if (beat[7:0] == TYPE_STATISTICS)
        result[63:32] = '0;
      return result;
    endfunction

    // Apply a message with its reasons; true when an order was accepted
    function bit apply(input logic [255:0] beat, input logic [23:0] epoch, input logic [15:8] reject);
      int          index;
      int          slot;
      int          account;
      int          session;
      logic [63:0] refill;
      bit          accepted;

      accepted = 0;
      sequence_number = sequence_number + 1;
      if (reject != 0)
        return 0;
      index = beat[31:16];
      case (beat[7:0])
        TYPE_ORDER: begin
          slot = beat[79:64];
          account = beat[47:32];
          session = beat[31:16];
          if (beat[8])
            short_room[slot] = short_room[slot] - beat[159:128];
          else
            long_room[slot] = long_room[slot] - beat[159:128];
          credit[account] = credit[account] - {32'd0, beat[127:96]} * {32'd0, beat[159:128]};
          refill = bucket(session, epoch);
          tokens[session] = refill[15:0] - 16'd1;
          last_epoch[session] = epoch;
          accepted = 1;
        end
        TYPE_HALT: config_halt[index] = beat[64];
        TYPE_HEADROOM: begin
          long_room[index] = beat[95:64];
          short_room[index] = beat[127:96];
        end
        TYPE_CREDIT: credit[index] = beat[127:64];
        TYPE_TOKENS: begin
          tokens[index] = beat[79:64];
          burst[index] = beat[95:80];
          rate_shift[index] = beat[99:96];
          last_epoch[index] = epoch;
        end
        default: begin
        end
      endcase
      return accepted;
    endfunction
  endclass

endpackage
