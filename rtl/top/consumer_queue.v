// Consumer queue
module consumer_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         reserve_valid,
    input  wire [9:0]   reserve_tag,
    output wire [5:0]   reserve_position,
    output wire         reserve_space,
    input  wire         write_valid,
    input  wire [5:0]   write_position,
    input  wire [255:0] write_data,
    input  wire [3:0]   verdict_valid,
    input  wire [3:0]   verdict_kill,
    input  wire [23:0]  verdict_position,
    input  wire [3:0]   placeholder_valid,
    input  wire [23:0]  placeholder_position,
    output wire         cons_valid,
    input  wire         cons_ready,
    output wire [255:0] cons_data,
    output wire [9:0]   cons_tag,
    output wire         cons_poison,
    output wire         verdict_error
);

    // Pointers and count
    reg  [5:0]  reserve_pointer;
    reg  [5:0]  pop_pointer;
    reg  [5:0]  pop_successor;
    reg  [6:0]  reserved_count;
    reg         reserve_held;
    wire [6:0]  reserved_now;
    reg         queue_occupied;
    reg         reserve_space_reg;

    // Position bits and tags
    reg  [63:0] filled;
    reg  [63:0] checked;
    reg  [63:0] poisoned;
    wire [9:0]  position_tag [0:63];

    // Copy of the position bits at the pop pointer
    reg         head_filled;
    reg         head_checked;
    reg         head_poisoned;

    reg         verdict_error_reg;

    wire        stage_room;
    wire        release_head;

    // Unpack verdict and placeholder slots
    wire [5:0]  slot_verdict_position [0:3];
    wire [5:0]  slot_placeholder_position [0:3];
    wire [3:0]  verdict_in_window;
    wire [3:0]  verdict_at_head;
    wire [3:0]  verdict_at_successor;
    wire [3:0]  placeholder_at_head;
    wire [3:0]  placeholder_at_successor;
    wire [3:0]  verdict_repeated;
    wire [3:0]  verdict_rejected;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : verdict_slot
            wire [5:0] distance;

            assign slot_verdict_position[slot] = verdict_position[6*slot+5:6*slot];
            assign slot_placeholder_position[slot] = placeholder_position[6*slot+5:6*slot];

            // Check the position lies between the pop and reservation pointers
            assign distance = slot_verdict_position[slot] - pop_pointer;
            assign verdict_in_window[slot] = ({1'b0, distance} < reserved_now);

            assign verdict_at_head[slot] = verdict_valid[slot] & (slot_verdict_position[slot] == pop_pointer);
            assign verdict_at_successor[slot] = verdict_valid[slot] & (slot_verdict_position[slot] == pop_successor);
            assign placeholder_at_head[slot] = placeholder_valid[slot] & (slot_placeholder_position[slot] == pop_pointer);
            assign placeholder_at_successor[slot] = placeholder_valid[slot] & (slot_placeholder_position[slot] == pop_successor);

            assign verdict_rejected[slot] = verdict_valid[slot] & (~verdict_in_window[slot] | checked[slot_verdict_position[slot]] | verdict_repeated[slot]);
        end
    endgenerate

    // Flag a second verdict for one position in one cycle
    assign verdict_repeated[0] = 1'b0;
    assign verdict_repeated[1] = verdict_valid[0] & (slot_verdict_position[0] == slot_verdict_position[1]);
    assign verdict_repeated[2] = (verdict_valid[0] & (slot_verdict_position[0] == slot_verdict_position[2]))
                               | (verdict_valid[1] & (slot_verdict_position[1] == slot_verdict_position[2]));
    assign verdict_repeated[3] = (verdict_valid[0] & (slot_verdict_position[0] == slot_verdict_position[3]))
                               | (verdict_valid[1] & (slot_verdict_position[1] == slot_verdict_position[3]))
                               | (verdict_valid[2] & (slot_verdict_position[2] == slot_verdict_position[3]));

    // Hold each reservation for one cycle before it clears the position bits and writes
    // the tag, so that the lane arbitration stays off the 64-position decode. The read
    // cannot be granted before its scoreboard entry has been prefetched, so no other event
    // reaches the position in that cycle.
    reg  [5:0]  reserve_held_position;
    reg  [9:0]  reserve_held_tag;

    always @(posedge clk) begin
        if (reset) begin
            reserve_held <= 1'b0;
        end else begin
            reserve_held <= reserve_valid;
        end
    end

    always @(posedge clk) begin
        reserve_held_position <= reserve_pointer;
        reserve_held_tag <= reserve_tag;
    end

    // Decode events to positions
    // Verdicts are decoded without the window test. A verdict outside the window can only mark a position that is not reserved, and its bits are cleared when it is reserved.
    wire [63:0] reserve_select = {63'd0, reserve_held} << reserve_held_position;
    wire [63:0] write_select = {63'd0, write_valid} << write_position;
    wire [63:0] release_select = {63'd0, release_head} << pop_pointer;
    wire [63:0] verdict_select0 = {63'd0, verdict_valid[0]} << slot_verdict_position[0];
    wire [63:0] verdict_select1 = {63'd0, verdict_valid[1]} << slot_verdict_position[1];
    wire [63:0] verdict_select2 = {63'd0, verdict_valid[2]} << slot_verdict_position[2];
    wire [63:0] verdict_select3 = {63'd0, verdict_valid[3]} << slot_verdict_position[3];
    wire [63:0] placeholder_select = ({63'd0, placeholder_valid[0]} << slot_placeholder_position[0])
                                   | ({63'd0, placeholder_valid[1]} << slot_placeholder_position[1])
                                   | ({63'd0, placeholder_valid[2]} << slot_placeholder_position[2])
                                   | ({63'd0, placeholder_valid[3]} << slot_placeholder_position[3]);
    wire [63:0] verdict_select = verdict_select0 | verdict_select1 | verdict_select2 | verdict_select3;

    // Take the kill of the lowest channel when verdicts share a position
    wire [63:0] kill_select = (verdict_select0 & {64{verdict_kill[0]}})
                            | (verdict_select1 & ~verdict_select0 & {64{verdict_kill[1]}})
                            | (verdict_select2 & ~verdict_select0 & ~verdict_select1 & {64{verdict_kill[2]}})
                            | (verdict_select3 & ~verdict_select0 & ~verdict_select1 & ~verdict_select2 & {64{verdict_kill[3]}});

    // Set position bits
    wire [63:0] filled_set = filled | write_select | placeholder_select;
    wire [63:0] checked_set = checked | verdict_select | placeholder_select;
    wire [63:0] poisoned_set = poisoned | placeholder_select | (kill_select & ~checked);

    // Clear on reservation and release
    wire [63:0] position_clear = reserve_select | release_select;

    always @(posedge clk) begin
        if (reset) begin
            filled <= 64'd0;
            checked <= 64'd0;
            poisoned <= 64'd0;
        end else begin
            filled <= filled_set & ~position_clear;
            checked <= checked_set & ~position_clear;
            poisoned <= poisoned_set & ~position_clear;
        end
    end

    // Write tags, through one clock gate per position
    genvar position;
    generate
        for (position = 0; position < 64; position = position + 1) begin : tags
            wire       tag_clk;
            reg  [9:0] tag;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (reserve_held && reserve_held_position == position),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= reserve_held_tag;
            end

            assign position_tag[position] = tag;
        end
    endgenerate

    // Pop-time check
    wire head_verdict = |verdict_at_head;
    wire head_kill = verdict_at_head[0] ? verdict_kill[0] :
                     verdict_at_head[1] ? verdict_kill[1] :
                     verdict_at_head[2] ? verdict_kill[2] :
                     verdict_kill[3];

    assign release_head = queue_occupied & head_filled & stage_room & (head_checked | head_verdict);

    wire release_poison = head_checked ? head_poisoned : head_kill;

    // Follow the pop pointer with the head copy
    // The next copy is built from the events at the head and at its successor, compared against the pointers, so that the 64-way select reads only flops and the late inputs stay off it.
    wire reserve_at_head = reserve_held & (reserve_held_position == pop_pointer);
    wire reserve_at_successor = reserve_held & (reserve_held_position == pop_successor);
    wire write_at_head = write_valid & (write_position == pop_pointer);
    wire write_at_successor = write_valid & (write_position == pop_successor);
    wire placeholder_head = |placeholder_at_head;
    wire placeholder_successor = |placeholder_at_successor;
    wire successor_verdict = |verdict_at_successor;
    wire successor_kill = verdict_at_successor[0] ? verdict_kill[0] :
                          verdict_at_successor[1] ? verdict_kill[1] :
                          verdict_at_successor[2] ? verdict_kill[2] :
                          verdict_kill[3];
    wire successor_filled = filled[pop_successor];
    wire successor_checked = checked[pop_successor];
    wire successor_poisoned = poisoned[pop_successor];

    wire stay_filled = (head_filled | write_at_head | placeholder_head) & ~reserve_at_head;
    wire stay_checked = (head_checked | head_verdict | placeholder_head) & ~reserve_at_head;
    wire stay_poisoned = (head_poisoned | placeholder_head | (head_verdict & head_kill & ~head_checked)) & ~reserve_at_head;
    wire move_filled = (successor_filled | write_at_successor | placeholder_successor) & ~reserve_at_successor;
    wire move_checked = (successor_checked | successor_verdict | placeholder_successor) & ~reserve_at_successor;
    wire move_poisoned = (successor_poisoned | placeholder_successor | (successor_verdict & successor_kill & ~successor_checked)) & ~reserve_at_successor;

    always @(posedge clk) begin
        if (reset) begin
            head_filled <= 1'b0;
            head_checked <= 1'b0;
            head_poisoned <= 1'b0;
        end else if (release_head) begin
            head_filled <= move_filled;
            head_checked <= move_checked;
            head_poisoned <= move_poisoned;
        end else begin
            head_filled <= stay_filled;
            head_checked <= stay_checked;
            head_poisoned <= stay_poisoned;
        end
    end

    // Advance pointers and count
    // The count takes each reservation a cycle late, from its held copy, and the held bit is
    // added back wherever the count is read. The lane arbitration's late reservation then
    // reaches only single gates ahead of flops. The flags are set from decoded counts so
    // that the release only picks between them.
    assign reserved_now = reserved_count + {6'd0, reserve_held};

    wire count_is_one = (reserved_now == 7'd1);
    wire count_above_one = (reserved_now > 7'd1);
    wire count_is_63 = (reserved_now == 7'd63);
    wire count_is_64 = (reserved_now == 7'd64);
    reg [6:0] reserved_count_next;

    always @(*) begin
        case ({reserve_held, release_head})
            2'b10:   reserved_count_next = reserved_count + 7'd1;
            2'b01:   reserved_count_next = reserved_count - 7'd1;
            default: reserved_count_next = reserved_count;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            reserve_pointer <= 6'd0;
            pop_pointer <= 6'd0;
            pop_successor <= 6'd1;
            reserved_count <= 7'd0;
            queue_occupied <= 1'b0;
            reserve_space_reg <= 1'b1;
        end else begin
            reserve_pointer <= reserve_pointer + {5'd0, reserve_valid};
            if (release_head) begin
                pop_pointer <= pop_successor;
                pop_successor <= pop_successor + 6'd1;
            end
            reserved_count <= reserved_count_next;
            queue_occupied <= reserve_valid | count_above_one | (count_is_one & ~release_head);
            reserve_space_reg <= ~((count_is_64 | (count_is_63 & reserve_valid)) & ~release_head);
        end
    end

    // Flag rejected verdicts
    always @(posedge clk) begin
        if (reset) begin
            verdict_error_reg <= 1'b0;
        end else begin
            verdict_error_reg <= |verdict_rejected;
        end
    end

    // Sector storage
    // The files read the pop pointer at every edge. The output stage takes the data only in
    // the cycle after a release, so the other reads are never used, and the release stays
    // off the files' read enable, which missed setup behind the files' clock lead.
    wire [255:0] read_data;

    regfile_64x64 u_regfile0 (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_position),
        .write_data    (write_data[63:0]),
        .read_enable   (1'b1),
        .read_address  (pop_pointer),
        .read_data     (read_data[63:0])
    );

    regfile_64x64 u_regfile1 (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_position),
        .write_data    (write_data[127:64]),
        .read_enable   (1'b1),
        .read_address  (pop_pointer),
        .read_data     (read_data[127:64])
    );

    regfile_64x64 u_regfile2 (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_position),
        .write_data    (write_data[191:128]),
        .read_enable   (1'b1),
        .read_address  (pop_pointer),
        .read_data     (read_data[191:128])
    );

    regfile_64x64 u_regfile3 (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_position),
        .write_data    (write_data[255:192]),
        .read_enable   (1'b1),
        .read_address  (pop_pointer),
        .read_data     (read_data[255:192])
    );

    // Output stage
    queue_output_stage u_output_stage (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .read_issue  (release_head),
        .read_tag    (position_tag[pop_pointer]),
        .read_poison (release_poison),
        .read_data   (read_data),
        .room        (stage_room),
        .cons_valid  (cons_valid),
        .cons_ready  (cons_ready),
        .cons_data   (cons_data),
        .cons_tag    (cons_tag),
        .cons_poison (cons_poison)
    );

    assign reserve_position = reserve_pointer;
    assign reserve_space = reserve_space_reg;
    assign verdict_error = verdict_error_reg;

endmodule
