// Byte compaction of one order's text
//
// The text is cut into four groups, each a fixed tag, a field's digits and the
// 0x01 after them, so every group is zero beyond its own length. The first
// stage joins ID with symbol and quantity with price, and the second shifts
// the quantity half by the length of the ID half and ORs the two. Every
// shifter moves whole bytes in four mux levels.
module byte_compactor (
    input  wire         clk,
    input  wire         load_first,
    input  wire         load_second,
    input  wire [39:0]  id_digits,
    input  wire [3:0]   id_last,
    input  wire [15:0]  symbol_digits,
    input  wire [1:0]   symbol_last,
    input  wire         side,
    input  wire [39:0]  quantity_digits,
    input  wire [3:0]   quantity_last,
    input  wire [39:0]  price_digits,
    input  wire [3:0]   price_last,
    output reg  [479:0] text,
    output reg  [5:0]   text_length
);

    // Field bytes
    // Slot k up to last is an ASCII digit, slot last + 1 the separator, zero above.
    function [87:0] field_bytes;
        input [39:0] digits;
        input [3:0] last;
        integer slot;
        integer last_slot;
        begin
            last_slot = {28'd0, last};
            for (slot = 0; slot < 10; slot = slot + 1) begin
                if (slot <= last_slot)
                    field_bytes[8 * slot +: 8] = {4'h3, digits[4 * slot +: 4]};
                else if (slot == last_slot + 1)
                    field_bytes[8 * slot +: 8] = 8'h01;
                else
                    field_bytes[8 * slot +: 8] = 8'h00;
            end
            field_bytes[87:80] = (last == 4'd9) ? 8'h01 : 8'h00;
        end
    endfunction

    function [39:0] symbol_bytes;
        input [15:0] digits;
        input [1:0] last;
        integer slot;
        integer last_slot;
        begin
            last_slot = {30'd0, last};
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (slot <= last_slot)
                    symbol_bytes[8 * slot +: 8] = {4'h3, digits[4 * slot +: 4]};
                else if (slot == last_slot + 1)
                    symbol_bytes[8 * slot +: 8] = 8'h01;
                else
                    symbol_bytes[8 * slot +: 8] = 8'h00;
            end
            symbol_bytes[39:32] = (last == 2'd3) ? 8'h01 : 8'h00;
        end
    endfunction

    // Fixed tags, first character in the low byte
    localparam [63:0] ID_TAG       = {8'h3D, 8'h31, 8'h31, 8'h01, 8'h44, 8'h3D, 8'h35, 8'h33};
    localparam [23:0] SYMBOL_TAG   = {8'h3D, 8'h35, 8'h35};
    localparam [23:0] PRICE_TAG    = {8'h3D, 8'h34, 8'h34};

    // "54=" side "|38="
    wire [63:0] quantity_tag = {8'h3D, 8'h38, 8'h33, 8'h01, 6'b001100, side, ~side, 8'h3D, 8'h34, 8'h35};

    // ID and symbol
    // The symbol group starts at byte 10 + id_last.
    wire [151:0] id_group     = {field_bytes(id_digits, id_last), ID_TAG};
    wire [63:0]  symbol_group = {symbol_bytes(symbol_digits, symbol_last), SYMBOL_TAG};

    wire [135:0] symbol_shift_0 = {72'd0, symbol_group};
    wire [135:0] symbol_shift_1 = id_last[0] ? {symbol_shift_0[127:0], 8'd0}  : symbol_shift_0;
    wire [135:0] symbol_shift_2 = id_last[1] ? {symbol_shift_1[119:0], 16'd0} : symbol_shift_1;
    wire [135:0] symbol_shift_3 = id_last[2] ? {symbol_shift_2[103:0], 32'd0} : symbol_shift_2;
    wire [135:0] symbol_shift_4 = id_last[3] ? {symbol_shift_3[71:0], 64'd0}  : symbol_shift_3;

    wire [215:0] first_joined = {symbol_shift_4, 80'd0} | {64'd0, id_group};

    // Quantity and price
    // The price group starts at byte 10 + quantity_last.
    wire [151:0] quantity_group = {field_bytes(quantity_digits, quantity_last), quantity_tag};
    wire [111:0] price_group    = {field_bytes(price_digits, price_last), PRICE_TAG};

    wire [183:0] price_shift_0 = {72'd0, price_group};
    wire [183:0] price_shift_1 = quantity_last[0] ? {price_shift_0[175:0], 8'd0}  : price_shift_0;
    wire [183:0] price_shift_2 = quantity_last[1] ? {price_shift_1[167:0], 16'd0} : price_shift_1;
    wire [183:0] price_shift_3 = quantity_last[2] ? {price_shift_2[151:0], 32'd0} : price_shift_2;
    wire [183:0] price_shift_4 = quantity_last[3] ? {price_shift_3[119:0], 64'd0} : price_shift_3;

    wire [263:0] second_joined = {price_shift_4, 80'd0} | {112'd0, quantity_group};

    // First stage registers
    // With two converters the ID half arrives two cycles before the quantity
    // half, so each half has its own load enable.
    reg [215:0] first_half;
    reg [3:0]   first_shift;
    reg [263:0] second_half;
    reg [4:0]   second_shift;

    always @(posedge clk) begin
        if (load_first) begin
            first_half  <= first_joined;
            first_shift <= id_last + {2'd0, symbol_last};
        end
        if (load_second) begin
            second_half  <= second_joined;
            second_shift <= {1'b0, quantity_last} + {1'b0, price_last};
        end
    end

    // Join the halves
    // The first half is 15 + first_shift bytes long. The text register has no
    // enable. It holds an order for the two cycles after the second half is
    // loaded, which the beat writer needs, because no half loads sooner.
    wire [359:0] second_shift_0 = {96'd0, second_half};
    wire [359:0] second_shift_1 = first_shift[0] ? {second_shift_0[351:0], 8'd0}  : second_shift_0;
    wire [359:0] second_shift_2 = first_shift[1] ? {second_shift_1[343:0], 16'd0} : second_shift_1;
    wire [359:0] second_shift_3 = first_shift[2] ? {second_shift_2[327:0], 32'd0} : second_shift_2;
    wire [359:0] second_shift_4 = first_shift[3] ? {second_shift_3[295:0], 64'd0} : second_shift_3;

    always @(posedge clk) begin
        text        <= {second_shift_4, 120'd0} | {264'd0, first_half};
        text_length <= 6'd30 + {2'd0, first_shift} + {1'b0, second_shift};
    end

endmodule
