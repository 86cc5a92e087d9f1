// Order stream pin register, ord_tready and the epoch counter
module ingress_control #(
    parameter ACK_CAPACITY       = 8,
    parameter RENDER_QUEUE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         core_port_clear,

    // Order stream
    input  wire [255:0] ord_tdata,
    input  wire         ord_tvalid,
    output wire         ord_tready,

    // Room behind the pipeline
    input  wire         initialization_busy,
    input  wire         ack_release,
    input  wire         render_return,
    input  wire         render_release,

    // Stage I
    output wire         ingress_valid,
    output wire [255:0] ingress_data,
    output wire [23:0]  epoch
);

    localparam [7:0] TYPE_SYMBOL_HALT = 8'h11;

    reg         ready_flop;
    reg         beat_valid;
    reg [255:0] beat_data;
    reg         render_release_seen;
    reg [3:0]   ack_in_use;
    reg [3:0]   render_in_use;
    reg         epoch_started;
    reg [7:0]   epoch_cycle;
    reg [23:0]  epoch_count;

    // Pin register
    always @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= ord_tvalid & ready_flop;
        end
    end

    always @(posedge clk) begin
        beat_data <= ord_tdata;
    end

    // Render releases are counted one edge late, which only makes the count pessimistic
    always @(posedge clk) begin
        if (core_reset) begin
            render_release_seen <= 1'b0;
        end else begin
            render_release_seen <= render_release;
        end
    end

    // Messages taken and not yet released
    // Ready leaves room for a beat at this edge and one at the next, so the
    // pin valid never enters this logic. The ack release comes straight from
    // ack_ready, since one counted an edge late would let a record miss edge n + 7.
    wire [3:0] ack_next    = ack_in_use + {3'd0, beat_valid} - {3'd0, ack_release};
    wire [3:0] render_next = render_in_use + {3'd0, beat_valid} - {3'd0, render_return} - {3'd0, render_release_seen};

    always @(posedge clk) begin
        if (core_reset) begin
            ack_in_use    <= 4'd0;
            render_in_use <= 4'd0;
        end else begin
            ack_in_use    <= ack_next;
            render_in_use <= render_next;
        end
    end

    wire ack_room    = ({1'b0, ack_next} + {4'd0, ready_flop}) < ACK_CAPACITY[4:0];
    wire render_room = ({1'b0, render_next} + {4'd0, ready_flop}) < RENDER_QUEUE_DEPTH[4:0];

    // Gap after a symbol halt message
    wire halt_gap = beat_valid & (beat_data[7:0] == TYPE_SYMBOL_HALT);

    // Ready flop
    always @(posedge clk) begin
        if (core_port_clear | core_reset) begin
            ready_flop <= 1'b0;
        end else begin
            ready_flop <= ~initialization_busy & ~halt_gap & ack_room & render_room;
        end
    end

    // Epoch counter
    // Counting starts at the first edge with ord_tready high, so the count
    // after edge n is E(n).
    always @(posedge clk) begin
        if (core_reset) begin
            epoch_started <= 1'b0;
            epoch_cycle   <= 8'd0;
            epoch_count   <= 24'd0;
        end else if (epoch_started) begin
            epoch_cycle <= epoch_cycle + 8'd1;
            if (epoch_cycle == 8'hFF) begin
                epoch_count <= epoch_count + 24'd1;
            end
        end else if (ready_flop) begin
            epoch_started <= 1'b1;
        end
    end

    assign ord_tready    = ready_flop;
    assign ingress_valid = beat_valid;
    assign ingress_data  = beat_data;
    assign epoch         = epoch_count;

endmodule
