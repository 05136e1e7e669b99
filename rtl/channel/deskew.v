// Deskew and flush control
module deskew (
    input  wire         clk,
    input  wire         reset,
    input  wire         grant_valid,
    input  wire [1:0]   grant_queue,
    input  wire [5:0]   grant_position,
    input  wire         flush_request,
    input  wire [7:0]   cfg_flush_quiet,
    input  wire [2:0]   a_arrival_level,
    input  wire [2:0]   b_arrival_level,
    input  wire [2:0]   edc_arrival_level,
    input  wire [2:0]   lane_nonempty,
    input  wire [127:0] a_read_data,
    input  wire [127:0] b_read_data,
    input  wire [33:0]  edc_read_data,
    input  wire [2:0]   writer_in_reset,
    input  wire [2:0]   overflow_event,
    input  wire         crc_awaited,
    input  wire         crc_slot_free,
    input  wire         kill_run_limit,
    input  wire         missing_crc,
    output wire [1:0]   sector_credit,
    output reg          flushing,
    output wire         read_advance,
    output wire         edc_advance,
    output wire         crc_take,
    output wire [15:0]  received_crc,
    output reg  [255:0] read_sector,
    output reg          sector_valid,
    output reg  [1:0]   sector_queue,
    output reg  [5:0]   sector_position,
    output reg  [255:0] sector_data,
    output wire         alignment_lost,
    output reg  [5:0]   dropped_words
);

    localparam WATCHDOG_CYCLES = 4'd8;
    localparam RESET_QUIET = 9'd255 + 9'd16;

    // Count the new words of each lane
    wire [1:0] a_count;
    wire [1:0] b_count;
    wire [1:0] edc_count;

    assign a_count = {a_arrival_level[1], (a_arrival_level[0] & ~a_arrival_level[1]) | a_arrival_level[2]};
    assign b_count = {b_arrival_level[1], (b_arrival_level[0] & ~b_arrival_level[1]) | b_arrival_level[2]};
    assign edc_count = {edc_arrival_level[1], (edc_arrival_level[0] & ~edc_arrival_level[1]) | edc_arrival_level[2]};

    // Pair the halves
    // Credit is min(new A + unpaired A, new B + unpaired B), formed from thermometer codes
    // because it leaves the partition unregistered. The unpaired counts enter clamped to 3,
    // which cannot change a credit of at most 3.
    reg         [2:0] a_lead;
    reg         [2:0] b_lead;
    wire        [2:0] a_reach;
    wire        [2:0] b_reach;
    wire        [2:0] complete;
    reg  signed [5:0] lane_lead;
    wire signed [5:0] a_words;
    wire signed [5:0] b_words;
    wire signed [5:0] lane_lead_next;

    assign a_reach[0] = a_arrival_level[0] | a_lead[0];
    assign a_reach[1] = a_arrival_level[1] | (a_arrival_level[0] & a_lead[0]) | a_lead[1];
    assign a_reach[2] = a_arrival_level[2] | (a_arrival_level[1] & a_lead[0]) | (a_arrival_level[0] & a_lead[1]) | a_lead[2];
    assign b_reach[0] = b_arrival_level[0] | b_lead[0];
    assign b_reach[1] = b_arrival_level[1] | (b_arrival_level[0] & b_lead[0]) | b_lead[1];
    assign b_reach[2] = b_arrival_level[2] | (b_arrival_level[1] & b_lead[0]) | (b_arrival_level[0] & b_lead[1]) | b_lead[2];
    assign complete = a_reach & b_reach & {3{~flushing}};
    assign sector_credit = {complete[1], (complete[0] & ~complete[1]) | complete[2]};

    assign a_words = {4'b0000, a_count};
    assign b_words = {4'b0000, b_count};
    assign lane_lead_next = lane_lead + a_words - b_words;

    always @(posedge clk) begin
        if (reset | flushing) begin
            lane_lead <= 6'sd0;
            a_lead <= 3'b000;
            b_lead <= 3'b000;
        end else begin
            lane_lead <= lane_lead_next;
            a_lead <= {lane_lead_next > 6'sd2, lane_lead_next > 6'sd1, lane_lead_next > 6'sd0};
            b_lead <= {lane_lead_next < -6'sd2, lane_lead_next < -6'sd1, lane_lead_next < 6'sd0};
        end
    end

    // Read both halves on a grant
    reg       read_valid;
    reg [1:0] read_queue;
    reg [5:0] read_position;

    assign read_advance = grant_valid & ~flushing;

    always @(posedge clk) begin
        read_sector <= {b_read_data, a_read_data};
        read_queue <= grant_queue;
        read_position <= grant_position;
        sector_data <= read_sector;
        sector_queue <= read_queue;
        sector_position <= read_position;
    end

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            sector_valid <= 1'b0;
        end else begin
            read_valid <= grant_valid;
            sector_valid <= read_valid;
        end
    end

    // Select the next CRC half
    reg  edc_half;
    wire crc_present;
    wire use_high;
    wire last_in_word;

    assign crc_present = lane_nonempty[2] & ~flushing;
    assign use_high = edc_half | ~edc_read_data[32];
    assign last_in_word = use_high | ~edc_read_data[33];
    assign received_crc = use_high ? edc_read_data[31:16] : edc_read_data[15:0];
    assign crc_take = crc_present & (crc_awaited | (grant_valid & crc_slot_free));
    assign edc_advance = crc_take & last_in_word;

    always @(posedge clk) begin
        if (reset | flushing) begin
            edc_half <= 1'b0;
        end else if (crc_take) begin
            edc_half <= ~last_in_word;
        end
    end

    // Track complete sectors and stored words
    reg [4:0] ready_sectors;
    reg [4:0] a_stored;
    reg [4:0] b_stored;
    reg [4:0] edc_stored;

    always @(posedge clk) begin
        if (reset | flushing) begin
            ready_sectors <= 5'd0;
            a_stored <= 5'd0;
            b_stored <= 5'd0;
            edc_stored <= 5'd0;
        end else begin
            ready_sectors <= ready_sectors + {3'b000, sector_credit} - {4'b0000, read_advance};
            a_stored <= a_stored + {3'b000, a_count} - {4'b0000, read_advance};
            b_stored <= b_stored + {3'b000, b_count} - {4'b0000, read_advance};
            edc_stored <= edc_stored + {3'b000, edc_count} - {4'b0000, edc_advance};
        end
    end

    // Watch the alignment
    // Each counter runs while a half waits for its partner, or a CRC for its sector, and no
    // sector completes. It restarts as soon as one does.
    reg  [3:0] lag_cycles;
    reg  [3:0] orphan_cycles;
    wire       lagging;
    wire       orphan;

    assign lagging = (lane_lead != 6'sd0) & ~complete[0];
    assign orphan = crc_present & ~crc_take & (ready_sectors == 5'd0) & ~complete[0];
    assign alignment_lost = ~flushing & ((lag_cycles == WATCHDOG_CYCLES) | (orphan_cycles == WATCHDOG_CYCLES));

    always @(posedge clk) begin
        if (reset | flushing | ~lagging) begin
            lag_cycles <= 4'd0;
        end else if (lag_cycles != WATCHDOG_CYCLES) begin
            lag_cycles <= lag_cycles + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reset | flushing | ~orphan) begin
            orphan_cycles <= 4'd0;
        end else if (orphan_cycles != WATCHDOG_CYCLES) begin
            orphan_cycles <= orphan_cycles + 4'd1;
        end
    end

    // Track the flush
    reg        after_reset;
    reg  [8:0] quiet_cycles;
    wire       flush_cause;
    wire       word_moved;
    wire [8:0] quiet_target;
    wire       flush_done;

    assign flush_cause = flush_request | (|writer_in_reset) | (|overflow_event) | kill_run_limit | missing_crc | alignment_lost;
    assign word_moved = |lane_nonempty;
    assign quiet_target = after_reset ? RESET_QUIET : {1'b0, cfg_flush_quiet} + 9'd16;
    assign flush_done = (quiet_cycles >= quiet_target) & ~flush_cause & ~word_moved;

    always @(posedge clk) begin
        if (reset) begin
            flushing <= 1'b1;
            after_reset <= 1'b1;
        end else if (flushing) begin
            if (flush_done) begin
                flushing <= 1'b0;
                after_reset <= 1'b0;
            end
        end else begin
            flushing <= flush_cause;
        end
    end

    always @(posedge clk) begin
        if (reset | ~flushing | flush_cause | word_moved) begin
            quiet_cycles <= 9'd0;
        end else if (quiet_cycles != 9'h1ff) begin
            quiet_cycles <= quiet_cycles + 9'd1;
        end
    end

    // Count the words that the flush skips
    // Words of reads from before a core reset are not counted, so the counter starts at 0.
    wire [5:0] a_skipped;
    wire [5:0] b_skipped;
    wire [5:0] edc_skipped;

    assign a_skipped = {1'b0, a_stored} + {4'b0000, a_count};
    assign b_skipped = {1'b0, b_stored} + {4'b0000, b_count};
    assign edc_skipped = {1'b0, edc_stored} + {4'b0000, edc_count};

    always @(posedge clk) begin
        if (reset | ~flushing | after_reset) begin
            dropped_words <= 6'd0;
        end else begin
            dropped_words <= a_skipped + b_skipped + edc_skipped;
        end
    end

endmodule
