// Configuration unit.
// Stage A checks the configuration messages and registers the value that the
// risk check puts into its U register in place of an order's result, so that
// configuration is ordered with the orders around it. The unit also owns the
// symbol-state write port, where a configuration halt from stage W goes ahead
// of the parser, and it runs the fail-closed initialization after every core
// reset.
module cfg_unit (
    input  wire         clk,
    input  wire         core_reset,

    // Stage I
    input  wire         ingress_valid,
    input  wire [255:0] ingress_data,

    // Stage A register
    output reg          config_halt_write,
    output reg          config_position_write,
    output reg          config_credit_write,
    output reg          config_token_write,
    output reg          config_statistics,
    output reg          config_malformed,
    output reg          config_out_of_range,
    output reg  [9:0]   config_index,
    output reg  [63:0]  config_value,

    // Parser write passed around the memory, stage A register
    output reg          bypass_valid,
    output reg  [31:0]  bypass_price,
    output reg  [23:0]  bypass_band,
    output reg          bypass_halt,

    // Configuration halt from stage W
    input  wire         halt_write_enable,
    input  wire [9:0]   halt_write_symbol,
    input  wire         halt_write_value,

    // Parser
    input  wire         parser_write_request,
    input  wire [9:0]   parser_write_symbol,
    input  wire [31:0]  parser_write_price,
    input  wire [23:0]  parser_write_band,
    input  wire         parser_write_halt,
    output wire         parser_write_grant,

    // Symbol-state write port
    output wire [7:0]   sym_write_enable,
    output wire [6:0]   sym_write_address,
    output wire [63:0]  sym_write_data,
    output wire [63:0]  sym_write_mask,

    // Initialization
    output wire         initialization_busy,
    output wire [6:0]   initialization_address
);

    localparam [7:0] TYPE_SYMBOL_HALT = 8'h11;
    localparam [7:0] TYPE_POSITION    = 8'h12;
    localparam [7:0] TYPE_CREDIT      = 8'h13;
    localparam [7:0] TYPE_TOKENS      = 8'h14;
    localparam [7:0] TYPE_STATISTICS  = 8'h1F;

    localparam [63:0] HALT_MASK   = 64'h0100_0000_0000_0000;
    localparam [63:0] PARSER_MASK = 64'h02FF_FFFF_FFFF_FFFF;

    // Fields
    wire [7:0]  message_type = ingress_data[7:0];
    wire [15:0] index        = ingress_data[31:16];
    wire [15:0] tokens       = ingress_data[79:64];
    wire [15:0] burst        = ingress_data[95:80];

    // Reserved groups
    wire reserved_8       = ingress_data[8];
    wire reserved_15_9    = |ingress_data[15:9];
    wire reserved_31_16   = |ingress_data[31:16];
    wire reserved_63_32   = |ingress_data[63:32];
    wire reserved_64      = ingress_data[64];
    wire reserved_79_65   = |ingress_data[79:65];
    wire reserved_95_80   = |ingress_data[95:80];
    wire reserved_99_96   = |ingress_data[99:96];
    wire reserved_127_100 = |ingress_data[127:100];
    wire reserved_159_128 = |ingress_data[159:128];
    wire reserved_191_160 = |ingress_data[191:160];
    wire reserved_255_192 = |ingress_data[255:192];

    wire reserved_common = reserved_8 | reserved_15_9 | reserved_63_32 | reserved_159_128 | reserved_255_192;

    // Checks by type
    wire is_halt       = (message_type == TYPE_SYMBOL_HALT);
    wire is_position   = (message_type == TYPE_POSITION);
    wire is_credit     = (message_type == TYPE_CREDIT);
    wire is_tokens     = (message_type == TYPE_TOKENS);
    wire is_statistics = (message_type == TYPE_STATISTICS);

    wire halt_reserved       = reserved_common | reserved_79_65 | reserved_95_80 | reserved_99_96 | reserved_127_100;
    wire tokens_reserved     = reserved_common | reserved_127_100;
    wire statistics_reserved = reserved_common | reserved_31_16 | reserved_64 | reserved_79_65
                             | reserved_95_80 | reserved_99_96 | reserved_127_100 | reserved_191_160;

    wire index_above_1023 = |index[15:10];
    wire index_above_255  = |index[15:8];
    wire tokens_above     = (tokens > burst);

    wire malformed = (is_halt & halt_reserved)
                   | ((is_position | is_credit) & reserved_common)
                   | (is_tokens & tokens_reserved)
                   | (is_statistics & statistics_reserved);

    wire out_of_range = ((is_halt | is_position) & index_above_1023)
                      | ((is_credit | is_tokens) & index_above_255)
                      | (is_tokens & tokens_above);

    wire applies = ingress_valid & ~malformed & ~out_of_range;

    // Stage A register
    always @(posedge clk) begin
        if (core_reset) begin
            config_halt_write     <= 1'b0;
            config_position_write <= 1'b0;
            config_credit_write   <= 1'b0;
            config_token_write    <= 1'b0;
        end else begin
            config_halt_write     <= applies & is_halt;
            config_position_write <= applies & is_position;
            config_credit_write   <= applies & is_credit;
            config_token_write    <= applies & is_tokens;
        end
    end

    always @(posedge clk) begin
        config_statistics   <= is_statistics;
        config_malformed    <= malformed;
        config_out_of_range <= out_of_range;
        config_index        <= index[9:0];
        config_value        <= ingress_data[127:64];
    end

    // Initialization
    reg       init_busy;
    reg [6:0] init_address;

    always @(posedge clk) begin
        if (core_reset) begin
            init_busy    <= 1'b1;
            init_address <= 7'd0;
        end else if (init_busy) begin
            init_address <= init_address + 7'd1;
            if (init_address == 7'd127) begin
                init_busy <= 1'b0;
            end
        end
    end

    assign initialization_busy    = init_busy;
    assign initialization_address = init_address;

    // Symbol write arbitration
    assign parser_write_grant = parser_write_request & ~halt_write_enable & ~init_busy;

    wire [63:0] halt_data   = {7'd0, halt_write_value, 56'd0};
    wire [63:0] parser_data = {6'd0, parser_write_halt, 1'b0, parser_write_band, parser_write_price};

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_banks
            assign sym_write_enable[bank] = init_busy
                                          | (halt_write_enable & (halt_write_symbol[9:7] == bank))
                                          | (parser_write_grant & (parser_write_symbol[9:7] == bank));
        end
    endgenerate

    // Initialization writes the configuration halt and zeros elsewhere
    assign sym_write_address = init_busy ? init_address
                             : halt_write_enable ? halt_write_symbol[6:0]
                             : parser_write_symbol[6:0];

    assign sym_write_data = init_busy ? HALT_MASK
                          : halt_write_enable ? halt_data
                          : parser_data;

    assign sym_write_mask = init_busy ? {64{1'b1}}
                          : halt_write_enable ? HALT_MASK
                          : PARSER_MASK;

    // Parser write against an order's read at the same edge
    wire parser_meets_read = parser_write_grant & (parser_write_symbol == ingress_data[57:48]);

    always @(posedge clk) begin
        bypass_valid <= parser_meets_read;
        bypass_price <= parser_write_price;
        bypass_band  <= parser_write_band;
        bypass_halt  <= parser_write_halt;
    end

endmodule
