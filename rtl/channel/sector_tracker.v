// Sector tracker
module sector_tracker (
    input  wire        clk,
    input  wire        reset,
    input  wire        grant_valid,
    input  wire [1:0]  grant_queue,
    input  wire [5:0]  grant_position,
    input  wire [6:0]  grant_entry,
    input  wire        flushing,
    input  wire [15:0] computed_crc,
    input  wire        crc_take,
    input  wire [15:0] received_crc,
    input  wire        deadline_miss,
    input  wire        retire,
    output wire        crc_awaited,
    output wire        crc_slot_free,
    output reg  [2:0]  awaited_age,
    output wire        head_ready,
    output wire        head_flush_kill,
    output wire        head_missed,
    output wire        head_received,
    output reg  [15:0] head_computed_crc,
    output reg  [15:0] head_received_crc,
    output reg  [1:0]  head_queue,
    output reg  [5:0]  head_position,
    output reg  [6:0]  head_entry
);

    localparam ENTRIES = 8;
    localparam [ENTRIES-1:0] FIRST = 1;

    // Ring pointers
    reg [ENTRIES-1:0] head;
    reg [ENTRIES-1:0] tail;
    reg [ENTRIES-1:0] crc_point;

    reg [ENTRIES-1:0] live;
    reg [ENTRIES-1:0] flush_kill;
    reg [ENTRIES-1:0] computed_ready;
    reg [ENTRIES-1:0] received;
    reg [ENTRIES-1:0] missed;
    reg [1:0]         queue [0:ENTRIES-1];
    reg [5:0]         position [0:ENTRIES-1];
    reg [6:0]         entry [0:ENTRIES-1];
    reg [2:0]         age [0:ENTRIES-1];
    reg [15:0]        computed_store [0:ENTRIES-1];
    reg [15:0]        received_store [0:ENTRIES-1];

    // The received CRC goes to the oldest sector that waits for one, or else to the
    // sector that is granted in this cycle.
    wire [ENTRIES-1:0] awaiting;
    wire               take_at_point;
    wire               take_incoming;
    wire               crc_advance;

    assign awaiting = live & ~received & ~missed & ~flush_kill;
    assign crc_awaited = |(crc_point & awaiting);
    assign crc_slot_free = ~|(crc_point & live);
    assign take_at_point = crc_take & crc_awaited;
    assign take_incoming = crc_take & ~crc_awaited;
    assign crc_advance = crc_take | deadline_miss | |(crc_point & live & ~awaiting);

    // Follow the entry through the CRC stages
    reg               sector_pending;
    reg               stage_pending;
    reg [ENTRIES-1:0] sector_slot;
    reg [ENTRIES-1:0] stage_slot;

    always @(posedge clk) begin
        sector_slot <= tail;
        stage_slot <= sector_slot;
    end

    // Update the entry flags
    always @(posedge clk) begin
        if (reset) begin
            head <= FIRST;
            tail <= FIRST;
            crc_point <= FIRST;
            live <= {ENTRIES{1'b0}};
            flush_kill <= {ENTRIES{1'b0}};
            computed_ready <= {ENTRIES{1'b0}};
            received <= {ENTRIES{1'b0}};
            missed <= {ENTRIES{1'b0}};
            sector_pending <= 1'b0;
            stage_pending <= 1'b0;
        end else begin
            live <= (live & ~(head & {ENTRIES{retire}})) | (tail & {ENTRIES{grant_valid}});
            flush_kill <= grant_valid ? ((flush_kill & ~tail) | (tail & {ENTRIES{flushing}})) : flush_kill;
            computed_ready <= (computed_ready & ~(tail & {ENTRIES{grant_valid}})) | (stage_slot & {ENTRIES{stage_pending}});
            received <= (received & ~(tail & {ENTRIES{grant_valid}})) | (crc_point & {ENTRIES{take_at_point}}) | (tail & {ENTRIES{take_incoming}});
            missed <= (missed & ~(tail & {ENTRIES{grant_valid}})) | (crc_point & {ENTRIES{deadline_miss}});
            if (grant_valid) begin
                tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
            end
            if (crc_advance) begin
                crc_point <= {crc_point[ENTRIES-2:0], crc_point[ENTRIES-1]};
            end
            if (retire) begin
                head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
            end
            sector_pending <= grant_valid;
            stage_pending <= sector_pending;
        end
    end

    // Store the entry contents
    integer index;

    always @(posedge clk) begin
        for (index = 0; index < ENTRIES; index = index + 1) begin
            if (grant_valid & tail[index]) begin
                queue[index] <= grant_queue;
                position[index] <= grant_position;
                entry[index] <= grant_entry;
                age[index] <= 3'd0;
            end else if (age[index] != 3'd7) begin
                age[index] <= age[index] + 3'd1;
            end
            if ((take_at_point & crc_point[index]) | (take_incoming & tail[index])) begin
                received_store[index] <= received_crc;
            end
            if (stage_pending & stage_slot[index]) begin
                computed_store[index] <= computed_crc;
            end
        end
    end

    // Read the entries at the pointers
    integer slot;

    always @(*) begin
        awaited_age = 3'd0;
        head_computed_crc = 16'd0;
        head_received_crc = 16'd0;
        head_queue = 2'd0;
        head_position = 6'd0;
        head_entry = 7'd0;
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
            awaited_age = awaited_age | (age[slot] & {3{crc_point[slot]}});
            head_computed_crc = head_computed_crc | (computed_store[slot] & {16{head[slot]}});
            head_received_crc = head_received_crc | (received_store[slot] & {16{head[slot]}});
            head_queue = head_queue | (queue[slot] & {2{head[slot]}});
            head_position = head_position | (position[slot] & {6{head[slot]}});
            head_entry = head_entry | (entry[slot] & {7{head[slot]}});
        end
    end

    assign head_ready = |(head & live & computed_ready & (flush_kill | missed | received));
    assign head_flush_kill = |(head & flush_kill);
    assign head_missed = |(head & missed);
    assign head_received = |(head & received);

endmodule
