// Consumer queue output stage
module queue_output_stage (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         read_issue,
    input  wire [9:0]   read_tag,
    input  wire         read_poison,
    input  wire [255:0] read_data,
    output wire         room,
    output wire         cons_valid,
    input  wire         cons_ready,
    output wire [255:0] cons_data,
    output wire [9:0]   cons_tag,
    output wire         cons_poison
);

    // Read in flight
    reg         landing_valid;
    reg  [9:0]  landing_tag;
    reg         landing_poison;

    always @(posedge clk) begin
        if (reset) begin
            landing_valid <= 1'b0;
        end else begin
            landing_valid <= read_issue;
        end
    end

    always @(posedge clk) begin
        landing_tag <= read_tag;
        landing_poison <= read_poison;
    end

    wire [266:0] landing_entry = {landing_poison, landing_tag, read_data};

    // Head register and two-entry skid
    wire         head_clk;
    reg          head_valid;
    reg  [266:0] head_entry;
    wire [266:0] skid_entry [0:1];
    reg  [1:0]   skid_count;
    reg          skid_read;
    reg          skid_write;

    wire head_free = ~head_valid | cons_ready;
    wire skid_empty = (skid_count == 2'd0);

    // Write every landing sector into the free skid slot, one clock gate per slot
    // A sector that goes straight to the head is also written, which is harmless because the slot is free and the write pointer does not move.
    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : skid_slots
            wire         slot_clk;
            reg  [266:0] entry;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (landing_valid && skid_write == slot),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= landing_entry;
            end

            assign skid_entry[slot] = entry;
        end
    endgenerate

    // Load the head whenever it is free
    clock_gate u_head_clock_gate (
        .clk         (clk),
        .enable      (head_free),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_entry <= skid_empty ? landing_entry : skid_entry[skid_read];
    end

    // Prepare the skid state for a held and for a free head
    // The consumer's ready arrives late in the cycle, so it only chooses between the two.
    wire [1:0] held_count = skid_count + {1'b0, landing_valid};
    wire       held_write = skid_write ^ landing_valid;
    wire [1:0] free_count = skid_empty ? 2'd0 : skid_count - {1'b0, ~landing_valid};
    wire       free_write = skid_write ^ (landing_valid & ~skid_empty);
    wire       free_read = skid_read ^ ~skid_empty;
    wire       free_valid = ~skid_empty | landing_valid;

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            skid_count <= 2'd0;
            skid_read <= 1'b0;
            skid_write <= 1'b0;
        end else if (head_free) begin
            head_valid <= free_valid;
            skid_count <= free_count;
            skid_read <= free_read;
            skid_write <= free_write;
        end else begin
            skid_count <= held_count;
            skid_write <= held_write;
        end
    end

    // Count reads in flight against the free entries
    wire [2:0] occupancy = {2'd0, head_valid} + {1'b0, skid_count} + {2'd0, landing_valid};

    assign room = (occupancy < 3'd3);

    assign cons_valid = head_valid;
    assign cons_data = head_entry[255:0];
    assign cons_tag = head_entry[265:256];
    assign cons_poison = head_entry[266];

endmodule
