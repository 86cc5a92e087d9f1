// Market-data crossing from the feed clock to the core clock.
// The md_* pins are registered on feed_clk and written into a 16-entry flop
// array, and the core side pops one word a cycle into its own output register.
// The pointers cross as Gray codes through two-flop synchronizers, and after
// either reset the feed side drops words up to and including the next md_tlast.
module feed_fifo (
    // Feed side
    input  wire        feed_clk,
    input  wire        feed_port_clear,
    input  wire        feed_reset,
    input  wire [63:0] md_tdata,
    input  wire [7:0]  md_tkeep,
    input  wire        md_tlast,
    input  wire        md_tvalid,
    output wire        md_tready,

    // Core side
    input  wire        core_clk,
    input  wire        core_reset,
    output wire        word_valid,
    output wire [63:0] word_data,
    output wire [7:0]  word_keep,
    output wire        word_last,
    input  wire        word_ready
);

    localparam WIDTH = 73;

    // Pin register
    reg [63:0] pin_data;
    reg [7:0]  pin_keep;
    reg        pin_last;
    reg        pin_valid;
    reg        ready_flop;

    always @(posedge feed_clk) begin
        pin_data <= md_tdata;
        pin_keep <= md_tkeep;
        pin_last <= md_tlast;
    end

    always @(posedge feed_clk) begin
        if (feed_reset) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= md_tvalid & ready_flop;
        end
    end

    assign md_tready = ready_flop;

    // Pointers are held in Gray code. A full binary copy would have a top bit
    // equal to the Gray top bit, which synthesis merges, so only the read side
    // keeps a binary copy of the low bits for its mux.
    function [4:0] gray_to_binary;
        input [4:0] gray;
        begin
            gray_to_binary[4] = gray[4];
            gray_to_binary[3] = gray_to_binary[4] ^ gray[3];
            gray_to_binary[2] = gray_to_binary[3] ^ gray[2];
            gray_to_binary[1] = gray_to_binary[2] ^ gray[1];
            gray_to_binary[0] = gray_to_binary[1] ^ gray[0];
        end
    endfunction

    // Word array and write pointer
    reg [WIDTH-1:0] memory [0:15];
    reg [4:0]       write_gray;
    reg             discarding;

    wire       write_word    = pin_valid & ~discarding;
    wire [4:0] write_pointer = gray_to_binary(write_gray);
    wire [4:0] write_next    = write_pointer + 5'd1;

    always @(posedge feed_clk) begin
        if (write_word) begin
            memory[write_pointer[3:0]] <= {pin_last, pin_keep, pin_data};
        end
    end

    always @(posedge feed_clk) begin
        if (feed_reset) begin
            write_gray <= 5'd0;
            discarding <= 1'b1;
        end else begin
            if (write_word) begin
                write_gray <= write_next ^ (write_next >> 1);
            end
            if (pin_valid & pin_last) begin
                discarding <= 1'b0;
            end
        end
    end

    // Read pointer into the feed domain
    wire [4:0] read_gray_feed;
    wire [4:0] read_pointer_feed;
    reg  [4:0] read_gray;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : gen_read_sync
            sync_2ff u_sync (
                .clk (feed_clk),
                .d   (read_gray[bit_index]),
                .q   (read_gray_feed[bit_index])
            );
        end
    endgenerate

    assign read_pointer_feed = gray_to_binary(read_gray_feed);

    // Ready
    // A word offered at the next edge is written two edges later, behind the
    // word now in the pin register and one more that the current ready may
    // take, so both are counted against the 16 entries.
    wire [4:0] used    = write_pointer - read_pointer_feed;
    wire [5:0] claimed = {1'b0, used} + {5'd0, pin_valid} + {5'd0, ready_flop};

    always @(posedge feed_clk) begin
        if (feed_port_clear | feed_reset) begin
            ready_flop <= 1'b0;
        end else begin
            ready_flop <= (claimed <= 6'd15);
        end
    end

    // Write pointer into the core domain
    wire [4:0] write_gray_core;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : gen_write_sync
            sync_2ff u_sync (
                .clk (core_clk),
                .d   (write_gray[bit_index]),
                .q   (write_gray_core[bit_index])
            );
        end
    endgenerate

    // Read side
    reg [3:0]       read_address;
    reg             output_valid;
    reg [WIDTH-1:0] output_word;

    wire       empty        = (read_gray == write_gray_core);
    wire       output_free  = ~output_valid | word_ready;
    wire       load         = ~empty & output_free;
    wire [4:0] read_pointer = gray_to_binary(read_gray);
    wire [4:0] read_next    = read_pointer + 5'd1;

    always @(posedge core_clk) begin
        if (core_reset) begin
            read_gray    <= 5'd0;
            read_address <= 4'd0;
            output_valid <= 1'b0;
        end else begin
            if (load) begin
                read_gray    <= read_next ^ (read_next >> 1);
                read_address <= read_address + 4'd1;
            end
            if (load) begin
                output_valid <= 1'b1;
            end else if (word_ready) begin
                output_valid <= 1'b0;
            end
        end
    end

    // The array word is stable here, because its pointer update reaches the
    // core side only through the synchronizers after the write.
    always @(posedge core_clk) begin
        if (load) begin
            output_word <= memory[read_address];
        end
    end

    assign word_valid = output_valid;
    assign word_data  = output_word[63:0];
    assign word_keep  = output_word[71:64];
    assign word_last  = output_word[72];

endmodule
