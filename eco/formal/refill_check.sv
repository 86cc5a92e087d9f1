// Token refill of release 1.2 at the token write port of risk_check
module refill_check (
    input wire         clk,
    input wire         core_reset,

    // Order under check, taken at stage A
    input wire         track,

    input wire         decode_valid,
    input wire [7:0]   decode_type,
    input wire [31:0]  decode_tag,
    input wire [27:0]  decode_epoch,
    input wire         decode_order,
    input wire         decode_malformed,
    input wire         decode_out_of_range,
    input wire         decode_side,
    input wire [7:0]   decode_session,
    input wire [7:0]   decode_account,
    input wire [9:0]   decode_symbol,
    input wire [9:0]   decode_slot,
    input wire [31:0]  decode_price,
    input wire [31:0]  decode_quantity,
    input wire [63:0]  order_notional,
    input wire         config_halt_write,
    input wire         config_position_write,
    input wire         config_credit_write,
    input wire         config_token_write,
    input wire         config_statistics,
    input wire         config_malformed,
    input wire         config_out_of_range,
    input wire [9:0]   config_index,
    input wire [63:0]  config_value,
    input wire         bypass_valid,
    input wire [31:0]  bypass_price,
    input wire [23:0]  bypass_band,
    input wire         bypass_halt,
    input wire         initialization_busy,
    input wire [6:0]   initialization_address,
    input wire [511:0] sym_read_data,
    input wire [511:0] pos_read_data,
    input wire [127:0] cred_read_data,
    input wire [127:0] tok_read_data
);

    wire [63:0] tok_write_data;

    risk_check dut (
        .clk                    (clk),
        .core_reset             (core_reset),
        .decode_valid           (decode_valid),
        .decode_type            (decode_type),
        .decode_tag             (decode_tag),
        .decode_epoch           (decode_epoch),
        .decode_order           (decode_order),
        .decode_malformed       (decode_malformed),
        .decode_out_of_range    (decode_out_of_range),
        .decode_side            (decode_side),
        .decode_session         (decode_session),
        .decode_account         (decode_account),
        .decode_symbol          (decode_symbol),
        .decode_slot            (decode_slot),
        .decode_price           (decode_price),
        .decode_quantity        (decode_quantity),
        .order_notional         (order_notional),
        .config_halt_write      (config_halt_write),
        .config_position_write  (config_position_write),
        .config_credit_write    (config_credit_write),
        .config_token_write     (config_token_write),
        .config_statistics      (config_statistics),
        .config_malformed       (config_malformed),
        .config_out_of_range    (config_out_of_range),
        .config_index           (config_index),
        .config_value           (config_value),
        .bypass_valid           (bypass_valid),
        .bypass_price           (bypass_price),
        .bypass_band            (bypass_band),
        .bypass_halt            (bypass_halt),
        .initialization_busy    (initialization_busy),
        .initialization_address (initialization_address),
        .sym_read_data          (sym_read_data),
        .pos_read_data          (pos_read_data),
        .cred_read_data         (cred_read_data),
        .tok_read_data          (tok_read_data),
        .pos_write_enable       (),
        .pos_write_address      (),
        .pos_write_data         (),
        .cred_write_enable      (),
        .cred_write_address     (),
        .cred_write_data        (),
        .tok_write_enable       (),
        .tok_write_address      (),
        .tok_write_data         (tok_write_data),
        .halt_write_enable      (),
        .halt_write_symbol      (),
        .halt_write_value       (),
        .record_valid           (),
        .record_type            (),
        .record_reasons         (),
        .record_tag             (),
        .record_statistics      (),
        .render_push            (),
        .render_order_id        (),
        .render_symbol          (),
        .render_side            (),
        .render_quantity        (),
        .render_price           (),
        .render_return          ()
    );

    // Entry read for the session
    wire [63:0] entry  = tok_read_data[decode_session[7] * 64 +: 64];
    wire [15:0] tokens = entry[15:0];
    wire [15:0] burst  = entry[31:16];
    wire [3:0]  shift  = entry[35:32];
    wire [27:0] last   = {entry[39:36], entry[63:40]};

    // Reference count
    // The sum is 48 bits, enough for any elapsed count at any shift, so it
    // cannot wrap before the burst is applied.
    wire [27:0] elapsed = decode_epoch - last;
    wire [47:0] rate    = 48'd1 << shift;
    wire [47:0] sum     = {32'd0, tokens} + {20'd0, elapsed} * rate;
    wire [15:0] expected = (elapsed >= 28'h100_0000) ? burst
                         : (sum > {32'd0, burst}) ? burst
                         : sum[15:0];

    // Token writers among the three older messages
    wire       message_writer = decode_order | config_token_write;
    wire [7:0] message_index  = decode_order ? decode_session : config_index[7:0];

    reg       writer_1, writer_2, writer_3;
    reg [7:0] index_1, index_2, index_3;
    reg [1:0] history_depth = 2'd0;

    always @(posedge clk) begin
        if (history_depth != 2'd3) begin
            history_depth <= history_depth + 2'd1;
        end
        writer_1 <= message_writer;
        writer_2 <= writer_1;
        writer_3 <= writer_2;
        index_1  <= message_index;
        index_2  <= index_1;
        index_3  <= index_2;
    end

    // Order under check
    // The forwarding registers start unknown, so an order is checked only
    // after three messages of known history. The order is held by a feed
    // halt so that its count goes to the write data unchanged. A halted order
    // does not raise the write enable, so the check reads the data bus alone.
    always @* begin
        if (track) begin
            assume (history_depth == 2'd3);
            assume (decode_order);
            assume (!config_token_write);
            assume (bypass_valid && bypass_halt);
            assume (tokens <= burst);
            assume (!(writer_1 && index_1 == decode_session));
            assume (!(writer_2 && index_2 == decode_session));
            assume (!(writer_3 && index_3 == decode_session));
        end
    end

    // Count at the write port two edges later
    reg        tracked_1 = 1'b0;
    reg        tracked_2 = 1'b0;
    reg [15:0] expected_1, expected_2;

    always @(posedge clk) begin
        tracked_1  <= track;
        tracked_2  <= tracked_1;
        expected_1 <= expected;
        expected_2 <= expected_1;
    end

    always @* begin
        if (tracked_2) begin
            assume (!initialization_busy);
            assert (tok_write_data[15:0] == expected_2);
        end
    end

endmodule
