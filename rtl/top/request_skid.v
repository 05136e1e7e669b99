// Request skid
module request_skid (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        flushing,

    input  wire        in_valid,
    output reg         in_ready,
    input  wire        in_kind,
    input  wire [9:0]  in_tag,
    input  wire [31:0] in_addr,
    input  wire [1:0]  in_queue,
    input  wire [2:0]  in_retry,

    input  wire        pop,
    output wire        head_valid,
    output wire        head_kind,
    output wire [9:0]  head_tag,
    output wire [31:0] head_addr,
    output wire [1:0]  head_queue,
    output wire [2:0]  head_retry,
    output wire [1:0]  read_count,
    output wire        empty
);

    reg  [1:0]  slot_valid;
    wire [47:0] slot [0:1];
    reg         write_index;
    reg         read_index;

    wire        push = in_valid & in_ready;
    wire [47:0] in_packet = {in_kind, in_retry, in_queue, in_addr, in_tag};
    wire [47:0] head_packet = read_index ? slot[1] : slot[0];

    wire [1:0]  push_mask = {push & write_index, push & ~write_index};
    wire [1:0]  pop_mask = {pop & read_index, pop & ~read_index};
    wire [1:0]  slot_valid_next = (slot_valid & ~pop_mask) | push_mask;

    // Load every free slot, so that the late valid input steers only the occupancy bits
    genvar place;
    generate
        for (place = 0; place < 2; place = place + 1) begin : slots
            wire        slot_clk;
            reg  [47:0] packet;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (~slot_valid[place]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                packet <= in_packet;
            end

            assign slot[place] = packet;
        end
    endgenerate

    // Ready is registered, so it looks at the occupancy after this edge
    always @(posedge clk) begin
        if (reset) begin
            slot_valid <= 2'b00;
            write_index <= 1'b0;
            read_index <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            slot_valid <= slot_valid_next;
            write_index <= write_index ^ push;
            read_index <= read_index ^ pop;
            in_ready <= ~(&slot_valid_next) & ~flushing;
        end
    end

    assign head_valid = slot_valid[read_index];
    assign head_kind = head_packet[47];
    assign head_retry = head_packet[46:44];
    assign head_queue = head_packet[43:42];
    assign head_addr = head_packet[41:10];
    assign head_tag = head_packet[9:0];

    assign read_count = {1'b0, slot_valid[0] & ~slot[0][47]} + {1'b0, slot_valid[1] & ~slot[1][47]};
    assign empty = ~(|slot_valid);

endmodule
