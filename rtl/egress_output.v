// Two-entry egress output stage at the tx pins
//
// The head entry is the pin register and loads whenever tx_tready is high or
// it is empty. A fetched beat lands one cycle later in the head if that is
// free, else in the hold entry, which feeds the head first. fetch_room allows
// a fetch only when at most one entry stays occupied after this edge, so a
// landing beat always finds a place.
module egress_output (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         core_port_clear,

    input  wire         fetch,
    output wire         fetch_room,
    output wire         stage_full,
    input  wire [255:0] landing_data,
    input  wire [4:0]   landing_count_minus_one,
    input  wire         landing_last,

    output reg  [255:0] tx_tdata,
    output reg  [31:0]  tx_tkeep,
    output reg          tx_tlast,
    output reg          tx_tvalid,
    input  wire         tx_tready
);

    reg         landing_valid;
    reg         hold_valid;
    reg [255:0] hold_data;
    reg [4:0]   hold_count_minus_one;
    reg         hold_last;

    // The hold entry is only ever full behind a full head.
    wire head_load = !tx_tvalid || tx_tready;

    assign fetch_room = !(tx_tvalid && (hold_valid || landing_valid)) || tx_tready;
    assign stage_full = tx_tvalid && hold_valid;

    // Hold entry
    // The hold data loads on every landing, so only the head's enable sees
    // tx_tready.
    always @(posedge clk) begin
        if (core_reset) begin
            landing_valid <= 1'b0;
            hold_valid    <= 1'b0;
        end else begin
            landing_valid <= fetch;
            if (landing_valid)
                hold_valid <= hold_valid || !head_load;
            else
                hold_valid <= hold_valid && !head_load;
        end
    end

    always @(posedge clk) begin
        if (landing_valid) begin
            hold_data            <= landing_data;
            hold_count_minus_one <= landing_count_minus_one;
            hold_last            <= landing_last;
        end
    end

    // Head entry
    wire [4:0] next_count_minus_one = hold_valid ? hold_count_minus_one : landing_count_minus_one;
    wire [31:0] next_keep = {32{1'b1}} >> (5'd31 - next_count_minus_one);

    always @(posedge clk) begin
        if (head_load) begin
            tx_tdata <= hold_valid ? hold_data : landing_data;
            tx_tkeep <= next_keep;
        end
    end

    // The last flag is reset and loads only with a beat, so that it is
    // never unknown after reset, even while tx_tvalid is low.
    always @(posedge clk) begin
        if (core_reset)
            tx_tlast <= 1'b0;
        else if (head_load && (hold_valid || landing_valid))
            tx_tlast <= hold_valid ? hold_last : landing_last;
    end

    always @(posedge clk) begin
        if (core_reset || core_port_clear)
            tx_tvalid <= 1'b0;
        else if (head_load)
            tx_tvalid <= hold_valid || landing_valid;
    end

endmodule
