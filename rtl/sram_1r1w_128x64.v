// 128 x 64 one-read one-write register file around the kit macro
module sram_1r1w_128x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    wire read_clock;
    wire write_clock;

    // Macro clock gates
    // The macro draws its clock energy on every edge whatever its enables say,
    // so each clock is gated with the access enable to keep idle macros quiet.
    clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    clock_gate u_write_clock_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clock)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clock),
        .wclk      (write_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
