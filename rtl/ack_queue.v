// Record queue and the two-entry ack output stage
module ack_queue #(
    parameter DEPTH = 5
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        core_port_clear,

    // Records from stage W
    input  wire        record_valid,
    input  wire [7:0]  record_type,
    input  wire [7:0]  record_reasons,
    input  wire [31:0] record_tag,
    input  wire        record_statistics,
    input  wire [15:0] feed_dropped_count,
    input  wire [15:0] feed_applied_count,

    // Accept/reject port
    output wire [63:0] ack_data,
    output wire        ack_valid,
    input  wire        ack_ready,
    output wire        ack_release
);

    reg [63:0] entry [0:DEPTH-1];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [2:0]  queue_count;
    reg [15:0] sequence_number;
    reg        head_valid;
    reg [63:0] head_data;
    reg        second_valid;
    reg [63:0] second_data;

    // Record layout
    wire [31:0] upper_field = record_statistics ? {feed_applied_count, feed_dropped_count} : record_tag;
    wire [63:0] record      = {upper_field, sequence_number, record_reasons, record_type};

    // Queue
    wire        queue_ready = (queue_count != 3'd0);
    wire        stage_take  = queue_ready & ~second_valid;
    reg  [63:0] queue_head;
    integer     index;

    // Head read
    // The pointer wraps at DEPTH, but a 3-bit index could name a row past the
    // end, so the mux lists the rows and the read is defined for every value.
    always @(*) begin
        queue_head = entry[0];
        for (index = 1; index < DEPTH; index = index + 1) begin
            if ({29'd0, read_pointer} == index)
                queue_head = entry[index];
        end
    end

    always @(posedge clk) begin
        if (record_valid) begin
            entry[write_pointer] <= record;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer   <= 3'd0;
            read_pointer    <= 3'd0;
            queue_count     <= 3'd0;
            sequence_number <= 16'd0;
        end else begin
            if (record_valid) begin
                write_pointer   <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
                sequence_number <= sequence_number + 16'd1;
            end
            if (stage_take) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            queue_count <= queue_count + {2'd0, record_valid} - {2'd0, stage_take};
        end
    end

    // Output stage
    // ack_ready only enables the head flops. The stage refills from the queue
    // whenever its second entry is free, which does not depend on ack_ready.
    wire head_load = ack_ready | ~head_valid;

    always @(posedge clk) begin
        if (core_port_clear | core_reset) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= second_valid | stage_take;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_data <= second_valid ? second_data : queue_head;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= head_valid & ~ack_ready & (second_valid | stage_take);
        end
    end

    always @(posedge clk) begin
        if (~second_valid) begin
            second_data <= queue_head;
        end
    end

    assign ack_data    = head_data;
    assign ack_valid   = head_valid;
    assign ack_release = head_valid & ack_ready;

endmodule
