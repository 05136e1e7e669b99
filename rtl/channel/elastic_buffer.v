// Elastic buffer
module elastic_buffer #(
    parameter WIDTH = 128,
    parameter DEPTH = 12
) (
    input  wire             write_clk,
    input  wire             write_reset_n,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    input  wire             scan_en,
    input  wire             read_clk,
    input  wire             core_reset,
    input  wire             read_reset,
    input  wire             read_advance,
    input  wire             read_follow,
    output reg  [WIDTH-1:0] read_data,
    output wire             read_nonempty,
    output wire [2:0]       arrival_level,
    output wire             writer_in_reset,
    output wire             overflow_event
);

    localparam CODES = 2 * DEPTH;

    // The pointers count through the middle 2*DEPTH codes of the 5-bit reflected Gray
    // sequence, which is cyclic. Every code is XORed with the first one, so that index 0
    // is all zeros and matches the reset value of a synchronizer.
    function [4:0] pointer_code;
        input integer index;
        reg [31:0] position;
        reg [31:0] origin;
        begin
            position = (index % CODES) + 16 - DEPTH;
            origin = 16 - DEPTH;
            pointer_code = position[4:0] ^ position[5:1] ^ origin[4:0] ^ origin[5:1];
        end
    endfunction

    function [4:0] code_after;
        input [4:0] code;
        input integer steps;
        integer index;
        begin
            code_after = pointer_code(steps);
            for (index = 0; index < CODES; index = index + 1) begin
                if (code == pointer_code(index)) begin
                    code_after = pointer_code(index + steps);
                end
            end
        end
    endfunction

    function [DEPTH-1:0] entry_of;
        input [4:0] code;
        integer index;
        begin
            entry_of = {{(DEPTH-1){1'b0}}, 1'b1};
            for (index = 0; index < CODES; index = index + 1) begin
                if (code == pointer_code(index)) begin
                    entry_of = {{(DEPTH-1){1'b0}}, 1'b1} << (index % DEPTH);
                end
            end
        end
    endfunction

    // Reset the writer
    wire phy_reset;
    wire core_reset_seen;
    wire writer_reset;

    reset_sync u_reset_sync (
        .clk           (write_clk),
        .reset_n_async (write_reset_n),
        .reset         (phy_reset)
    );

    sync_cell #(.WIDTH(1)) u_core_reset_sync (
        .clk   (write_clk),
        .reset (1'b0),
        .d     (core_reset),
        .q     (core_reset_seen)
    );

    assign writer_reset = phy_reset | core_reset_seen;

    // Check for a full buffer
    reg  [4:0]       write_code;
    reg  [4:0]       full_code;
    reg  [DEPTH-1:0] write_select;
    reg  [4:0]       read_code;
    wire [4:0]       read_code_seen;
    wire             full;
    wire             write_allowed;
    wire             write_accept;
    wire             write_dropped;

    sync_cell #(.WIDTH(5)) u_read_pointer_sync (
        .clk   (write_clk),
        .reset (core_reset_seen),
        .d     (read_code),
        .q     (read_code_seen)
    );

    assign full = (read_code_seen == full_code);
    assign write_allowed = ~writer_reset & ~full;
    assign write_accept = write_valid & write_allowed;
    assign write_dropped = write_valid & ~writer_reset & full;

    // Advance the write pointer
    // Only the core reset clears the pointers. A PHY reset alone leaves them where they
    // are, so that the reader can follow them through the flush without a backward jump.
    always @(posedge write_clk) begin
        if (core_reset_seen) begin
            write_code <= pointer_code(0);
            full_code <= pointer_code(DEPTH);
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else if (write_accept) begin
            write_code <= code_after(write_code, 1);
            full_code <= code_after(full_code, 1);
            write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
    end

    // Store words behind clock gates
    wire [WIDTH*DEPTH-1:0] entry_words;
    wire [DEPTH-1:0]       entry_enable;

    assign entry_enable = write_select & {DEPTH{write_valid & write_allowed}};

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] word;

            clock_gate u_clock_gate (
                .clk         (write_clk),
                .enable      (entry_enable[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= write_data;
            end

            assign entry_words[entry*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // Flag overflows to the core
    // The flag is held until the core acknowledges it, and an overflow during the handshake
    // waits in overflow_pending, so that none is lost.
    reg  overflow_flag;
    reg  overflow_pending;
    reg  overflow_ack;
    wire overflow_ack_seen;
    wire overflow_seen;
    wire overflow_start;

    sync_cell #(.WIDTH(1)) u_overflow_ack_sync (
        .clk   (write_clk),
        .reset (writer_reset),
        .d     (overflow_ack),
        .q     (overflow_ack_seen)
    );

    assign overflow_start = ~overflow_flag & ~overflow_ack_seen & (overflow_pending | write_dropped);

    always @(posedge write_clk) begin
        if (writer_reset) begin
            overflow_flag <= 1'b0;
            overflow_pending <= 1'b0;
        end else begin
            overflow_flag <= overflow_start | (overflow_flag & ~overflow_ack_seen);
            overflow_pending <= (overflow_pending | write_dropped) & ~overflow_start;
        end
    end

    sync_cell #(.WIDTH(1)) u_overflow_sync (
        .clk   (read_clk),
        .reset (core_reset),
        .d     (overflow_flag),
        .q     (overflow_seen)
    );

    always @(posedge read_clk) begin
        if (core_reset) begin
            overflow_ack <= 1'b0;
        end else begin
            overflow_ack <= overflow_seen;
        end
    end

    assign overflow_event = overflow_seen & ~overflow_ack;

    // Report the writer reset
    reg reset_status;

    always @(posedge write_clk) begin
        reset_status <= writer_reset;
    end

    sync_cell #(.WIDTH(1)) u_reset_status_sync (
        .clk   (read_clk),
        .reset (core_reset),
        .d     (reset_status),
        .q     (writer_in_reset)
    );

    // Move the read pointer
    wire [4:0]       write_code_seen;
    reg  [DEPTH-1:0] read_select;
    reg  [4:0]       code_plus_one;
    reg  [4:0]       code_plus_two;
    reg  [4:0]       code_plus_three;

    sync_cell #(.WIDTH(5)) u_write_pointer_sync (
        .clk   (read_clk),
        .reset (read_reset),
        .d     (write_code),
        .q     (write_code_seen)
    );

    always @(posedge read_clk) begin
        if (read_reset) begin
            read_code <= pointer_code(0);
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else if (read_follow) begin
            read_code <= write_code_seen;
            read_select <= entry_of(write_code_seen);
        end else if (read_advance) begin
            read_code <= code_after(read_code, 1);
            read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
    end

    // Count new words by matching the synchronized pointer against the codes one, two and
    // three steps past its last value. This keeps the unregistered credit path short.
    always @(posedge read_clk) begin
        if (read_reset) begin
            code_plus_one <= pointer_code(1);
            code_plus_two <= pointer_code(2);
            code_plus_three <= pointer_code(3);
        end else begin
            code_plus_one <= code_after(write_code_seen, 1);
            code_plus_two <= code_after(write_code_seen, 2);
            code_plus_three <= code_after(write_code_seen, 3);
        end
    end

    assign arrival_level[2] = (write_code_seen == code_plus_three);
    assign arrival_level[1] = (write_code_seen == code_plus_two) | arrival_level[2];
    assign arrival_level[0] = (write_code_seen == code_plus_one) | arrival_level[1];
    assign read_nonempty = (write_code_seen != read_code);

    // Read the entry at the pointer
    integer index;

    always @(*) begin
        read_data = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            read_data = read_data | (entry_words[index*WIDTH +: WIDTH] & {WIDTH{read_select[index]}});
        end
    end

endmodule
