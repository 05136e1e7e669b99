// Channel status
module channel_status (
    input  wire        clk,
    input  wire        reset,
    input  wire        status_clear,
    input  wire [2:0]  overflow_event,
    input  wire        missing_crc,
    input  wire        alignment_lost,
    input  wire [2:0]  writer_in_reset,
    input  wire        crc_mismatch,
    input  wire [5:0]  dropped_words,
    output reg  [2:0]  status_overflow,
    output reg         status_missing_crc,
    output reg         status_lost_alignment,
    output reg  [2:0]  status_phy_reset,
    output reg  [15:0] status_crc_errors,
    output reg  [15:0] status_dropped_words
);

    // Hold the sticky flags
    always @(posedge clk) begin
        if (reset | status_clear) begin
            status_overflow <= 3'b000;
            status_missing_crc <= 1'b0;
            status_lost_alignment <= 1'b0;
        end else begin
            status_overflow <= status_overflow | overflow_event;
            status_missing_crc <= status_missing_crc | missing_crc;
            status_lost_alignment <= status_lost_alignment | alignment_lost;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            status_phy_reset <= 3'b000;
        end else begin
            status_phy_reset <= writer_in_reset;
        end
    end

    // Count errors and dropped words
    wire [16:0] dropped_sum;

    assign dropped_sum = {1'b0, status_dropped_words} + {11'd0, dropped_words};

    always @(posedge clk) begin
        if (reset | status_clear) begin
            status_crc_errors <= 16'd0;
            status_dropped_words <= 16'd0;
        end else begin
            if (crc_mismatch & (status_crc_errors != 16'hffff)) begin
                status_crc_errors <= status_crc_errors + 16'd1;
            end
            status_dropped_words <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
        end
    end

endmodule
