// Beaune-PTR order entry and pre-trade risk block, top level
`include "beaune_ptr_config.vh"

module beaune_ptr (
    // Clocks and resets
    input  wire                           core_clk,
    input  wire                           core_rst_n,
    input  wire                           feed_clk,
    input  wire                           feed_rst_n,

    // Orders and configuration
    input  wire [255:0]                   ord_tdata,
    input  wire                           ord_tvalid,
    output wire                           ord_tready,

    // Accept/reject records
    output wire [63:0]                    ack_data,
    output wire                           ack_valid,
    input  wire                           ack_ready,

    // Market data
    input  wire [63:0]                    md_tdata,
    input  wire [7:0]                     md_tkeep,
    input  wire                           md_tlast,
    input  wire                           md_tvalid,
    output wire                           md_tready,

    // Egress text
    output wire [255:0]                   tx_tdata,
    output wire [31:0]                    tx_tkeep,
    output wire                           tx_tlast,
    output wire                           tx_tvalid,
    input  wire                           tx_tready,

    // Test
    input  wire                           test_mode,
    input  wire                           scan_en,
    input  wire [`BEAUNE_SCAN_CHAINS-1:0] scan_in,
    output wire [`BEAUNE_SCAN_CHAINS-1:0] scan_out
);

    // Render queue entries, counted on both sides of the queue
    localparam RENDER_QUEUE_DEPTH = 8;

    // Scan outputs stay low until the flow stitches the chains
    assign scan_out = {`BEAUNE_SCAN_CHAINS{1'b0}};

    // Core domain resets
    wire core_port_clear;
    wire core_reset;
    wire feed_pin_reset_core;

    reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .reset_n    (core_rst_n),
        .port_clear (core_port_clear),
        .reset      (core_reset)
    );

    // No core port waits on the feed pin, so its port clear is left open
    reset_sync u_feed_pin_core_sync (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .reset_n    (feed_rst_n),
        .port_clear (),
        .reset      (feed_pin_reset_core)
    );

    wire feed_path_reset = core_reset | feed_pin_reset_core;

    // Feed domain resets
    wire core_pin_port_clear_feed;
    wire core_pin_reset_feed;
    wire feed_pin_port_clear_feed;
    wire feed_pin_reset_feed;

    reset_sync u_core_pin_feed_sync (
        .clk        (feed_clk),
        .test_mode  (test_mode),
        .reset_n    (core_rst_n),
        .port_clear (core_pin_port_clear_feed),
        .reset      (core_pin_reset_feed)
    );

    reset_sync u_feed_reset_sync (
        .clk        (feed_clk),
        .test_mode  (test_mode),
        .reset_n    (feed_rst_n),
        .port_clear (feed_pin_port_clear_feed),
        .reset      (feed_pin_reset_feed)
    );

    wire feed_port_clear   = core_pin_port_clear_feed | feed_pin_port_clear_feed;
    wire feed_path_reset_f = core_pin_reset_feed | feed_pin_reset_feed;

    // Feed crossing
    wire        feed_word_valid;
    wire [63:0] feed_word_data;
    wire [7:0]  feed_word_keep;
    wire        feed_word_last;
    wire        feed_word_ready;

    feed_fifo u_feed_fifo (
        .feed_clk        (feed_clk),
        .feed_port_clear (feed_port_clear),
        .feed_reset      (feed_path_reset_f),
        .md_tdata        (md_tdata),
        .md_tkeep        (md_tkeep),
        .md_tlast        (md_tlast),
        .md_tvalid       (md_tvalid),
        .md_tready       (md_tready),
        .core_clk        (core_clk),
        .core_reset      (feed_path_reset),
        .word_valid      (feed_word_valid),
        .word_data       (feed_word_data),
        .word_keep       (feed_word_keep),
        .word_last       (feed_word_last),
        .word_ready      (feed_word_ready)
    );

    // Market-data parser
    wire        parser_write_request;
    wire [9:0]  parser_write_symbol;
    wire [31:0] parser_write_price;
    wire [23:0] parser_write_band;
    wire        parser_write_halt;
    wire        parser_write_grant;
    wire [15:0] feed_dropped_count;
    wire [15:0] feed_applied_count;

    md_parser u_md_parser (
        .clk                  (core_clk),
        .reset                (feed_path_reset),
        .word_valid           (feed_word_valid),
        .word_data            (feed_word_data),
        .word_keep            (feed_word_keep),
        .word_last            (feed_word_last),
        .word_ready           (feed_word_ready),
        .parser_write_request (parser_write_request),
        .parser_write_symbol  (parser_write_symbol),
        .parser_write_price   (parser_write_price),
        .parser_write_band    (parser_write_band),
        .parser_write_halt    (parser_write_halt),
        .parser_write_grant   (parser_write_grant),
        .dropped_count        (feed_dropped_count),
        .applied_count        (feed_applied_count)
    );

    // Table ports of the order path
    wire [7:0]     sym_read_enable;
    wire [6:0]     sym_read_address;
    wire [8*64-1:0] sym_read_data;
    wire [7:0]     sym_write_enable;
    wire [6:0]     sym_write_address;
    wire [63:0]    sym_write_data;
    wire [63:0]    sym_write_mask;

    wire [7:0]     pos_read_enable;
    wire [6:0]     pos_read_address;
    wire [8*64-1:0] pos_read_data;
    wire [7:0]     pos_write_enable;
    wire [6:0]     pos_write_address;
    wire [63:0]    pos_write_data;

    wire [1:0]     cred_read_enable;
    wire [6:0]     cred_read_address;
    wire [2*64-1:0] cred_read_data;
    wire [1:0]     cred_write_enable;
    wire [6:0]     cred_write_address;
    wire [63:0]    cred_write_data;

    wire [1:0]     tok_read_enable;
    wire [6:0]     tok_read_address;
    wire [2*64-1:0] tok_read_data;
    wire [1:0]     tok_write_enable;
    wire [6:0]     tok_write_address;
    wire [63:0]    tok_write_data;

    // Render queue
    wire        render_push;
    wire [31:0] render_order_id;
    wire [9:0]  render_symbol;
    wire        render_side;
    wire [31:0] render_quantity;
    wire [31:0] render_price;
    wire        render_release;

    // Order decode, risk check and configuration
    order_path #(
        .RENDER_QUEUE_DEPTH (RENDER_QUEUE_DEPTH)
    ) u_order_path (
        .clk                  (core_clk),
        .core_reset           (core_reset),
        .core_port_clear      (core_port_clear),
        .ord_tdata            (ord_tdata),
        .ord_tvalid           (ord_tvalid),
        .ord_tready           (ord_tready),
        .ack_data             (ack_data),
        .ack_valid            (ack_valid),
        .ack_ready            (ack_ready),
        .sym_read_enable      (sym_read_enable),
        .sym_read_address     (sym_read_address),
        .sym_read_data        (sym_read_data),
        .sym_write_enable     (sym_write_enable),
        .sym_write_address    (sym_write_address),
        .sym_write_data       (sym_write_data),
        .sym_write_mask       (sym_write_mask),
        .pos_read_enable      (pos_read_enable),
        .pos_read_address     (pos_read_address),
        .pos_read_data        (pos_read_data),
        .pos_write_enable     (pos_write_enable),
        .pos_write_address    (pos_write_address),
        .pos_write_data       (pos_write_data),
        .cred_read_enable     (cred_read_enable),
        .cred_read_address    (cred_read_address),
        .cred_read_data       (cred_read_data),
        .cred_write_enable    (cred_write_enable),
        .cred_write_address   (cred_write_address),
        .cred_write_data      (cred_write_data),
        .tok_read_enable      (tok_read_enable),
        .tok_read_address     (tok_read_address),
        .tok_read_data        (tok_read_data),
        .tok_write_enable     (tok_write_enable),
        .tok_write_address    (tok_write_address),
        .tok_write_data       (tok_write_data),
        .parser_write_request (parser_write_request),
        .parser_write_symbol  (parser_write_symbol),
        .parser_write_price   (parser_write_price),
        .parser_write_band    (parser_write_band),
        .parser_write_halt    (parser_write_halt),
        .parser_write_grant   (parser_write_grant),
        .render_push          (render_push),
        .render_order_id      (render_order_id),
        .render_symbol        (render_symbol),
        .render_side          (render_side),
        .render_quantity      (render_quantity),
        .render_price         (render_price),
        .render_release       (render_release),
        .feed_dropped_count   (feed_dropped_count),
        .feed_applied_count   (feed_applied_count)
    );

    // Egress text buffer ports
    wire             txbuf_read_enable;
    wire [6:0]       txbuf_read_address;
    wire [4*64-1:0]  txbuf_read_data;
    wire             txbuf_write_enable;
    wire [6:0]       txbuf_write_address;
    wire [4*64-1:0]  txbuf_write_data;

    // Renderer
    renderer #(
        .CONVERTERS         (`BEAUNE_CONVERTERS),
        .RENDER_QUEUE_DEPTH (RENDER_QUEUE_DEPTH)
    ) u_renderer (
        .clk                 (core_clk),
        .core_reset          (core_reset),
        .core_port_clear     (core_port_clear),
        .test_mode           (test_mode),
        .render_push         (render_push),
        .render_order_id     (render_order_id),
        .render_symbol       (render_symbol),
        .render_side         (render_side),
        .render_quantity     (render_quantity),
        .render_price        (render_price),
        .render_release      (render_release),
        .txbuf_read_enable   (txbuf_read_enable),
        .txbuf_read_address  (txbuf_read_address),
        .txbuf_read_data     (txbuf_read_data),
        .txbuf_write_enable  (txbuf_write_enable),
        .txbuf_write_address (txbuf_write_address),
        .txbuf_write_data    (txbuf_write_data),
        .tx_tdata            (tx_tdata),
        .tx_tkeep            (tx_tkeep),
        .tx_tlast            (tx_tlast),
        .tx_tvalid           (tx_tvalid),
        .tx_tready           (tx_tready)
    );

    // Table macros
    // Each instance array broadcasts the ports that are as wide as the
    // wrapper's and slices the rest, one bank to a slice. The text buffer
    // banks share their enables, since every beat is written and read whole.
    sram_1r1w_128x64 u_sym [7:0] (
        .clk           (core_clk),
        .test_enable   (test_mode),
        .read_enable   (sym_read_enable),
        .read_address  (sym_read_address),
        .read_data     (sym_read_data),
        .write_enable  (sym_write_enable),
        .write_address (sym_write_address),
        .write_data    (sym_write_data),
        .write_mask    (sym_write_mask)
    );

    sram_1r1w_128x64 u_pos [7:0] (
        .clk           (core_clk),
        .test_enable   (test_mode),
        .read_enable   (pos_read_enable),
        .read_address  (pos_read_address),
        .read_data     (pos_read_data),
        .write_enable  (pos_write_enable),
        .write_address (pos_write_address),
        .write_data    (pos_write_data),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_cred [1:0] (
        .clk           (core_clk),
        .test_enable   (test_mode),
        .read_enable   (cred_read_enable),
        .read_address  (cred_read_address),
        .read_data     (cred_read_data),
        .write_enable  (cred_write_enable),
        .write_address (cred_write_address),
        .write_data    (cred_write_data),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_tok [1:0] (
        .clk           (core_clk),
        .test_enable   (test_mode),
        .read_enable   (tok_read_enable),
        .read_address  (tok_read_address),
        .read_data     (tok_read_data),
        .write_enable  (tok_write_enable),
        .write_address (tok_write_address),
        .write_data    (tok_write_data),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_txbuf [3:0] (
        .clk           (core_clk),
        .test_enable   (test_mode),
        .read_enable   (txbuf_read_enable),
        .read_address  (txbuf_read_address),
        .read_data     (txbuf_read_data),
        .write_enable  (txbuf_write_enable),
        .write_address (txbuf_write_address),
        .write_data    (txbuf_write_data),
        .write_mask    ({64{1'b1}})
    );

endmodule
