// Binary to decimal converter for one 32-bit field
//
// The field goes through shift-and-add-3 (double dabble) over 32 steps, spread
// over five stages, and a sixth stage drops the leading zeros and turns the
// digits around so that slot 0 holds the most significant digit. The pipeline
// has no stall and could take a field every cycle, and the renderer gives it
// one every other cycle. last_digit is the slot of the least significant
// digit, one less than the digit count, so 0 gives one "0".
//
// We use double dabble rather than a reciprocal split by 100000 because a step
// is only a 4-bit compare and add-3 per digit (about 100 ps at the slow corner),
// so six steps fit a stage, while the split needs a 27 x 28 product per field.
// The first three steps can't reach a digit of 5 and are plain wiring.
module decimal_converter (
    input  wire        clk,
    input  wire [31:0] value,
    output reg  [39:0] digits,
    output reg  [3:0]  last_digit
);

    // Working vector {bcd[39:0], binary[31:0]}, shifted left once a step
    function [71:0] dabble;
        input [71:0] work;
        input integer steps;
        integer step;
        integer digit;
        reg [71:0] state;
        begin
            state = work;
            for (step = 0; step < steps; step = step + 1) begin
                for (digit = 0; digit < 10; digit = digit + 1) begin
                    if (state[32 + 4 * digit +: 4] >= 4'd5)
                        state[32 + 4 * digit +: 4] = state[32 + 4 * digit +: 4] + 4'd3;
                end
                state = state << 1;
            end
            dabble = state;
        end
    endfunction

    // Input register
    reg [31:0] value_q;

    always @(posedge clk)
        value_q <= value;

    // Dabble stages
    // After s steps only bcd bits below the decimal width of 2^s - 1 and the
    // 32 - s unshifted binary bits are live, so each register keeps work[32+B-1:s].
    reg [33:0] stage_1;
    reg [34:0] stage_2;
    reg [36:0] stage_3;
    reg [37:0] stage_4;
    reg [38:0] bcd;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] work_1 = dabble({40'd0, value_q}, 9);
    wire [71:0] work_2 = dabble({29'd0, stage_1, 9'd0}, 6);
    wire [71:0] work_3 = dabble({22'd0, stage_2, 15'd0}, 6);
    wire [71:0] work_4 = dabble({14'd0, stage_3, 21'd0}, 6);
    wire [71:0] work_5 = dabble({7'd0, stage_4, 27'd0}, 5);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        stage_1 <= work_1[42:9];
        stage_2 <= work_2[49:15];
        stage_3 <= work_3[57:21];
        stage_4 <= work_4[64:27];
        bcd     <= work_5[70:32];
    end

    // Leading zeros
    wire [9:0] digit_nonzero;

    genvar position;
    generate
        for (position = 0; position < 9; position = position + 1) begin : g_nonzero
            assign digit_nonzero[position] = |bcd[4 * position +: 4];
        end
    endgenerate

    assign digit_nonzero[9] = |bcd[38:36];

    reg [3:0] top_digit;

    always @(*) begin
        casez (digit_nonzero)
            10'b1?????????: top_digit = 4'd9;
            10'b01????????: top_digit = 4'd8;
            10'b001???????: top_digit = 4'd7;
            10'b0001??????: top_digit = 4'd6;
            10'b00001?????: top_digit = 4'd5;
            10'b000001????: top_digit = 4'd4;
            10'b0000001???: top_digit = 4'd3;
            10'b00000001??: top_digit = 4'd2;
            10'b000000001?: top_digit = 4'd1;
            default:        top_digit = 4'd0;
        endcase
    end

    // Reverse, then shift out the leading zeros
    wire [3:0] leading_zeros = 4'd9 - top_digit;
    wire [39:0] reversed;

    generate
        for (position = 0; position < 10; position = position + 1) begin : g_reverse
            if (position == 0) begin : g_top
                assign reversed[3:0] = {1'b0, bcd[38:36]};
            end else begin : g_rest
                assign reversed[4 * position +: 4] = bcd[4 * (9 - position) +: 4];
            end
        end
    endgenerate

    wire [39:0] shift_1 = leading_zeros[0] ? {4'd0, reversed[39:4]} : reversed;
    wire [39:0] shift_2 = leading_zeros[1] ? {8'd0, shift_1[39:8]} : shift_1;
    wire [39:0] shift_4 = leading_zeros[2] ? {16'd0, shift_2[39:16]} : shift_2;
    wire [39:0] shift_8 = leading_zeros[3] ? {32'd0, shift_4[39:32]} : shift_4;

    always @(posedge clk) begin
        digits     <= shift_8;
        last_digit <= top_digit;
    end

endmodule
