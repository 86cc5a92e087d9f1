// Egress text FIFO over the four text macros
//
// An order is written as beat 0 in the cycle text_write is high and, past 32
// bytes, as beat 1 in the next, with each beat's byte count and last flag in a
// flop side array. The head is read ahead whenever the FIFO holds a beat, and
// the read counts as a fetch only when the output stage has room for it.
// Space is handed out as credit: a dispatched order reserves two beats, a
// one-beat order returns one when written, and every fetch returns one.
module egress_buffer (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         reserve,
    output wire         has_room,

    input  wire [479:0] text,
    input  wire [5:0]   text_length,
    input  wire         text_write,

    input  wire         fetch_room,
    input  wire         stage_full,
    output wire         fetch,
    output reg  [4:0]   fetch_count_minus_one,
    output reg          fetch_last,

    output wire         txbuf_read_enable,
    output wire [6:0]   txbuf_read_address,
    output wire         txbuf_write_enable,
    output wire [6:0]   txbuf_write_address,
    output wire [255:0] txbuf_write_data
);

    localparam DEPTH = 128;

    // Beat sequence
    reg second_beat;

    wire single_beat = text_length <= 6'd32;

    always @(posedge clk) begin
        if (core_reset)
            second_beat <= 1'b0;
        else
            second_beat <= text_write && !single_beat;
    end

    // A last beat holds text_length modulo 32 bytes, and 32 when that is 0.
    wire       write_last = second_beat || single_beat;
    wire [4:0] write_count_minus_one = write_last ? text_length[4:0] - 5'd1 : 5'd31;

    assign txbuf_write_enable = text_write || second_beat;
    assign txbuf_write_data   = second_beat ? {32'd0, text[479:256]} : text[255:0];

    // Pointers
    // tx_tready reaches the read pointer through fetch_room but never a macro
    // pin. The reads stop while both output entries wait, so the macros are not
    // clocked through a long stall, at the cost of one idle cycle on tx after it.
    reg [7:0] write_pointer;
    reg [7:0] read_pointer;

    wire not_empty = write_pointer != read_pointer;

    assign txbuf_write_address = write_pointer[6:0];
    assign txbuf_read_address  = read_pointer[6:0];
    assign txbuf_read_enable   = not_empty && !stage_full;
    assign fetch               = txbuf_read_enable && fetch_room;

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
        end else begin
            if (txbuf_write_enable)
                write_pointer <= write_pointer + 8'd1;
            if (fetch)
                read_pointer <= read_pointer + 8'd1;
        end
    end

    // Side array
    reg [5:0] side_array [0:DEPTH-1];

    always @(posedge clk) begin
        if (txbuf_write_enable)
            side_array[write_pointer[6:0]] <= {write_last, write_count_minus_one};
    end

    // Read in step with the macro, so the code arrives with the read data
    always @(posedge clk)
        {fetch_last, fetch_count_minus_one} <= side_array[read_pointer[6:0]];

    // Credit
    reg [7:0] credit;
    reg       fetched;

    always @(posedge clk) begin
        if (core_reset) begin
            credit  <= 8'd128;
            fetched <= 1'b0;
        end else begin
            credit  <= credit - {6'd0, reserve, 1'b0} + {7'd0, text_write && single_beat} + {7'd0, fetched};
            fetched <= fetch;
        end
    end

    assign has_room = credit >= 8'd2;

endmodule
