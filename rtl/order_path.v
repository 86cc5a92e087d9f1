// Order path from the ord_* pins to the ack_* pins and the render queue
module order_path #(
    parameter RENDER_QUEUE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         core_port_clear,

    // Order stream
    input  wire [255:0] ord_tdata,
    input  wire         ord_tvalid,
    output wire         ord_tready,

    // Accept/reject port
    output wire [63:0]  ack_data,
    output wire         ack_valid,
    input  wire         ack_ready,

    // Symbol state, u_sym[0..7]
    output wire [7:0]   sym_read_enable,
    output wire [6:0]   sym_read_address,
    input  wire [511:0] sym_read_data,
    output wire [7:0]   sym_write_enable,
    output wire [6:0]   sym_write_address,
    output wire [63:0]  sym_write_data,
    output wire [63:0]  sym_write_mask,

    // Position headroom, u_pos[0..7]
    output wire [7:0]   pos_read_enable,
    output wire [6:0]   pos_read_address,
    input  wire [511:0] pos_read_data,
    output wire [7:0]   pos_write_enable,
    output wire [6:0]   pos_write_address,
    output wire [63:0]  pos_write_data,

    // Credit, u_cred[0..1]
    output wire [1:0]   cred_read_enable,
    output wire [6:0]   cred_read_address,
    input  wire [127:0] cred_read_data,
    output wire [1:0]   cred_write_enable,
    output wire [6:0]   cred_write_address,
    output wire [63:0]  cred_write_data,

    // Token buckets, u_tok[0..1]
    output wire [1:0]   tok_read_enable,
    output wire [6:0]   tok_read_address,
    input  wire [127:0] tok_read_data,
    output wire [1:0]   tok_write_enable,
    output wire [6:0]   tok_write_address,
    output wire [63:0]  tok_write_data,

    // Parser symbol writes
    input  wire         parser_write_request,
    input  wire [9:0]   parser_write_symbol,
    input  wire [31:0]  parser_write_price,
    input  wire [23:0]  parser_write_band,
    input  wire         parser_write_halt,
    output wire         parser_write_grant,

    // Feed statistics
    input  wire [15:0]  feed_dropped_count,
    input  wire [15:0]  feed_applied_count,

    // Render queue
    output wire         render_push,
    output wire [31:0]  render_order_id,
    output wire [9:0]   render_symbol,
    output wire         render_side,
    output wire [31:0]  render_quantity,
    output wire [31:0]  render_price,
    input  wire         render_release
);

    // Five queued records and the two output entries hold every message that
    // ord_tready admits, at most six ahead of the newest.
    localparam ACK_QUEUE_DEPTH = 5;

    wire         ingress_valid;
    wire [255:0] ingress_data;
    wire [23:0]  epoch;
    wire         initialization_busy;
    wire [6:0]   initialization_address;
    wire         ack_release;
    wire         render_return;

    wire         decode_valid;
    wire [7:0]   decode_type;
    wire [31:0]  decode_tag;
    wire [23:0]  decode_epoch;
    wire         decode_order;
    wire         decode_malformed;
    wire         decode_out_of_range;
    wire         decode_side;
    wire [7:0]   decode_session;
    wire [7:0]   decode_account;
    wire [9:0]   decode_symbol;
    wire [9:0]   decode_slot;
    wire [31:0]  decode_price;
    wire [31:0]  decode_quantity;
    wire [63:0]  order_notional;

    wire         config_halt_write;
    wire         config_position_write;
    wire         config_credit_write;
    wire         config_token_write;
    wire         config_statistics;
    wire         config_malformed;
    wire         config_out_of_range;
    wire [9:0]   config_index;
    wire [63:0]  config_value;
    wire         bypass_valid;
    wire [31:0]  bypass_price;
    wire [23:0]  bypass_band;
    wire         bypass_halt;

    wire         halt_write_enable;
    wire [9:0]   halt_write_symbol;
    wire         halt_write_value;

    wire         record_valid;
    wire [7:0]   record_type;
    wire [7:0]   record_reasons;
    wire [31:0]  record_tag;
    wire         record_statistics;

    ingress_control #(
        .ACK_CAPACITY       (ACK_QUEUE_DEPTH + 2),
        .RENDER_QUEUE_DEPTH (RENDER_QUEUE_DEPTH)
    ) u_ingress (
        .clk                 (clk),
        .core_reset          (core_reset),
        .core_port_clear     (core_port_clear),
        .ord_tdata           (ord_tdata),
        .ord_tvalid          (ord_tvalid),
        .ord_tready          (ord_tready),
        .initialization_busy (initialization_busy),
        .ack_release         (ack_release),
        .render_return       (render_return),
        .render_release      (render_release),
        .ingress_valid       (ingress_valid),
        .ingress_data        (ingress_data),
        .epoch               (epoch)
    );

    ord_decoder u_decoder (
        .clk                 (clk),
        .core_reset          (core_reset),
        .ingress_valid       (ingress_valid),
        .ingress_data        (ingress_data),
        .epoch               (epoch),
        .sym_read_enable     (sym_read_enable),
        .sym_read_address    (sym_read_address),
        .pos_read_enable     (pos_read_enable),
        .pos_read_address    (pos_read_address),
        .cred_read_enable    (cred_read_enable),
        .cred_read_address   (cred_read_address),
        .tok_read_enable     (tok_read_enable),
        .tok_read_address    (tok_read_address),
        .decode_valid        (decode_valid),
        .decode_type         (decode_type),
        .decode_tag          (decode_tag),
        .decode_epoch        (decode_epoch),
        .decode_order        (decode_order),
        .decode_malformed    (decode_malformed),
        .decode_out_of_range (decode_out_of_range),
        .decode_side         (decode_side),
        .decode_session      (decode_session),
        .decode_account      (decode_account),
        .decode_symbol       (decode_symbol),
        .decode_slot         (decode_slot),
        .decode_price        (decode_price),
        .decode_quantity     (decode_quantity),
        .order_notional      (order_notional)
    );

    cfg_unit u_config (
        .clk                    (clk),
        .core_reset             (core_reset),
        .ingress_valid          (ingress_valid),
        .ingress_data           (ingress_data),
        .config_halt_write      (config_halt_write),
        .config_position_write  (config_position_write),
        .config_credit_write    (config_credit_write),
        .config_token_write     (config_token_write),
        .config_statistics      (config_statistics),
        .config_malformed       (config_malformed),
        .config_out_of_range    (config_out_of_range),
        .config_index           (config_index),
        .config_value           (config_value),
        .bypass_valid           (bypass_valid),
        .bypass_price           (bypass_price),
        .bypass_band            (bypass_band),
        .bypass_halt            (bypass_halt),
        .halt_write_enable      (halt_write_enable),
        .halt_write_symbol      (halt_write_symbol),
        .halt_write_value       (halt_write_value),
        .parser_write_request   (parser_write_request),
        .parser_write_symbol    (parser_write_symbol),
        .parser_write_price     (parser_write_price),
        .parser_write_band      (parser_write_band),
        .parser_write_halt      (parser_write_halt),
        .parser_write_grant     (parser_write_grant),
        .sym_write_enable       (sym_write_enable),
        .sym_write_address      (sym_write_address),
        .sym_write_data         (sym_write_data),
        .sym_write_mask         (sym_write_mask),
        .initialization_busy    (initialization_busy),
        .initialization_address (initialization_address)
    );

    risk_check u_risk (
        .clk                    (clk),
        .core_reset             (core_reset),
        .decode_valid           (decode_valid),
        .decode_type            (decode_type),
        .decode_tag             (decode_tag),
        .decode_epoch           (decode_epoch),
        .decode_order           (decode_order),
        .decode_malformed       (decode_malformed),
        .decode_out_of_range    (decode_out_of_range),
        .decode_side            (decode_side),
        .decode_session         (decode_session),
        .decode_account         (decode_account),
        .decode_symbol          (decode_symbol),
        .decode_slot            (decode_slot),
        .decode_price           (decode_price),
        .decode_quantity        (decode_quantity),
        .order_notional         (order_notional),
        .config_halt_write      (config_halt_write),
        .config_position_write  (config_position_write),
        .config_credit_write    (config_credit_write),
        .config_token_write     (config_token_write),
        .config_statistics      (config_statistics),
        .config_malformed       (config_malformed),
        .config_out_of_range    (config_out_of_range),
        .config_index           (config_index),
        .config_value           (config_value),
        .bypass_valid           (bypass_valid),
        .bypass_price           (bypass_price),
        .bypass_band            (bypass_band),
        .bypass_halt            (bypass_halt),
        .initialization_busy    (initialization_busy),
        .initialization_address (initialization_address),
        .sym_read_data          (sym_read_data),
        .pos_read_data          (pos_read_data),
        .cred_read_data         (cred_read_data),
        .tok_read_data          (tok_read_data),
        .pos_write_enable       (pos_write_enable),
        .pos_write_address      (pos_write_address),
        .pos_write_data         (pos_write_data),
        .cred_write_enable      (cred_write_enable),
        .cred_write_address     (cred_write_address),
        .cred_write_data        (cred_write_data),
        .tok_write_enable       (tok_write_enable),
        .tok_write_address      (tok_write_address),
        .tok_write_data         (tok_write_data),
        .halt_write_enable      (halt_write_enable),
        .halt_write_symbol      (halt_write_symbol),
        .halt_write_value       (halt_write_value),
        .record_valid           (record_valid),
        .record_type            (record_type),
        .record_reasons         (record_reasons),
        .record_tag             (record_tag),
        .record_statistics      (record_statistics),
        .render_push            (render_push),
        .render_order_id        (render_order_id),
        .render_symbol          (render_symbol),
        .render_side            (render_side),
        .render_quantity        (render_quantity),
        .render_price           (render_price),
        .render_return          (render_return)
    );

    ack_queue #(
        .DEPTH (ACK_QUEUE_DEPTH)
    ) u_ack (
        .clk                (clk),
        .core_reset         (core_reset),
        .core_port_clear    (core_port_clear),
        .record_valid       (record_valid),
        .record_type        (record_type),
        .record_reasons     (record_reasons),
        .record_tag         (record_tag),
        .record_statistics  (record_statistics),
        .feed_dropped_count (feed_dropped_count),
        .feed_applied_count (feed_applied_count),
        .ack_data           (ack_data),
        .ack_valid          (ack_valid),
        .ack_ready          (ack_ready),
        .ack_release        (ack_release)
    );

endmodule
