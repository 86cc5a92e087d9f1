// Renderer: accepted orders to tag=value text on the egress stream
//
// An order leaves the render queue when the egress buffer can take two more
// beats, and its four fields go to the converters at once with four of them,
// or as two pairs two cycles apart with two. Converters and byte compactor
// are a fixed-latency pipeline with no stall, so the control is a shift
// register of valid bits. The text is written to the egress FIFO as one or two
// beats and leaves through the two-entry output stage at the tx pins.
module renderer #(
    parameter CONVERTERS         = 4,
    parameter RENDER_QUEUE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         core_port_clear,
    input  wire         test_mode,

    input  wire         render_push,
    input  wire [31:0]  render_order_id,
    input  wire [9:0]   render_symbol,
    input  wire         render_side,
    input  wire [31:0]  render_quantity,
    input  wire [31:0]  render_price,
    output reg          render_release,

    output wire         txbuf_read_enable,
    output wire [6:0]   txbuf_read_address,
    input  wire [255:0] txbuf_read_data,
    output wire         txbuf_write_enable,
    output wire [6:0]   txbuf_write_address,
    output wire [255:0] txbuf_write_data,

    output wire [255:0] tx_tdata,
    output wire [31:0]  tx_tkeep,
    output wire         tx_tlast,
    output wire         tx_tvalid,
    input  wire         tx_tready
);

    localparam POINTER_WIDTH = $clog2(RENDER_QUEUE_DEPTH);

    // Input register to the converter output, in edges
    localparam CONVERTER_LATENCY = 7;

    // Render queue
    reg [POINTER_WIDTH:0] queue_write_pointer;
    reg [POINTER_WIDTH:0] queue_read_pointer;

    wire [106:0] head;
    wire         pop;

    render_queue #(
        .DEPTH (RENDER_QUEUE_DEPTH),
        .WIDTH (107)
    ) u_render_queue (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (render_push),
        .write_address (queue_write_pointer[POINTER_WIDTH-1:0]),
        .write_data    ({render_side, render_symbol, render_price, render_quantity, render_order_id}),
        .read_address  (queue_read_pointer[POINTER_WIDTH-1:0]),
        .read_data     (head)
    );

    always @(posedge clk) begin
        if (core_reset) begin
            queue_write_pointer <= {(POINTER_WIDTH + 1){1'b0}};
            queue_read_pointer  <= {(POINTER_WIDTH + 1){1'b0}};
            render_release      <= 1'b0;
        end else begin
            if (render_push)
                queue_write_pointer <= queue_write_pointer + 1'b1;
            if (pop)
                queue_read_pointer <= queue_read_pointer + 1'b1;
            render_release <= pop;
        end
    end

    wire [31:0] head_order_id = head[31:0];
    wire [31:0] head_quantity = head[63:32];
    wire [31:0] head_price    = head[95:64];
    wire [9:0]  head_symbol   = head[105:96];
    wire        head_side     = head[106];

    wire queue_not_empty = queue_write_pointer != queue_read_pointer;

    // Dispatch
    // A converter takes a field every other cycle, so every dispatch is followed
    // by a gap. With two converters the second round of an order needs no new
    // check, since its two beats were reserved with the first.
    reg  dispatch_gap;
    reg  second_round;
    wire egress_has_room;

    wire dispatch_first  = queue_not_empty && egress_has_room && !dispatch_gap && !second_round;
    wire dispatch_second = second_round && !dispatch_gap;

    assign pop = (CONVERTERS == 4) ? dispatch_first : dispatch_second;

    always @(posedge clk) begin
        if (core_reset) begin
            dispatch_gap <= 1'b0;
            second_round <= 1'b0;
        end else begin
            dispatch_gap <= dispatch_first || dispatch_second;
            if (CONVERTERS == 2)
                second_round <= second_round ? !dispatch_second : dispatch_first;
        end
    end

    // Converters
    wire [40*CONVERTERS-1:0] converter_digits;
    wire [4*CONVERTERS-1:0]  converter_last;
    wire [32*CONVERTERS-1:0] converter_value;

    generate
        if (CONVERTERS == 4) begin : g_four
            assign converter_value = {head_price, head_quantity, 22'd0, head_symbol, head_order_id};
        end else begin : g_two
            assign converter_value = second_round ? {head_price, head_quantity} : {22'd0, head_symbol, head_order_id};
        end
    endgenerate

    genvar index;
    generate
        for (index = 0; index < CONVERTERS; index = index + 1) begin : g_converter
            decimal_converter u_converter (
                .clk        (clk),
                .value      (converter_value[32 * index +: 32]),
                .digits     (converter_digits[40 * index +: 40]),
                .last_digit (converter_last[4 * index +: 4])
            );
        end
    endgenerate

    // Valid bits along the converters
    // The side rides the same delay, sampled from the head in every cycle.
    reg [CONVERTER_LATENCY-1:0] first_valid;
    reg [CONVERTER_LATENCY-1:0] second_valid;
    reg [CONVERTER_LATENCY-1:0] side_delay;

    always @(posedge clk) begin
        if (core_reset) begin
            first_valid  <= {CONVERTER_LATENCY{1'b0}};
            second_valid <= {CONVERTER_LATENCY{1'b0}};
        end else begin
            first_valid  <= {first_valid[CONVERTER_LATENCY-2:0], dispatch_first};
            second_valid <= {second_valid[CONVERTER_LATENCY-2:0], (CONVERTERS == 4) ? dispatch_first : dispatch_second};
        end
        side_delay <= {side_delay[CONVERTER_LATENCY-2:0], head_side};
    end

    wire load_first  = first_valid[CONVERTER_LATENCY-1];
    wire load_second = second_valid[CONVERTER_LATENCY-1];

    // Byte compaction
    // Symbols are below 1,024, so only the low four digit slots of the symbol
    // converter can be set and only those go on.
    wire [39:0] id_digits       = converter_digits[39:0];
    wire [3:0]  id_last         = converter_last[3:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [39:0] symbol_digits   = converter_digits[79:40];
    wire [3:0]  symbol_last     = converter_last[7:4];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [39:0] quantity_digits = converter_digits[40 * (CONVERTERS - 2) +: 40];
    wire [3:0]  quantity_last   = converter_last[4 * (CONVERTERS - 2) +: 4];
    wire [39:0] price_digits    = converter_digits[40 * (CONVERTERS - 1) +: 40];
    wire [3:0]  price_last      = converter_last[4 * (CONVERTERS - 1) +: 4];

    wire [479:0] text;
    wire [5:0]   text_length;

    byte_compactor u_byte_compactor (
        .clk             (clk),
        .load_first      (load_first),
        .load_second     (load_second),
        .id_digits       (id_digits),
        .id_last         (id_last),
        .symbol_digits   (symbol_digits[15:0]),
        .symbol_last     (symbol_last[1:0]),
        .side            (side_delay[CONVERTER_LATENCY-1]),
        .quantity_digits (quantity_digits),
        .quantity_last   (quantity_last),
        .price_digits    (price_digits),
        .price_last      (price_last),
        .text            (text),
        .text_length     (text_length)
    );

    // The text register follows the second half by one edge.
    reg second_loaded;
    reg text_write;

    always @(posedge clk) begin
        if (core_reset) begin
            second_loaded <= 1'b0;
            text_write    <= 1'b0;
        end else begin
            second_loaded <= load_second;
            text_write    <= second_loaded;
        end
    end

    // Egress buffer
    wire        fetch;
    wire        fetch_room;
    wire        stage_full;
    wire [4:0]  fetch_count_minus_one;
    wire        fetch_last;

    egress_buffer u_egress_buffer (
        .clk                   (clk),
        .core_reset            (core_reset),
        .reserve               (dispatch_first),
        .has_room              (egress_has_room),
        .text                  (text),
        .text_length           (text_length),
        .text_write            (text_write),
        .fetch_room            (fetch_room),
        .stage_full            (stage_full),
        .fetch                 (fetch),
        .fetch_count_minus_one (fetch_count_minus_one),
        .fetch_last            (fetch_last),
        .txbuf_read_enable     (txbuf_read_enable),
        .txbuf_read_address    (txbuf_read_address),
        .txbuf_write_enable    (txbuf_write_enable),
        .txbuf_write_address   (txbuf_write_address),
        .txbuf_write_data      (txbuf_write_data)
    );

    // Output stage
    egress_output u_egress_output (
        .clk                     (clk),
        .core_reset              (core_reset),
        .core_port_clear         (core_port_clear),
        .fetch                   (fetch),
        .fetch_room              (fetch_room),
        .stage_full              (stage_full),
        .landing_data            (txbuf_read_data),
        .landing_count_minus_one (fetch_count_minus_one),
        .landing_last            (fetch_last),
        .tx_tdata                (tx_tdata),
        .tx_tkeep                (tx_tkeep),
        .tx_tlast                (tx_tlast),
        .tx_tvalid               (tx_tvalid),
        .tx_tready               (tx_tready)
    );

endmodule
