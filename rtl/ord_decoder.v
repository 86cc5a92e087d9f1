// Order decoder.
// Stage A decodes the beat in the pin register, checks an order's reserved
// bits and index ranges, and presents the table read addresses straight from
// the pin register so that the macros sample them at the end of the cycle.
// The 32 x 32 notional is formed from four 16 x 16 products registered in A
// and summed into the D register.
module ord_decoder (
    input  wire         clk,
    input  wire         core_reset,

    // Stage I
    input  wire         ingress_valid,
    input  wire [255:0] ingress_data,
    input  wire [23:0]  epoch,

    // Table reads, sampled at the end of stage A
    output wire [7:0]   sym_read_enable,
    output wire [6:0]   sym_read_address,
    output wire [7:0]   pos_read_enable,
    output wire [6:0]   pos_read_address,
    output wire [1:0]   cred_read_enable,
    output wire [6:0]   cred_read_address,
    output wire [1:0]   tok_read_enable,
    output wire [6:0]   tok_read_address,

    // Stage A register
    output reg          decode_valid,
    output reg  [7:0]   decode_type,
    output reg  [31:0]  decode_tag,
    output reg  [23:0]  decode_epoch,
    output reg          decode_order,
    output reg          decode_malformed,
    output reg          decode_out_of_range,
    output reg          decode_side,
    output reg  [7:0]   decode_session,
    output reg  [7:0]   decode_account,
    output reg  [9:0]   decode_symbol,
    output reg  [9:0]   decode_slot,
    output reg  [31:0]  decode_price,
    output reg  [31:0]  decode_quantity,

    // Stage D register
    output reg  [63:0]  order_notional
);

    localparam [7:0] TYPE_ORDER        = 8'h01;
    localparam [7:0] TYPE_SYMBOL_HALT  = 8'h11;
    localparam [7:0] TYPE_POSITION     = 8'h12;
    localparam [7:0] TYPE_CREDIT       = 8'h13;
    localparam [7:0] TYPE_TOKENS       = 8'h14;
    localparam [7:0] TYPE_STATISTICS   = 8'h1F;

    // Fields
    wire [7:0]  message_type = ingress_data[7:0];
    wire        side         = ingress_data[8];
    wire [15:0] session      = ingress_data[31:16];
    wire [15:0] account      = ingress_data[47:32];
    wire [15:0] symbol       = ingress_data[63:48];
    wire [15:0] slot         = ingress_data[79:64];
    wire [31:0] price        = ingress_data[127:96];
    wire [31:0] quantity     = ingress_data[159:128];
    wire [31:0] tag          = ingress_data[191:160];

    // Type and order checks
    wire is_order = (message_type == TYPE_ORDER);

    wire is_known = is_order
                  | (message_type == TYPE_SYMBOL_HALT)
                  | (message_type == TYPE_POSITION)
                  | (message_type == TYPE_CREDIT)
                  | (message_type == TYPE_TOKENS)
                  | (message_type == TYPE_STATISTICS);

    wire order_reserved = (|ingress_data[15:9]) | (|ingress_data[95:80]) | (|ingress_data[255:192]);
    wire order_zero     = ~(|quantity);

    wire order_range_bad = (|session[15:8])
                         | (|account[15:8])
                         | (|symbol[15:10])
                         | (|slot[15:10]);

    wire malformed    = ~is_known | (is_order & (order_reserved | order_zero));
    wire out_of_range = is_order & order_range_bad;
    wire order_good   = ingress_valid & is_order & ~order_reserved & ~order_zero & ~order_range_bad;

    // Table reads
    assign sym_read_address  = symbol[6:0];
    assign pos_read_address  = slot[6:0];
    assign cred_read_address = account[6:0];
    assign tok_read_address  = session[6:0];

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_eight_banks
            assign sym_read_enable[bank] = order_good & (symbol[9:7] == bank);
            assign pos_read_enable[bank] = order_good & (slot[9:7] == bank);
        end
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_two_banks
            assign cred_read_enable[bank] = order_good & (account[7] == bank);
            assign tok_read_enable[bank]  = order_good & (session[7] == bank);
        end
    endgenerate

    // Stage A register
    always @(posedge clk) begin
        if (core_reset) begin
            decode_valid <= 1'b0;
            decode_order <= 1'b0;
        end else begin
            decode_valid <= ingress_valid;
            decode_order <= order_good;
        end
    end

    always @(posedge clk) begin
        decode_type         <= message_type;
        decode_tag          <= tag;
        decode_epoch        <= epoch;
        decode_malformed    <= malformed;
        decode_out_of_range <= out_of_range;
        decode_side         <= side;
        decode_session      <= session[7:0];
        decode_account      <= account[7:0];
        decode_symbol       <= symbol[9:0];
        decode_slot         <= slot[9:0];
        decode_price        <= price;
        decode_quantity     <= quantity;
    end

    // Notional, first stage
    reg [31:0] product_low_low;
    reg [31:0] product_low_high;
    reg [31:0] product_high_low;
    reg [31:0] product_high_high;

    always @(posedge clk) begin
        product_low_low   <= price[15:0] * quantity[15:0];
        product_low_high  <= price[15:0] * quantity[31:16];
        product_high_low  <= price[31:16] * quantity[15:0];
        product_high_high <= price[31:16] * quantity[31:16];
    end

    // Notional, second stage
    wire [63:0] product_outer = {product_high_high, product_low_low};
    wire [63:0] product_cross = {16'd0, product_low_high, 16'd0} + {16'd0, product_high_low, 16'd0};

    always @(posedge clk) begin
        order_notional <= product_outer + product_cross;
    end

endmodule
