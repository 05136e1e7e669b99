// Retry scoreboard
module retry_scoreboard (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [2:0]  retry_limit,

    input  wire        allocate_valid,
    input  wire [9:0]  allocate_tag,
    input  wire [31:0] allocate_addr,
    input  wire [2:0]  allocate_retry,
    input  wire [1:0]  allocate_queue,
    input  wire [5:0]  allocate_position,
    output wire        entry_room,

    output wire [1:0]  next_valid,
    output wire [3:0]  next_queue,
    output wire [11:0] next_position,
    output wire [6:0]  next_entry,
    input  wire        grant_valid,

    input  wire        verdict_valid,
    input  wire        verdict_kill,

    input  wire        flush_active,
    input  wire        flush_request,
    output wire        flushing,
    output reg  [7:0]  outstanding,

    input  wire        skid_read_valid,
    input  wire        skid_empty,
    input  wire [1:0]  skid_read_count,
    input  wire [9:0]  skid_tag,
    input  wire [31:0] skid_addr,
    input  wire [2:0]  skid_retry,
    input  wire [1:0]  skid_queue,
    output wire        skid_remove,

    output reg  [3:0]  placeholder_valid,
    output reg  [5:0]  placeholder_position,

    output wire        reissue_valid,
    output wire        reissue_limit,
    output wire [9:0]  reissue_tag,
    output wire [31:0] reissue_addr,
    output wire [1:0]  reissue_queue,
    output wire [2:0]  reissue_retry,
    input  wire        reissue_pop
);

    localparam WALK_IDLE  = 3'd0;
    localparam WALK_DRAIN = 3'd1;
    localparam WALK_LIST  = 3'd2;
    localparam WALK_FILE  = 3'd3;
    localparam WALK_SKID  = 3'd4;
    localparam WALK_DONE  = 3'd5;

    // Pointers run over 256 values, so 128 entries can be told from none. In order:
    // head (oldest in the in-flight list), verdict, grant, landed (end of the list),
    // fetch (next register-file read), tail (next allocation).
    reg  [7:0]  head_pointer;
    reg  [7:0]  verdict_pointer;
    reg  [7:0]  grant_pointer;
    reg  [7:0]  landed_pointer;
    reg  [7:0]  fetch_pointer;
    reg  [7:0]  tail_pointer;
    reg  [7:0]  walk_pointer;
    reg  [7:0]  occupancy;
    reg         fetch_pending;
    reg         landing_killed;
    reg  [2:0]  walk_state;
    reg         await_flush;

    // In-flight list, indexed by the low pointer bits
    wire [52:0] flight [0:15];
    reg  [15:0] killed;
    reg  [15:0] passed;

    // One-hot copy of the head slot, to keep the head's flags off a decoder
    reg  [15:0] head_slot;

    wire [63:0] file_word;

    assign flushing = (walk_state != WALK_IDLE) | await_flush | flush_active | flush_request;

    // Prefetch, also used by the walk to bring in the register file's entries
    wire [7:0] window = fetch_pointer - head_pointer;
    wire       fetch_issue = ((walk_state == WALK_IDLE && !flushing) || walk_state == WALK_FILE)
                           && fetch_pointer != tail_pointer && window < 8'd16;

    // Register every file input beside the file. The file's clock leads the registers', so
    // an input formed in logic missed setup. Writes and reads both move one edge later,
    // which keeps a read of a new entry behind its write.
    reg         file_write;
    reg  [6:0]  file_write_address;
    reg  [52:0] file_write_data;
    reg         file_read;
    reg  [6:0]  file_read_address;
    reg         read_killed;

    always @(posedge clk) begin
        if (reset) begin
            file_write <= 1'b0;
            file_read <= 1'b0;
        end else begin
            file_write <= allocate_valid;
            file_read <= fetch_issue;
        end
    end

    always @(posedge clk) begin
        file_write_address <= tail_pointer[6:0];
        file_write_data <= {allocate_position, allocate_queue, allocate_retry, allocate_addr, allocate_tag};
        file_read_address <= fetch_pointer[6:0];
    end

    regfile_128x64 u_entries (
        .clk           (clk),
        .write_enable  (file_write),
        .write_address (file_write_address),
        .write_data    ({11'd0, file_write_data}),
        .read_enable   (file_read),
        .read_address  (file_read_address),
        .read_data     (file_word)
    );

    wire [7:0] landed_next = landed_pointer + {7'd0, fetch_pending};
    wire       fetch_busy = file_read | fetch_pending;

    // Gate the clock of each list entry, which is written only when its prefetch lands
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : entries
            wire        entry_clk;
            reg  [52:0] word;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (fetch_pending && landed_pointer[3:0] == entry),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= file_word[52:0];
            end

            assign flight[entry] = word;
        end
    endgenerate

    // Verdicts arrive in grant order
    wire verdict_take = verdict_valid & (verdict_pointer != grant_pointer);

    // Walk the ungranted part of the list
    wire list_take = (walk_state == WALK_LIST) & (walk_pointer != landed_pointer);

    // Outcomes of the head and of the entry behind it. A slot outside the list holds no
    // flags, so a flag behind the head also shows that the entry is in the list.
    wire [15:0] second_slot = {head_slot[14:0], head_slot[15]};
    wire        head_passed = |(passed & head_slot);
    wire        head_killed = |(killed & head_slot);
    wire        second_passed = |(passed & second_slot);
    wire        second_killed = |(killed & second_slot);

    // Kill to push, the head's or else the one behind a passed head. Each slot is picked
    // from its own flags and those of the slot before it, to keep the reductions off the
    // data path.
    wire [15:0] passed_before = {passed[14:0], passed[15]};
    wire [15:0] push_slot = killed & (head_slot | (second_slot & passed_before));
    reg  [46:0] push_item;
    integer     index;

    always @(*) begin
        push_item = 47'd0;
        for (index = 0; index < 16; index = index + 1) begin
            push_item = push_item | ({47{push_slot[index]}} & flight[index][46:0]);
        end
    end

    // List kill, or a read from the skid once the list is empty
    wire        list_empty = head_pointer == landed_pointer;
    wire        skid_turn = (walk_state == WALK_SKID) & list_empty;
    wire [46:0] source = skid_turn ? {skid_queue, skid_retry, skid_addr, skid_tag} : push_item;

    // Reissue list. Pointers run over 16 values, so 8 entries can be told from none.
    reg  [3:0]  reissue_write_pointer;
    reg  [3:0]  reissue_read_pointer;
    reg         reissue_full;
    reg         reissue_ready;
    wire [46:0] reissue_list [0:7];

    wire reissue_push = ~reissue_full
                      & (head_killed | (head_passed & second_killed) | (skid_turn & skid_read_valid));

    genvar place;
    generate
        for (place = 0; place < 8; place = place + 1) begin : reissues
            wire        place_clk;
            reg  [46:0] item;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (reissue_push && reissue_write_pointer[2:0] == place),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always @(posedge place_clk) begin
                item <= source;
            end

            assign reissue_list[place] = item;
        end
    endgenerate

    wire [3:0] reissue_write_next = reissue_write_pointer + {3'd0, reissue_push};
    wire [3:0] reissue_read_next = reissue_read_pointer + {3'd0, reissue_pop};
    wire [3:0] reissue_used = reissue_write_pointer - reissue_read_pointer;
    wire       reissue_one = reissue_used == 4'd1;
    wire       reissue_seven = reissue_used == 4'd7;

    // Form the flags from the count before this cycle's push and pop, which both come
    // late. A push needs room and a pop needs an entry.
    always @(posedge clk) begin
        if (reset) begin
            reissue_write_pointer <= 4'd0;
            reissue_read_pointer <= 4'd0;
            reissue_full <= 1'b0;
            reissue_ready <= 1'b0;
        end else begin
            reissue_write_pointer <= reissue_write_next;
            reissue_read_pointer <= reissue_read_next;
            reissue_full <= ~reissue_pop & (reissue_push ? reissue_seven : reissue_full);
            reissue_ready <= reissue_push | (reissue_pop ? ~reissue_one : reissue_ready);
        end
    end

    // The retry limit is applied as the list head is offered to the response port, so a
    // RETRY_LIMIT write reaches kills that wait in the list.
    wire [46:0] reissue_head = reissue_list[reissue_read_pointer[2:0]];
    wire [2:0]  reissue_head_retry = reissue_head[44:42];

    assign reissue_valid = reissue_ready;
    assign reissue_limit = ~(reissue_head_retry < retry_limit);
    assign reissue_retry = reissue_limit ? reissue_head_retry : reissue_head_retry + 3'd1;
    assign reissue_queue = reissue_head[46:45];
    assign reissue_addr = reissue_head[41:10];
    assign reissue_tag = reissue_head[9:0];

    // Retire the head, and the entry behind it too when both have their outcomes. At most
    // one of them is a kill, because the reissue list takes one a cycle. Verdicts come one
    // a cycle, so retiring only one could never win back the cycles in which a killed head
    // waited for room in the reissue list.
    wire retire_head = head_passed | (head_killed & ~reissue_full);
    wire retire_second = retire_head & (second_passed | (head_passed & second_killed & ~reissue_full));

    assign skid_remove = skid_turn & skid_read_valid & ~reissue_full;

    // Outcome flags of the list entries
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : slots
            wire landing = fetch_pending & (landed_pointer[3:0] == slot);
            wire leaving = (retire_head & head_slot[slot]) | (retire_second & second_slot[slot]);
            wire verdict_here = verdict_take & (verdict_pointer[3:0] == slot);
            wire walk_here = list_take & (walk_pointer[3:0] == slot);

            always @(posedge clk) begin
                if (reset) begin
                    killed[slot] <= 1'b0;
                    passed[slot] <= 1'b0;
                end else if (landing) begin
                    killed[slot] <= landing_killed;
                    passed[slot] <= 1'b0;
                end else if (leaving) begin
                    killed[slot] <= 1'b0;
                    passed[slot] <= 1'b0;
                end else begin
                    killed[slot] <= killed[slot] | walk_here | (verdict_here & verdict_kill);
                    passed[slot] <= passed[slot] | (verdict_here & ~verdict_kill);
                end
            end
        end
    endgenerate

    // Pointers. The count is formed every way ahead of the allocation, which the lane
    // arbitration decides late in the cycle.
    wire [7:0] occupancy_up = occupancy + 8'd1;
    wire [7:0] occupancy_down = occupancy - 8'd1;
    wire [7:0] occupancy_down_two = occupancy - 8'd2;
    reg  [7:0] occupancy_next;

    always @(*) begin
        case ({allocate_valid, retire_head, retire_second})
            3'b100:  occupancy_next = occupancy_up;
            3'b010:  occupancy_next = occupancy_down;
            3'b111:  occupancy_next = occupancy_down;
            3'b011:  occupancy_next = occupancy_down_two;
            default: occupancy_next = occupancy;
        endcase
    end

    wire [7:0]  head_after = head_pointer + 8'd1;
    wire [7:0]  head_after_two = head_pointer + 8'd2;
    wire [15:0] third_slot = {head_slot[13:0], head_slot[15:14]};

    wire [7:0] tail_next = tail_pointer + 8'd1;
    wire [7:0] fetch_next = fetch_pointer + 8'd1;
    // The grant pointer follows the grant register, a cycle after the grant, so that the
    // late credit stops at the arbiter. Where the granted count matters now, the register's
    // grant is added back.
    wire [7:0] grant_mark = grant_pointer + {7'd0, grant_valid};
    wire [7:0] mark_after = grant_mark + 8'd1;

    wire flush_ends = (walk_state == WALK_DONE) & ~flush_active & ~await_flush;

    always @(posedge clk) begin
        if (reset) begin
            head_pointer <= 8'd0;
            head_slot <= 16'd1;
            verdict_pointer <= 8'd0;
            grant_pointer <= 8'd0;
            landed_pointer <= 8'd0;
            fetch_pointer <= 8'd0;
            tail_pointer <= 8'd0;
            occupancy <= 8'd0;
            fetch_pending <= 1'b0;
            read_killed <= 1'b0;
            landing_killed <= 1'b0;
        end else begin
            if (retire_second) begin
                head_pointer <= head_after_two;
                head_slot <= third_slot;
            end else if (retire_head) begin
                head_pointer <= head_after;
                head_slot <= second_slot;
            end
            landed_pointer <= landed_next;
            fetch_pointer <= fetch_issue ? fetch_next : fetch_pointer;
            tail_pointer <= allocate_valid ? tail_next : tail_pointer;
            occupancy <= occupancy_next;
            fetch_pending <= file_read;
            read_killed <= walk_state == WALK_FILE;
            landing_killed <= read_killed;

            // The walk retired every entry past the grant pointer without a verdict
            if (flush_ends) begin
                grant_pointer <= tail_pointer;
                verdict_pointer <= tail_pointer;
            end else begin
                grant_pointer <= grant_mark;
                verdict_pointer <= verdict_pointer + {7'd0, verdict_take};
            end
        end
    end

    // Flush walk
    always @(posedge clk) begin
        if (reset) begin
            walk_state <= WALK_IDLE;
            walk_pointer <= 8'd0;
            await_flush <= 1'b1;
        end else begin
            await_flush <= (await_flush | flush_request) & ~flush_active;
            case (walk_state)
                WALK_IDLE: begin
                    walk_pointer <= grant_mark;
                    if (flushing) begin
                        walk_state <= WALK_DRAIN;
                    end
                end
                WALK_DRAIN: begin
                    if (!fetch_busy) begin
                        walk_state <= WALK_LIST;
                    end
                end
                WALK_LIST: begin
                    walk_pointer <= walk_pointer + {7'd0, list_take};
                    if (!list_take) begin
                        walk_state <= WALK_FILE;
                    end
                end
                WALK_FILE: begin
                    if (fetch_pointer == tail_pointer && !fetch_busy) begin
                        walk_state <= WALK_SKID;
                    end
                end
                WALK_SKID: begin
                    if (list_empty && skid_empty) begin
                        walk_state <= WALK_DONE;
                    end
                end
                default: begin
                    if (flush_ends) begin
                        walk_state <= WALK_IDLE;
                    end
                end
            endcase
        end
    end

    // Poisoned placeholders for walked entries
    wire [7:0] walk_target = flight[walk_pointer[3:0]][52:45];
    wire       file_placeholder = fetch_pending & landing_killed;
    wire [7:0] placeholder_target = list_take ? walk_target : file_word[52:45];
    wire       placeholder_take = list_take | file_placeholder;

    always @(posedge clk) begin
        if (reset) begin
            placeholder_valid <= 4'd0;
        end else begin
            placeholder_valid[0] <= placeholder_take & (placeholder_target[1:0] == 2'd0);
            placeholder_valid[1] <= placeholder_take & (placeholder_target[1:0] == 2'd1);
            placeholder_valid[2] <= placeholder_take & (placeholder_target[1:0] == 2'd2);
            placeholder_valid[3] <= placeholder_take & (placeholder_target[1:0] == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            placeholder_position <= 6'd0;
        end else if (placeholder_take) begin
            placeholder_position <= placeholder_target[7:2];
        end
    end

    // Next entries for the grant arbiter: the entry at the grant pointer after this edge and
    // the one behind it, each taken from the register file's output when it lands at this
    // edge. The arbiter picks one with its own grant register, so the grant reaches no
    // register here in its own cycle.
    wire [7:0] item_at_mark = (fetch_pending && landed_pointer == grant_mark)
                            ? file_word[52:45] : flight[grant_mark[3:0]][52:45];
    wire [7:0] item_after_mark = (fetch_pending && landed_pointer == mark_after)
                               ? file_word[52:45] : flight[mark_after[3:0]][52:45];
    wire [7:0] unissued = tail_pointer - grant_mark;
    reg        ready_at;
    reg        ready_after;
    reg  [7:0] item_at;
    reg  [7:0] item_after;

    always @(posedge clk) begin
        if (reset) begin
            ready_at <= 1'b0;
            ready_after <= 1'b0;
        end else if (flush_ends) begin
            ready_at <= 1'b0;
            ready_after <= 1'b0;
        end else begin
            ready_at <= grant_mark != landed_next;
            ready_after <= (grant_mark != landed_next) & (mark_after != landed_next);
        end
    end

    always @(posedge clk) begin
        item_at <= item_at_mark;
        item_after <= item_after_mark;
    end

    // Outstanding reads, a cycle late. A late count errs towards more reads, because a
    // grant lowers the credit count at once, so the unsolicited-sector check stays safe.
    always @(posedge clk) begin
        if (reset) begin
            outstanding <= 8'd0;
        end else begin
            outstanding <= unissued + {6'd0, skid_read_count};
        end
    end

    assign next_valid = {2{walk_state == WALK_IDLE}} & {ready_after, ready_at};
    assign next_queue = {item_after[1:0], item_at[1:0]};
    assign next_position = {item_after[7:2], item_at[7:2]};
    assign next_entry = grant_pointer[6:0];
    assign entry_room = ~occupancy[7];

endmodule
