// Request intake
module request_intake (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   sched_req_valid,
    output wire [3:0]   sched_req_ready,
    input  wire [3:0]   sched_req_kind,
    input  wire [39:0]  sched_req_tag,
    input  wire [127:0] sched_req_addr,
    input  wire [7:0]   sched_req_queue,
    input  wire [11:0]  sched_req_retry,

    input  wire [3:0]   flushing,
    input  wire [3:0]   entry_room,

    input  wire [3:0]   reserve_space,
    input  wire [23:0]  reserve_position,
    output wire [3:0]   reserve_valid,
    output wire [39:0]  reserve_tag,

    output wire [3:0]   allocate_valid,
    output wire [23:0]  allocate_position,
    output wire [39:0]  head_tag,
    output wire [127:0] head_addr,
    output wire [7:0]   head_queue,
    output wire [11:0]  head_retry,

    input  wire [3:0]   skid_remove,
    output wire [3:0]   skid_read_valid,
    output wire [3:0]   skid_empty,
    output wire [7:0]   skid_read_count,

    input  wire [3:0]   config_slot_free,
    output wire [3:0]   config_valid,
    output wire [3:0]   config_write,
    output wire [31:0]  config_index,
    output wire [63:0]  config_data
);

    wire [3:0] head_valid;
    wire [3:0] head_kind;
    wire [3:0] pop;

    // Lanes served before the target under the rotating pointer
    function [3:0] ahead_of;
        input [1:0] target;
        input [1:0] pointer;
        integer     other;
        reg   [1:0] other_distance;
        reg   [1:0] target_distance;
        begin
            target_distance = target - pointer;
            for (other = 0; other < 4; other = other + 1) begin
                other_distance = other[1:0] - pointer;
                ahead_of[other] = other_distance < target_distance;
            end
        end
    endfunction

    function [1:0] encode4;
        input [3:0] onehot;
        begin
            encode4 = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
        end
    endfunction

    // Lane skids
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            request_skid u_skid (
                .clk        (clk),
                .reset      (reset),
                .scan_en    (scan_en),
                .flushing   (flushing[lane]),
                .in_valid   (sched_req_valid[lane]),
                .in_ready   (sched_req_ready[lane]),
                .in_kind    (sched_req_kind[lane]),
                .in_tag     (sched_req_tag[10*lane+9:10*lane]),
                .in_addr    (sched_req_addr[32*lane+31:32*lane]),
                .in_queue   (sched_req_queue[2*lane+1:2*lane]),
                .in_retry   (sched_req_retry[3*lane+2:3*lane]),
                .pop        (pop[lane]),
                .head_valid (head_valid[lane]),
                .head_kind  (head_kind[lane]),
                .head_tag   (head_tag[10*lane+9:10*lane]),
                .head_addr  (head_addr[32*lane+31:32*lane]),
                .head_queue (head_queue[2*lane+1:2*lane]),
                .head_retry (head_retry[3*lane+2:3*lane]),
                .read_count (skid_read_count[2*lane+1:2*lane]),
                .empty      (skid_empty[lane])
            );

            // Decode the head packet
            assign skid_read_valid[lane] = head_valid[lane] & ~head_kind[lane];
            assign config_write[lane] = head_addr[32*lane+31];
            assign config_index[8*lane+7:8*lane] = head_addr[32*lane+23:32*lane+16];
            assign config_data[16*lane+15:16*lane] = head_addr[32*lane+15:32*lane];
            assign config_valid[lane] = head_valid[lane] & head_kind[lane]
                                      & (config_write[lane] | config_slot_free[lane]);

            assign allocate_position[6*lane+5:6*lane] =
                reserve_position[6*head_queue[2*lane+1:2*lane] +: 6];

            assign pop[lane] = allocate_valid[lane] | config_valid[lane] | skid_remove[lane];
        end
    endgenerate

    // Reservation, one lane per queue per cycle
    wire [3:0] lane_ready = skid_read_valid & entry_room & ~flushing;
    wire [3:0] lane_wins [0:3];

    genvar queue;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : queues
            reg  [1:0] priority_lane;
            wire [3:0] request;
            wire [3:0] winner;

            assign request[0] = lane_ready[0] & (head_queue[1:0] == queue);
            assign request[1] = lane_ready[1] & (head_queue[3:2] == queue);
            assign request[2] = lane_ready[2] & (head_queue[5:4] == queue);
            assign request[3] = lane_ready[3] & (head_queue[7:6] == queue);

            assign winner[0] = request[0] & ~(|(request & ahead_of(2'd0, priority_lane)));
            assign winner[1] = request[1] & ~(|(request & ahead_of(2'd1, priority_lane)));
            assign winner[2] = request[2] & ~(|(request & ahead_of(2'd2, priority_lane)));
            assign winner[3] = request[3] & ~(|(request & ahead_of(2'd3, priority_lane)));
            assign reserve_valid[queue] = reserve_space[queue] & (|request);
            assign lane_wins[queue] = reserve_space[queue] ? winner : 4'b0000;

            assign reserve_tag[10*queue+9:10*queue] =
                  ({10{winner[0]}} & head_tag[9:0])
                | ({10{winner[1]}} & head_tag[19:10])
                | ({10{winner[2]}} & head_tag[29:20])
                | ({10{winner[3]}} & head_tag[39:30]);

            // Priority starts after the last winner
            always @(posedge clk) begin
                if (reset) begin
                    priority_lane <= 2'd0;
                end else if (reserve_valid[queue]) begin
                    priority_lane <= encode4(winner) + 2'd1;
                end
            end
        end
    endgenerate

    assign allocate_valid = lane_wins[0] | lane_wins[1] | lane_wins[2] | lane_wins[3];

endmodule
