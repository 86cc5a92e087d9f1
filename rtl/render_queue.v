// Render queue storage, one clock gate an entry
module render_queue #(
    parameter DEPTH = 8,
    parameter WIDTH = 107
) (
    input  wire                     clk,
    input  wire                     test_mode,
    input  wire                     write_enable,
    input  wire [$clog2(DEPTH)-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire [$clog2(DEPTH)-1:0] read_address,
    output wire [WIDTH-1:0]         read_data
);

    wire [DEPTH*WIDTH-1:0] entries;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire entry_clock;
            reg [WIDTH-1:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write_enable && write_address == entry),
                .test_enable (test_mode),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock)
                value <= write_data;

            assign entries[entry * WIDTH +: WIDTH] = value;
        end
    endgenerate

    assign read_data = entries[read_address * WIDTH +: WIDTH];

endmodule
