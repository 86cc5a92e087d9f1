// Stored bucket of release 1.5 at the token write port of risk_check
module store_check (
    input wire         clk,
    input wire         initialization_busy,

    // U register
    input wire         update_token_writer,
    input wire [7:0]   update_token_index,
    input wire [63:0]  update_token_value,

    // Token table write port
    input wire [1:0]   tok_write_enable,
    input wire [6:0]   tok_write_address,
    input wire [63:0]  tok_write_data
);

    // Bucket handed on by U
    wire [15:0] count = update_token_value[15:0];
    wire [15:0] burst = update_token_value[31:16];
    wire [3:0]  shift = update_token_value[35:32];
    wire [27:0] epoch = update_token_value[63:36];

    // Entry as the refill reads it back
    wire [15:0] stored_count = tok_write_data[15:0];
    wire [15:0] stored_burst = tok_write_data[31:16];
    wire [3:0]  stored_shift = tok_write_data[35:32];
    wire [27:0] stored_epoch = {tok_write_data[39:36], tok_write_data[63:40]};

    wire [1:0] bank = 2'd1 << update_token_index[7];

    // Pipeline fill
    // The registers start from any state, so the check begins once the U
    // register has been loaded through D, two edges in. Reset at any later
    // edge is left free.
    reg [1:0] filled = 2'd0;

    always @(posedge clk) begin
        if (filled != 2'd2) begin
            filled <= filled + 2'd1;
        end
    end

    // Store of every token writer, and of nothing else
    // Initialization owns the port and is outside the property.
    always @* begin
        if (filled == 2'd2 && !initialization_busy) begin
            if (update_token_writer) begin
                store: assert (tok_write_enable == bank
                               && tok_write_address == update_token_index[6:0]
                               && stored_count == count
                               && stored_burst == burst
                               && stored_shift == shift
                               && stored_epoch == epoch);
            end else begin
                idle: assert (tok_write_enable == 2'd0);
            end
        end
    end

endmodule

bind risk_check store_check token_store (
    .clk                 (clk),
    .initialization_busy (initialization_busy),
    .update_token_writer (update_token_writer),
    .update_token_index  (update_token_index),
    .update_token_value  (update_token_value),
    .tok_write_enable    (tok_write_enable),
    .tok_write_address   (tok_write_address),
    .tok_write_data      (tok_write_data)
);
