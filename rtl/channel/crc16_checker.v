// CRC-16 checker
module crc16_checker (
    input  wire         clk,
    input  wire         reset,
    input  wire [255:0] sector_data,
    output wire [15:0]  computed_crc,
    input  wire         crc_awaited,
    input  wire [2:0]   awaited_age,
    input  wire         crc_take,
    input  wire         flushing,
    output wire         deadline_miss,
    output wire         missing_crc,
    input  wire         check_enable,
    input  wire         head_ready,
    input  wire         head_flush_kill,
    input  wire         head_missed,
    input  wire         head_received,
    input  wire [15:0]  head_computed_crc,
    input  wire [15:0]  head_received_crc,
    input  wire [1:0]   head_queue,
    input  wire [5:0]   head_position,
    input  wire [6:0]   head_entry,
    output wire         retire,
    output reg          verdict_valid,
    output reg          verdict_kill,
    output reg  [1:0]   verdict_queue,
    output reg  [5:0]   verdict_position,
    output reg  [6:0]   verdict_entry,
    output reg          crc_mismatch,
    output wire         kill_run_limit
);

    localparam SECTOR_BITS = 256;
    localparam GROUPS = 8;
    localparam GROUP_BITS = SECTOR_BITS / GROUPS;
    localparam POLYNOMIAL = 16'h1021;

    // The received CRC may load up to edge R+5, so a sector still waiting at age 4 is missed.
    localparam [2:0] DEADLINE_AGE = 3'd4;

    // Build the matrix row of one CRC bit
    // Message bit i of n leaves x^(n+15-i) mod G in the register. The bits go byte by byte,
    // each byte from its most significant bit, and byte b sits at sector bits 8b+7 to 8b.
    function [SECTOR_BITS-1:0] crc_mask;
        input integer output_bit;
        input integer message_bits;
        integer step;
        integer position;
        reg [15:0] remainder;
        begin
            crc_mask = {SECTOR_BITS{1'b0}};
            remainder = POLYNOMIAL;
            for (step = message_bits - 1; step >= 0; step = step - 1) begin
                position = step - 2 * (step % 8) + 7;
                crc_mask[position] = remainder[output_bit];
                remainder = {remainder[14:0], 1'b0} ^ (remainder[15] ? POLYNOMIAL : 16'h0000);
            end
        end
    endfunction

    // Add the initial value
    function [15:0] crc_initial;
        input integer message_bits;
        integer step;
        begin
            crc_initial = 16'hffff;
            for (step = 0; step < message_bits; step = step + 1) begin
                crc_initial = {crc_initial[14:0], 1'b0} ^ (crc_initial[15] ? POLYNOMIAL : 16'h0000);
            end
        end
    endfunction

    localparam [15:0] INITIAL = crc_initial(SECTOR_BITS);

    // Compute the CRC in two stages
    // Stage 1 registers a partial XOR for each group of 32 bits. Stage 2 joins the eight
    // partials, and the tracker registers the result.
    genvar crc_bit;
    generate
        for (crc_bit = 0; crc_bit < 16; crc_bit = crc_bit + 1) begin : g_crc_bit
            localparam [SECTOR_BITS-1:0] MASK = crc_mask(crc_bit, SECTOR_BITS);
            reg [GROUPS-1:0] partial;
            integer group;

            always @(posedge clk) begin
                for (group = 0; group < GROUPS; group = group + 1) begin
                    partial[group] <= ^(sector_data[group*GROUP_BITS +: GROUP_BITS] & MASK[group*GROUP_BITS +: GROUP_BITS]);
                end
            end

            assign computed_crc[crc_bit] = (^partial) ^ INITIAL[crc_bit];
        end
    endgenerate

    // Detect a missed deadline
    assign deadline_miss = crc_awaited & (awaited_age >= DEADLINE_AGE) & ~crc_take;
    assign missing_crc = deadline_miss & ~flushing;

    // Compare and decide, oldest sector first
    wire mismatch;
    wire mismatch_kill;
    wire kill;

    assign retire = head_ready;
    assign mismatch = head_received & (head_computed_crc != head_received_crc);
    assign mismatch_kill = mismatch & check_enable;
    assign kill = head_flush_kill | head_missed | mismatch_kill;

    reg       decided_valid;
    reg       decided_kill;
    reg [1:0] decided_queue;
    reg [5:0] decided_position;
    reg [6:0] decided_entry;

    always @(posedge clk) begin
        decided_kill <= kill;
        decided_queue <= head_queue;
        decided_position <= head_position;
        decided_entry <= head_entry;
        verdict_kill <= decided_kill;
        verdict_queue <= decided_queue;
        verdict_position <= decided_position;
        verdict_entry <= decided_entry;
    end

    always @(posedge clk) begin
        if (reset) begin
            decided_valid <= 1'b0;
            verdict_valid <= 1'b0;
            crc_mismatch <= 1'b0;
        end else begin
            decided_valid <= head_ready;
            verdict_valid <= decided_valid;
            crc_mismatch <= head_ready & mismatch;
        end
    end

    // Count consecutive mismatch kills
    reg [2:0] kill_run;

    assign kill_run_limit = (kill_run == 3'd4);

    always @(posedge clk) begin
        if (reset | flushing) begin
            kill_run <= 3'd0;
        end else if (head_ready & mismatch_kill) begin
            if (kill_run != 3'd4) begin
                kill_run <= kill_run + 3'd1;
            end
        end else if (head_ready & ~kill) begin
            kill_run <= 3'd0;
        end
    end

endmodule
