// Reset pin synchronizer for one clock domain, with the scan bypass
module reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire reset_n,
    output wire port_clear,
    output wire reset
);

    wire synchronized_n;
    reg  delayed_n;

    // Both edges of the pin reach the domain through the synchronizer
    sync_2ff u_sync (
        .clk (clk),
        .d   (reset_n),
        .q   (synchronized_n)
    );

    always @(posedge clk) begin
        delayed_n <= synchronized_n;
    end

    // Handshake flops clear from the second stage, one edge before the
    // logic behind them clears from the third, so no port takes a transfer
    // that the reset is about to drop.
    assign port_clear = test_mode ? ~reset_n : ~synchronized_n;
    assign reset      = test_mode ? ~reset_n : ~delayed_n;

endmodule
