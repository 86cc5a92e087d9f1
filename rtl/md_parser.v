// Market-data parser on the core clock.
// It takes one feed word a cycle from the crossing, checks the framing, the
// type, the byte enables and the symbol range, and turns each good symbol
// update into one symbol-state write request held until the order path grants it.
// Every message ends as exactly one applied or one dropped count.
module md_parser (
    input  wire        clk,
    input  wire        reset,

    // Feed words
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire [7:0]  word_keep,
    input  wire        word_last,
    output wire        word_ready,

    // Symbol-state write port
    output wire        parser_write_request,
    output wire [9:0]  parser_write_symbol,
    output wire [31:0] parser_write_price,
    output wire [23:0] parser_write_band,
    output wire        parser_write_halt,
    input  wire        parser_write_grant,

    // Statistics
    output wire [15:0] dropped_count,
    output wire [15:0] applied_count
);

    localparam [7:0] TYPE_UPDATE    = 8'h01;
    localparam [7:0] TYPE_HEARTBEAT = 8'h02;

    localparam [1:0] STATE_HEADER = 2'd0;
    localparam [1:0] STATE_SECOND = 2'd1;
    localparam [1:0] STATE_SKIP   = 2'd2;

    reg  [1:0]  state;
    reg         header_good;
    reg  [9:0]  header_symbol;
    reg  [31:0] header_price;
    reg         header_halt;
    reg         request_flop;
    reg  [9:0]  request_symbol;
    reg  [31:0] request_price;
    reg  [23:0] request_band;
    reg         request_halt;
    reg  [15:0] dropped;
    reg  [15:0] applied;

    // Word decode
    wire [7:0] word_type    = word_data[7:0];
    wire       word_full    = (word_keep == 8'hFF);
    wire       symbol_legal = (word_data[31:26] == 6'd0);
    wire       in_header    = (state == STATE_HEADER);
    wire       in_second    = (state == STATE_SECOND);
    wire       is_update    = (word_type == TYPE_UPDATE);
    wire       is_heartbeat = (word_type == TYPE_HEARTBEAT);

    wire update_complete = in_second & word_last & header_good & word_full;

    // A finished update waits while the previous request is still open
    wire stall = update_complete & request_flop & ~parser_write_grant;
    wire take  = word_valid & ~stall;

    assign word_ready = ~stall;

    // Message outcome
    wire heartbeat_good = in_header & is_heartbeat & word_last & word_full;

    wire drop_header = in_header & ~heartbeat_good & ~(is_update & ~word_last);
    wire drop_second = in_second & ~update_complete;

    wire applied_now = take & (heartbeat_good | update_complete);
    wire dropped_now = take & (drop_header | drop_second);

    // Framing
    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_HEADER;
        end else if (take) begin
            if (word_last) begin
                state <= STATE_HEADER;
            end else if (in_header & is_update) begin
                state <= STATE_SECOND;
            end else begin
                state <= STATE_SKIP;
            end
        end
    end

    // First word of an update
    always @(posedge clk) begin
        if (take & in_header) begin
            header_good   <= word_full & symbol_legal;
            header_symbol <= word_data[25:16];
            header_price  <= word_data[63:32];
            header_halt   <= word_data[8];
        end
    end

    // Write request
    always @(posedge clk) begin
        if (reset) begin
            request_flop <= 1'b0;
        end else if (take & update_complete) begin
            request_flop <= 1'b1;
        end else if (parser_write_grant) begin
            request_flop <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take & update_complete) begin
            request_symbol <= header_symbol;
            request_price  <= header_price;
            request_band   <= word_data[23:0];
            request_halt   <= header_halt;
        end
    end

    assign parser_write_request = request_flop;
    assign parser_write_symbol  = request_symbol;
    assign parser_write_price   = request_price;
    assign parser_write_band    = request_band;
    assign parser_write_halt    = request_halt;

    // Counts
    always @(posedge clk) begin
        if (reset) begin
            dropped <= 16'd0;
            applied <= 16'd0;
        end else begin
            if (dropped_now) begin
                dropped <= dropped + 16'd1;
            end
            if (applied_now) begin
                applied <= applied + 16'd1;
            end
        end
    end

    assign dropped_count = dropped;
    assign applied_count = applied;

endmodule
