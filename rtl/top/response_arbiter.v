// Response arbiter
module response_arbiter (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   reissue_valid,
    input  wire [3:0]   reissue_limit,
    input  wire [39:0]  reissue_tag,
    input  wire [127:0] reissue_addr,
    input  wire [7:0]   reissue_queue,
    input  wire [11:0]  reissue_retry,
    output wire [3:0]   reissue_pop,

    input  wire [3:0]   config_valid,
    input  wire [39:0]  config_tag,
    input  wire [63:0]  config_data,
    output wire [3:0]   config_pop,

    output reg          sched_rsp_valid,
    input  wire         sched_rsp_ready,
    output reg  [1:0]   sched_rsp_kind,
    output reg  [1:0]   sched_rsp_channel,
    output reg  [9:0]   sched_rsp_tag,
    output reg  [31:0]  sched_rsp_addr,
    output reg  [1:0]   sched_rsp_queue,
    output reg  [2:0]   sched_rsp_retry
);

    localparam KIND_REISSUE = 2'd0;
    localparam KIND_LIMIT   = 2'd1;
    localparam KIND_CONFIG  = 2'd2;

    reg  [2:0] pointer;
    reg  [1:0] pick_kind;
    reg  [1:0] pick_channel;
    reg  [9:0] pick_tag;
    reg  [31:0] pick_addr;
    reg  [1:0] pick_queue;
    reg  [2:0] pick_retry;

    integer source;

    // Sources served before the target under the rotating pointer
    function [7:0] ahead_of;
        input [2:0] target;
        input [2:0] pointer_value;
        integer     other;
        reg   [2:0] other_distance;
        reg   [2:0] target_distance;
        begin
            target_distance = target - pointer_value;
            for (other = 0; other < 8; other = other + 1) begin
                other_distance = other[2:0] - pointer_value;
                ahead_of[other] = other_distance < target_distance;
            end
        end
    endfunction

    function [2:0] encode8;
        input [7:0] onehot;
        begin
            encode8[2] = |onehot[7:4];
            encode8[1] = onehot[7] | onehot[6] | onehot[3] | onehot[2];
            encode8[0] = onehot[7] | onehot[5] | onehot[3] | onehot[1];
        end
    endfunction

    // Sources 0 to 3 are the reissue lists, 4 to 7 the configuration slots
    wire [7:0] request = {config_valid, reissue_valid};
    wire [7:0] winner;

    genvar candidate;
    generate
        for (candidate = 0; candidate < 8; candidate = candidate + 1) begin : candidates
            assign winner[candidate] = request[candidate] & ~(|(request & ahead_of(candidate, pointer)));
        end
    endgenerate

    // Select the winner's fields
    always @(*) begin
        pick_kind = 2'd0;
        pick_channel = 2'd0;
        pick_tag = 10'd0;
        pick_addr = 32'd0;
        pick_queue = 2'd0;
        pick_retry = 3'd0;
        for (source = 0; source < 4; source = source + 1) begin
            if (winner[source]) begin
                pick_kind = pick_kind | (reissue_limit[source] ? KIND_LIMIT : KIND_REISSUE);
                pick_channel = pick_channel | source[1:0];
                pick_tag = pick_tag | reissue_tag[10*source +: 10];
                pick_addr = pick_addr | reissue_addr[32*source +: 32];
                pick_queue = pick_queue | reissue_queue[2*source +: 2];
                pick_retry = pick_retry | reissue_retry[3*source +: 3];
            end
            if (winner[source+4]) begin
                pick_kind = pick_kind | KIND_CONFIG;
                pick_channel = pick_channel | source[1:0];
                pick_tag = pick_tag | config_tag[10*source +: 10];
                pick_addr = pick_addr | {16'd0, config_data[16*source +: 16]};
            end
        end
    end

    // Output register with one spare behind it. A source is taken whenever the spare is
    // free, so no pop depends on sched_rsp_ready, which arrives late in the cycle.
    reg         spare_valid;
    reg  [50:0] spare;

    wire        take = ~spare_valid & (|request);
    wire [7:0]  taken = take ? winner : 8'd0;
    wire [50:0] picked = {pick_kind, pick_channel, pick_tag, pick_addr, pick_queue, pick_retry};
    wire        drain = sched_rsp_valid & sched_rsp_ready;
    wire        output_free = ~sched_rsp_valid | drain;

    always @(posedge clk) begin
        if (reset) begin
            sched_rsp_valid <= 1'b0;
            spare_valid <= 1'b0;
            pointer <= 3'd0;
        end else begin
            sched_rsp_valid <= spare_valid | take | (sched_rsp_valid & ~sched_rsp_ready);
            spare_valid <= (spare_valid & ~sched_rsp_ready) | (take & ~output_free);
            if (take) begin
                pointer <= encode8(winner) + 3'd1;
            end
        end
    end

    // Load the output from the spare first, to keep the order
    wire output_clk;
    wire spare_clk;

    clock_gate u_output_clock_gate (
        .clk         (clk),
        .enable      (output_free),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    clock_gate u_spare_clock_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge output_clk) begin
        {sched_rsp_kind, sched_rsp_channel, sched_rsp_tag, sched_rsp_addr, sched_rsp_queue, sched_rsp_retry}
            <= spare_valid ? spare : picked;
    end

    always @(posedge spare_clk) begin
        spare <= picked;
    end

    assign reissue_pop = taken[3:0];
    assign config_pop = taken[7:4];

endmodule
