// Behavioural model of the kit macro fakeregfile_128x64, with the pins of its LEF and Liberty.
// A write takes the bits whose wmask_in is high. A read registers the addressed
// word at an rclk edge with ren_in high and holds it otherwise, and a read of
// the address written at the same edge returns the old word. Unknown enables,
// addresses or masks corrupt what a real array could have touched, so misuse
// shows as X in four-state simulation.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output wire [63:0] rdata_out
);

    reg [63:0] memory [0:127];
    reg [63:0] read_word;

    integer entry;

    // Unknown-address tests compare with known values only, so that
    // two-state simulators take every address as known.
    wire write_address_unknown = (^waddr_in !== 1'b0) && (^waddr_in !== 1'b1);
    wire read_address_unknown  = (^raddr_in !== 1'b0) && (^raddr_in !== 1'b1);

    // Write port
    // wen_in of X makes every maskable bit of the target unknown, and an
    // unknown address does the same to every entry.
    always @(posedge wclk) begin
        if (wen_in !== 1'b0) begin
            if (write_address_unknown) begin
                for (entry = 0; entry < 128; entry = entry + 1) begin
                    memory[entry] <= merge(memory[entry], wdata_in, wmask_in, 1'b0);
                end
            end else begin
                memory[waddr_in] <= merge(memory[waddr_in], wdata_in, wmask_in, wen_in === 1'b1);
            end
        end
    end

    // Read port
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            if (read_address_unknown) begin
                read_word <= {64{1'bx}};
            end else begin
                read_word <= memory[raddr_in];
            end
        end else if (ren_in !== 1'b0) begin
            read_word <= {64{1'bx}};
        end
    end

    assign rdata_out = read_word;

    // Masked write of one word. A bit that an uncertain write or an unknown
    // mask bit could have changed becomes unknown.
    function [63:0] merge;
        input [63:0] old_word;
        input [63:0] data;
        input [63:0] mask;
        input        certain;
        integer      position;
        begin
            for (position = 0; position < 64; position = position + 1) begin
                if (mask[position] === 1'b0) begin
                    merge[position] = old_word[position];
                end else if (mask[position] === 1'b1 && certain) begin
                    merge[position] = data[position];
                end else if (data[position] === old_word[position]) begin
                    merge[position] = old_word[position];
                end else begin
                    merge[position] = 1'bx;
                end
            end
        end
    endfunction

endmodule
