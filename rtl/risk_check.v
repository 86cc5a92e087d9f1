// Risk check.
// Stage D registers the table words behind the bank muxes, with the token
// refill and the collar compare done on the raw read data, and registers the
// forwarding selects as one-hot from slot compares against the three older
// messages. Stage U is the one-cycle loop. It takes each entry from the read
// data or from the U and history registers (youngest first), checks and
// subtracts, and registers the decision and the new entries, which the tables
// sample at the next edge. Configuration messages put their value into U in
// place of an order's result.
module risk_check (
    input  wire         clk,
    input  wire         core_reset,

    // Stage A, order decoder
    input  wire         decode_valid,
    input  wire [7:0]   decode_type,
    input  wire [31:0]  decode_tag,
    input  wire [23:0]  decode_epoch,
    input  wire         decode_order,
    input  wire         decode_malformed,
    input  wire         decode_out_of_range,
    input  wire         decode_side,
    input  wire [7:0]   decode_session,
    input  wire [7:0]   decode_account,
    input  wire [9:0]   decode_symbol,
    input  wire [9:0]   decode_slot,
    input  wire [31:0]  decode_price,
    input  wire [31:0]  decode_quantity,

    // Stage D, order decoder
    input  wire [63:0]  order_notional,

    // Stage A, configuration unit
    input  wire         config_halt_write,
    input  wire         config_position_write,
    input  wire         config_credit_write,
    input  wire         config_token_write,
    input  wire         config_statistics,
    input  wire         config_malformed,
    input  wire         config_out_of_range,
    input  wire [9:0]   config_index,
    input  wire [63:0]  config_value,
    input  wire         bypass_valid,
    input  wire [31:0]  bypass_price,
    input  wire [23:0]  bypass_band,
    input  wire         bypass_halt,

    // Initialization
    input  wire         initialization_busy,
    input  wire [6:0]   initialization_address,

    // Table read data
    input  wire [511:0] sym_read_data,
    input  wire [511:0] pos_read_data,
    input  wire [127:0] cred_read_data,
    input  wire [127:0] tok_read_data,

    // Table writes
    output wire [7:0]   pos_write_enable,
    output wire [6:0]   pos_write_address,
    output wire [63:0]  pos_write_data,
    output wire [1:0]   cred_write_enable,
    output wire [6:0]   cred_write_address,
    output wire [63:0]  cred_write_data,
    output wire [1:0]   tok_write_enable,
    output wire [6:0]   tok_write_address,
    output wire [63:0]  tok_write_data,

    // Configuration halt to the symbol write port
    output wire         halt_write_enable,
    output wire [9:0]   halt_write_symbol,
    output wire         halt_write_value,

    // Decision record
    output wire         record_valid,
    output wire [7:0]   record_type,
    output wire [7:0]   record_reasons,
    output wire [31:0]  record_tag,
    output wire         record_statistics,

    // Render queue
    output wire         render_push,
    output wire [31:0]  render_order_id,
    output wire [9:0]   render_symbol,
    output wire         render_side,
    output wire [31:0]  render_quantity,
    output wire [31:0]  render_price,
    output wire         render_return
);

    // One-hot pick of U, first history, second history or read data
    function [63:0] pick;
        input [3:0]  select;
        input [63:0] from_update;
        input [63:0] from_first;
        input [63:0] from_second;
        input [63:0] from_memory;
        begin
            pick = ({64{select[0]}} & from_update)
                 | ({64{select[1]}} & from_first)
                 | ({64{select[2]}} & from_second)
                 | ({64{select[3]}} & from_memory);
        end
    endfunction

    // Stage D register
    reg         data_valid;
    reg         data_order;
    reg [7:0]   data_type;
    reg [31:0]  data_tag;
    reg [23:0]  data_epoch;
    reg         data_malformed;
    reg         data_out_of_range;
    reg         data_side;
    reg [31:0]  data_price;
    reg [31:0]  data_quantity;
    reg         data_statistics;
    reg         data_config_position;
    reg         data_config_credit;
    reg         data_config_token;
    reg [63:0]  data_config_value;
    reg         data_position_writer;
    reg         data_credit_writer;
    reg         data_token_writer;
    reg         data_symbol_writer;
    reg [9:0]   data_position_index;
    reg [7:0]   data_credit_index;
    reg [7:0]   data_token_index;
    reg [9:0]   data_symbol_index;
    reg [3:0]   data_position_select;
    reg [3:0]   data_credit_select;
    reg [3:0]   data_token_select;
    reg [2:0]   data_symbol_select;
    reg         data_token_step;
    reg [63:0]  data_position;
    reg [63:0]  data_credit;
    reg [15:0]  data_token_count;
    reg [15:0]  data_token_burst;
    reg [3:0]   data_token_shift;
    reg         data_feed_halt;
    reg         data_config_halt;
    reg         data_collar_fail;

    // Stage U register
    reg         update_valid;
    reg [7:0]   update_type;
    reg [31:0]  update_tag;
    reg [7:0]   update_reasons;
    reg         update_statistics;
    reg         update_render;
    reg         update_side;
    reg [31:0]  update_price;
    reg [31:0]  update_quantity;
    reg         update_position_writer;
    reg         update_credit_writer;
    reg         update_token_writer;
    reg         update_symbol_writer;
    reg [9:0]   update_position_index;
    reg [7:0]   update_credit_index;
    reg [7:0]   update_token_index;
    reg [9:0]   update_symbol_index;
    reg [63:0]  update_position_value;
    reg [63:0]  update_credit_value;
    reg [59:0]  update_token_value;
    reg         update_symbol_halt;
    reg [7:0]   update_position_write;
    reg [1:0]   update_credit_write;
    reg [1:0]   update_token_write;

    // History registers
    reg         history1_position_writer;
    reg         history1_credit_writer;
    reg         history1_token_writer;
    reg         history1_symbol_writer;
    reg [9:0]   history1_position_index;
    reg [7:0]   history1_credit_index;
    reg [7:0]   history1_token_index;
    reg [9:0]   history1_symbol_index;
    reg [63:0]  history1_position_value;
    reg [63:0]  history1_credit_value;
    reg [36:0]  history1_token_value;
    reg         history1_symbol_halt;

    reg [63:0]  history2_position_value;
    reg [63:0]  history2_credit_value;
    reg [35:0]  history2_token_value;
    reg         history2_symbol_halt;

    // Entries named by the message in stage A
    wire       incoming_position_writer = decode_order | config_position_write;
    wire       incoming_credit_writer   = decode_order | config_credit_write;
    wire       incoming_token_writer    = decode_order | config_token_write;
    wire [9:0] incoming_position_index  = decode_order ? decode_slot : config_index;
    wire [7:0] incoming_credit_index    = decode_order ? decode_account : config_index[7:0];
    wire [7:0] incoming_token_index     = decode_order ? decode_session : config_index[7:0];
    wire [9:0] incoming_symbol_index    = decode_order ? decode_symbol : config_index;

    // Forwarding compares against distances 1, 2 and 3
    wire position_match_1 = data_position_writer & (data_position_index == incoming_position_index);
    wire position_match_2 = update_position_writer & (update_position_index == incoming_position_index);
    wire position_match_3 = history1_position_writer & (history1_position_index == incoming_position_index);

    wire credit_match_1 = data_credit_writer & (data_credit_index == incoming_credit_index);
    wire credit_match_2 = update_credit_writer & (update_credit_index == incoming_credit_index);
    wire credit_match_3 = history1_credit_writer & (history1_credit_index == incoming_credit_index);

    wire token_match_1 = data_token_writer & (data_token_index == incoming_token_index);
    wire token_match_2 = update_token_writer & (update_token_index == incoming_token_index);
    wire token_match_3 = history1_token_writer & (history1_token_index == incoming_token_index);

    // No message is taken two edges after a symbol halt message, so halts
    // come only from distances 1 and 3.
    wire symbol_match_1 = data_symbol_writer & (data_symbol_index == incoming_symbol_index);
    wire symbol_match_3 = history1_symbol_writer & (history1_symbol_index == incoming_symbol_index);

    wire [3:0] position_select = {~position_match_1 & ~position_match_2 & ~position_match_3,
                                  ~position_match_1 & ~position_match_2 & position_match_3,
                                  ~position_match_1 & position_match_2,
                                  position_match_1};

    wire [3:0] credit_select = {~credit_match_1 & ~credit_match_2 & ~credit_match_3,
                                ~credit_match_1 & ~credit_match_2 & credit_match_3,
                                ~credit_match_1 & credit_match_2,
                                credit_match_1};

    wire [3:0] token_select = {~token_match_1 & ~token_match_2 & ~token_match_3,
                               ~token_match_1 & ~token_match_2 & token_match_3,
                               ~token_match_1 & token_match_2,
                               token_match_1};

    wire [2:0] symbol_select = {~symbol_match_1 & ~symbol_match_3,
                                ~symbol_match_1 & symbol_match_3,
                                symbol_match_1};

    // A forwarded bucket is at most one epoch behind, since its message was
    // taken at most three cycles earlier. The low epoch bits alone tell
    // whether a refill step is owed.
    wire source_epoch_bit = (token_match_1 & data_epoch[0])
                          | (~token_match_1 & token_match_2 & update_token_value[36])
                          | (~token_match_1 & ~token_match_2 & history1_token_value[36]);

    wire token_step = (token_match_1 | token_match_2 | token_match_3) & (decode_epoch[0] ^ source_epoch_bit);

    // Bank muxes
    // Symbol bits 63 to 58 and token bits 39 to 36 are never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] symbol_word   = sym_read_data[decode_symbol[9:7] * 64 +: 64];
    wire [63:0] position_word = pos_read_data[decode_slot[9:7] * 64 +: 64];
    wire [63:0] credit_word   = cred_read_data[decode_account[7] * 64 +: 64];
    wire [63:0] token_word    = tok_read_data[decode_session[7] * 64 +: 64];
    /* verilator lint_on UNUSEDSIGNAL */

    // Symbol state with the parser write at the read edge
    wire [31:0] reference_price = bypass_valid ? bypass_price : symbol_word[31:0];
    wire [23:0] collar_band     = bypass_valid ? bypass_band : symbol_word[55:32];
    wire        feed_halt       = bypass_valid ? bypass_halt : symbol_word[57];

    wire [32:0] collar_high = {1'b0, reference_price} + {9'd0, collar_band};
    wire [32:0] price_high  = {1'b0, decode_price} + {9'd0, collar_band};
    wire        collar_fail = (price_high < {1'b0, reference_price}) | ({1'b0, decode_price} > collar_high);

    // Token refill on the read data
    // The stored count never exceeds the burst, so comparing the refill with
    // burst minus count gives min(B, T + refill) without a wide sum.
    wire [15:0] stored_tokens = token_word[15:0];
    wire [15:0] stored_burst  = token_word[31:16];
    wire [3:0]  stored_shift  = token_word[35:32];
    wire [23:0] stored_epoch  = token_word[63:40];

    wire [23:0] elapsed      = decode_epoch - stored_epoch;
    wire [39:0] refill       = {16'd0, elapsed} << stored_shift;
    wire [15:0] token_room   = stored_burst - stored_tokens;
    wire        refill_fills = (|refill[39:16]) | (refill[15:0] > token_room);
    wire [15:0] refilled     = refill_fills ? stored_burst : stored_tokens + refill[15:0];

    // Stage D register
    always @(posedge clk) begin
        if (core_reset) begin
            data_valid           <= 1'b0;
            data_order           <= 1'b0;
            data_config_position <= 1'b0;
            data_config_credit   <= 1'b0;
            data_config_token    <= 1'b0;
            data_position_writer <= 1'b0;
            data_credit_writer   <= 1'b0;
            data_token_writer    <= 1'b0;
            data_symbol_writer   <= 1'b0;
        end else begin
            data_valid           <= decode_valid;
            data_order           <= decode_order;
            data_config_position <= config_position_write;
            data_config_credit   <= config_credit_write;
            data_config_token    <= config_token_write;
            data_position_writer <= incoming_position_writer;
            data_credit_writer   <= incoming_credit_writer;
            data_token_writer    <= incoming_token_writer;
            data_symbol_writer   <= config_halt_write;
        end
    end

    always @(posedge clk) begin
        data_type            <= decode_type;
        data_tag             <= decode_tag;
        data_epoch           <= decode_epoch;
        data_malformed       <= decode_malformed | config_malformed;
        data_out_of_range    <= decode_out_of_range | config_out_of_range;
        data_side            <= decode_side;
        data_price           <= decode_price;
        data_quantity        <= decode_quantity;
        data_statistics      <= config_statistics;
        data_config_value    <= config_value;
        data_position_index  <= incoming_position_index;
        data_credit_index    <= incoming_credit_index;
        data_token_index     <= incoming_token_index;
        data_symbol_index    <= incoming_symbol_index;
        data_position_select <= position_select;
        data_credit_select   <= credit_select;
        data_token_select    <= token_select;
        data_symbol_select   <= symbol_select;
        data_token_step      <= token_step;
        data_position        <= position_word;
        data_credit          <= credit_word;
        data_token_count     <= refilled;
        data_token_burst     <= stored_burst;
        data_token_shift     <= stored_shift;
        data_feed_halt       <= feed_halt;
        data_config_halt     <= symbol_word[56];
        data_collar_fail     <= collar_fail;
    end

    // Entries as left by every older message
    wire [63:0] position_current = pick(data_position_select, update_position_value, history1_position_value,
                                        history2_position_value, data_position);

    wire [63:0] credit_current = pick(data_credit_select, update_credit_value, history1_credit_value,
                                      history2_credit_value, data_credit);

    wire [35:0] token_current = ({36{data_token_select[0]}} & update_token_value[35:0])
                              | ({36{data_token_select[1]}} & history1_token_value[35:0])
                              | ({36{data_token_select[2]}} & history2_token_value)
                              | ({36{data_token_select[3]}} & {data_token_shift, data_token_burst, data_token_count});

    wire config_halt_current = (data_symbol_select[0] & update_symbol_halt)
                             | (data_symbol_select[1] & history2_symbol_halt)
                             | (data_symbol_select[2] & data_config_halt);

    // Credit
    wire [64:0] credit_difference = {1'b0, credit_current} - {1'b0, order_notional};
    wire        credit_pass       = ~credit_difference[64];

    // Headroom
    wire [31:0] long_headroom    = position_current[31:0];
    wire [31:0] short_headroom   = position_current[63:32];
    wire [32:0] long_difference  = {1'b0, long_headroom} - {1'b0, data_quantity};
    wire [32:0] short_difference = {1'b0, short_headroom} - {1'b0, data_quantity};
    wire        headroom_pass    = data_side ? ~short_difference[32] : ~long_difference[32];

    wire [63:0] position_taken = data_side ? {short_difference[31:0], long_headroom}
                                           : {short_headroom, long_difference[31:0]};

    // Tokens, with one refill step for a forwarded bucket an epoch behind
    wire [15:0] token_count = token_current[15:0];
    wire [15:0] token_burst = token_current[31:16];
    wire [3:0]  token_shift = token_current[35:32];

    wire [16:0] stepped_sum    = {1'b0, token_count} + (17'd1 << token_shift);
    wire [15:0] stepped_count  = (stepped_sum > {1'b0, token_burst}) ? token_burst : stepped_sum[15:0];
    wire [15:0] token_refilled = data_token_step ? stepped_count : token_count;

    // The stepped count is at least one whenever the burst is
    wire token_pass = data_token_step ? (|token_burst) : (|token_count);

    // Decision
    wire halt_fail = config_halt_current | data_feed_halt;
    wire accept    = data_order & ~halt_fail & ~data_collar_fail & headroom_pass & credit_pass & token_pass;

    wire [7:0] reasons = {1'b0,
                          data_order & ~token_pass,
                          data_order & ~credit_pass,
                          data_order & ~headroom_pass,
                          data_order & data_collar_fail,
                          data_order & halt_fail,
                          data_out_of_range,
                          data_malformed};

    // New entries
    wire [63:0] position_next = data_config_position ? data_config_value
                              : accept ? position_taken
                              : position_current;

    wire [63:0] credit_next = data_config_credit ? data_config_value
                            : accept ? credit_difference[63:0]
                            : credit_current;

    wire [15:0] token_count_next = accept ? token_refilled - 16'd1 : token_refilled;

    wire [59:0] token_next = data_config_token ? {data_epoch, data_config_value[35:0]}
                           : {data_epoch, token_shift, token_burst, token_count_next};

    wire position_write = data_config_position | accept;
    wire credit_write   = data_config_credit | accept;
    wire token_write    = data_config_token | accept;

    // Stage U register
    always @(posedge clk) begin
        if (core_reset) begin
            update_valid           <= 1'b0;
            update_render          <= 1'b0;
            update_position_writer <= 1'b0;
            update_credit_writer   <= 1'b0;
            update_token_writer    <= 1'b0;
            update_symbol_writer   <= 1'b0;
            update_position_write  <= 8'd0;
            update_credit_write    <= 2'd0;
            update_token_write     <= 2'd0;
        end else begin
            update_valid           <= data_valid;
            update_render          <= accept;
            update_position_writer <= data_position_writer;
            update_credit_writer   <= data_credit_writer;
            update_token_writer    <= data_token_writer;
            update_symbol_writer   <= data_symbol_writer;
            update_position_write  <= {8{position_write}} & (8'd1 << data_position_index[9:7]);
            update_credit_write    <= {2{credit_write}} & (2'd1 << data_credit_index[7]);
            update_token_write     <= {2{token_write}} & (2'd1 << data_token_index[7]);
        end
    end

    always @(posedge clk) begin
        update_type           <= data_type;
        update_tag            <= data_tag;
        update_reasons        <= reasons;
        update_statistics     <= data_statistics;
        update_side           <= data_side;
        update_price          <= data_price;
        update_quantity       <= data_quantity;
        update_position_index <= data_position_index;
        update_credit_index   <= data_credit_index;
        update_token_index    <= data_token_index;
        update_symbol_index   <= data_symbol_index;
        update_position_value <= position_next;
        update_credit_value   <= credit_next;
        update_token_value    <= token_next;
        update_symbol_halt    <= data_config_value[0];
    end

    // History registers
    always @(posedge clk) begin
        if (core_reset) begin
            history1_position_writer <= 1'b0;
            history1_credit_writer   <= 1'b0;
            history1_token_writer    <= 1'b0;
            history1_symbol_writer   <= 1'b0;
        end else begin
            history1_position_writer <= update_position_writer;
            history1_credit_writer   <= update_credit_writer;
            history1_token_writer    <= update_token_writer;
            history1_symbol_writer   <= update_symbol_writer;
        end
    end

    always @(posedge clk) begin
        history1_position_index <= update_position_index;
        history1_credit_index   <= update_credit_index;
        history1_token_index    <= update_token_index;
        history1_symbol_index   <= update_symbol_index;
        history1_position_value <= update_position_value;
        history1_credit_value   <= update_credit_value;
        history1_token_value    <= update_token_value[36:0];
        history1_symbol_halt    <= update_symbol_halt;
        history2_position_value <= history1_position_value;
        history2_credit_value   <= history1_credit_value;
        history2_token_value    <= history1_token_value[35:0];
        history2_symbol_halt    <= history1_symbol_halt;
    end

    // Table writes at stage W, or the closed state during initialization
    assign pos_write_enable   = update_position_write | {8{initialization_busy}};
    assign pos_write_address  = initialization_busy ? initialization_address : update_position_index[6:0];
    assign pos_write_data     = initialization_busy ? 64'd0 : update_position_value;

    assign cred_write_enable  = update_credit_write | {2{initialization_busy}};
    assign cred_write_address = initialization_busy ? initialization_address : update_credit_index[6:0];
    assign cred_write_data    = initialization_busy ? 64'd0 : update_credit_value;

    assign tok_write_enable   = update_token_write | {2{initialization_busy}};
    assign tok_write_address  = initialization_busy ? initialization_address : update_token_index[6:0];
    assign tok_write_data     = initialization_busy ? 64'd0 : {update_token_value[59:36], 4'd0, update_token_value[35:0]};

    assign halt_write_enable = update_symbol_writer;
    assign halt_write_symbol = update_symbol_index;
    assign halt_write_value  = update_symbol_halt;

    // Record and render queue
    assign record_valid      = update_valid;
    assign record_type       = update_type;
    assign record_reasons    = update_reasons;
    assign record_tag        = update_tag;
    assign record_statistics = update_statistics;

    assign render_push     = update_render;
    assign render_order_id = update_tag;
    assign render_symbol   = update_symbol_index;
    assign render_side     = update_side;
    assign render_quantity = update_quantity;
    assign render_price    = update_price;
    assign render_return   = update_valid & ~update_render;

endmodule
