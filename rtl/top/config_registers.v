// Configuration registers
module config_registers (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire [3:0]  packet_valid,
    input  wire [3:0]  packet_write,
    input  wire [31:0] packet_index,
    input  wire [63:0] packet_data,
    input  wire [39:0] packet_tag,

    output wire [3:0]  slot_free,
    output wire [3:0]  slot_valid,
    output wire [39:0] slot_tag,
    output wire [63:0] slot_data,
    input  wire [3:0]  slot_pop,

    input  wire [3:0]  queue_error,
    input  wire [3:0]  unsolicited_sector,
    input  wire [3:0]  flushing,
    input  wire [11:0] status_overflow,
    input  wire [3:0]  status_missing_crc,
    input  wire [3:0]  status_lost_alignment,
    input  wire [11:0] status_phy_reset,
    input  wire [63:0] status_crc_errors,
    input  wire [63:0] status_dropped_words,

    output reg         check_enable,
    output reg  [2:0]  retry_limit,
    output reg  [7:0]  flush_quiet,
    output reg  [3:0]  status_clear
);

    localparam INDEX_CONTROL     = 8'h00;
    localparam INDEX_RETRY_LIMIT = 8'h01;
    localparam INDEX_FLUSH_QUIET = 8'h02;
    localparam INDEX_ERROR       = 8'h03;
    localparam INDEX_FLUSH       = 8'h04;
    localparam INDEX_CH_STATUS   = 8'h08;
    localparam INDEX_CRC_ERRORS  = 8'h0C;
    localparam INDEX_DROPPED     = 8'h10;

    reg [7:0] error;
    reg [7:0] error_clear;
    reg [3:0] status_clear_next;

    integer lane;

    // Read data for each lane's packet
    genvar reader;
    generate
        for (reader = 0; reader < 4; reader = reader + 1) begin : readers
            wire [7:0] index = packet_index[8*reader+7:8*reader];
            wire [1:0] channel = index[1:0];
            reg  [15:0] value;
            reg         held;
            reg  [9:0]  held_tag;
            reg  [15:0] held_data;

            always @(*) begin
                case (index[7:2])
                    INDEX_CONTROL[7:2]: begin
                        case (index[1:0])
                            2'd0: value = {15'd0, check_enable};
                            2'd1: value = {13'd0, retry_limit};
                            2'd2: value = {8'd0, flush_quiet};
                            default: value = {8'd0, error};
                        endcase
                    end
                    INDEX_FLUSH[7:2]: value = (index == INDEX_FLUSH) ? {12'd0, flushing} : 16'd0;
                    INDEX_CH_STATUS[7:2]: value = {8'd0,
                                                   status_phy_reset[3*channel +: 3],
                                                   status_lost_alignment[channel],
                                                   status_missing_crc[channel],
                                                   status_overflow[3*channel +: 3]};
                    INDEX_CRC_ERRORS[7:2]: value = status_crc_errors[16*channel +: 16];
                    INDEX_DROPPED[7:2]: value = status_dropped_words[16*channel +: 16];
                    default: value = 16'd0;
                endcase
            end

            // Capture read data in the response slot
            always @(posedge clk) begin
                if (reset) begin
                    held <= 1'b0;
                end else if (packet_valid[reader] & ~packet_write[reader]) begin
                    held <= 1'b1;
                end else if (slot_pop[reader]) begin
                    held <= 1'b0;
                end
            end

            // Store the tag and data behind a clock gate
            wire slot_clk;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (packet_valid[reader] & ~packet_write[reader]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                held_tag <= packet_tag[10*reader+9:10*reader];
                held_data <= value;
            end

            assign slot_valid[reader] = held;
            assign slot_tag[10*reader+9:10*reader] = held_tag;
            assign slot_data[16*reader+15:16*reader] = held_data;
        end
    endgenerate

    assign slot_free = ~slot_valid;

    // Collect clears from every lane
    always @(*) begin
        error_clear = 8'd0;
        status_clear_next = 4'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (packet_valid[lane] & packet_write[lane]) begin
                if (packet_index[8*lane +: 8] == INDEX_ERROR) begin
                    error_clear = error_clear | packet_data[16*lane +: 8];
                end
                if (packet_index[8*lane+2 +: 6] == INDEX_CH_STATUS[7:2]) begin
                    status_clear_next[packet_index[8*lane +: 2]] = 1'b1;
                end
            end
        end
    end

    // Write the registers; the highest lane wins a same-cycle conflict
    always @(posedge clk) begin
        if (reset) begin
            check_enable <= 1'b1;
            retry_limit <= 3'd3;
            flush_quiet <= 8'd128;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (packet_valid[lane] & packet_write[lane]) begin
                    case (packet_index[8*lane +: 8])
                        INDEX_CONTROL: check_enable <= packet_data[16*lane];
                        INDEX_RETRY_LIMIT: retry_limit <= packet_data[16*lane +: 3];
                        INDEX_FLUSH_QUIET: flush_quiet <= (packet_data[16*lane+6 +: 2] == 2'b00)
                                                          ? 8'd64 : packet_data[16*lane +: 8];
                        default: ;
                    endcase
                end
            end
        end
    end

    // Error flags: a new event wins over a clear in the same cycle
    always @(posedge clk) begin
        if (reset) begin
            error <= 8'd0;
            status_clear <= 4'd0;
        end else begin
            error <= (error & ~error_clear) | {unsolicited_sector, queue_error};
            status_clear <= status_clear_next;
        end
    end

endmodule
