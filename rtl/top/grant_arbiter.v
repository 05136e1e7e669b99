// Grant arbiter
module grant_arbiter (
    input  wire        clk,
    input  wire        reset,

    input  wire [7:0]  sector_credit,

    input  wire [3:0]  next_valid,
    input  wire [7:0]  next_queue,
    input  wire [23:0] next_position,
    input  wire [27:0] next_entry,
    input  wire [3:0]  flushing,
    input  wire [31:0] outstanding,

    output wire [3:0]  grant_fire,
    output reg  [3:0]  grant_valid,
    output reg  [7:0]  grant_queue,
    output reg  [23:0] grant_position,
    output reg  [27:0] grant_entry,
    output reg  [3:0]  flush_request
);

    reg  [4:0] credit_count [0:3];
    wire [3:0] credit_ready;
    wire [3:0] candidate;
    wire [3:0] queue_wins [0:3];

    // Channels served before the target under the rotating pointer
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

    // Candidates from registered state only
    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : channels
            wire [1:0] credit = sector_credit[2*channel+1:2*channel];

            assign candidate[channel] = next_valid[channel] & ~flushing[channel];

            // The late credit input only qualifies the candidate
            assign credit_ready[channel] = (|credit_count[channel]) | (|credit);

            // Add the credit to both outcomes ahead of the grant decision
            wire [4:0] count_kept = credit_count[channel] + {3'd0, credit};
            wire [4:0] count_spent = credit_count[channel] - 5'd1 + {3'd0, credit};

            always @(posedge clk) begin
                if (reset | flushing[channel]) begin
                    credit_count[channel] <= 5'd0;
                end else begin
                    credit_count[channel] <= grant_fire[channel] ? count_spent : count_kept;
                end
            end

            // Grant register, edge R-1
            always @(posedge clk) begin
                if (reset) begin
                    grant_valid[channel] <= 1'b0;
                end else begin
                    grant_valid[channel] <= grant_fire[channel];
                end
            end

            always @(posedge clk) begin
                if (grant_fire[channel]) begin
                    grant_queue[2*channel+1:2*channel] <= next_queue[2*channel+1:2*channel];
                    grant_position[6*channel+5:6*channel] <= next_position[6*channel+5:6*channel];
                    grant_entry[7*channel+6:7*channel] <= next_entry[7*channel+6:7*channel];
                end
            end

            // More credit than outstanding reads means a sector nobody asked for
            always @(posedge clk) begin
                if (reset) begin
                    flush_request[channel] <= 1'b0;
                end else begin
                    flush_request[channel] <= ~flushing[channel]
                                            & ({3'd0, credit_count[channel]} > outstanding[8*channel+7:8*channel]);
                end
            end
        end
    endgenerate

    // Round robin per queue
    genvar queue;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : queues
            reg  [1:0] priority_channel;
            wire [3:0] base;
            wire [3:0] winner;

            assign base[0] = candidate[0] & (next_queue[1:0] == queue);
            assign base[1] = candidate[1] & (next_queue[3:2] == queue);
            assign base[2] = candidate[2] & (next_queue[5:4] == queue);
            assign base[3] = candidate[3] & (next_queue[7:6] == queue);

            // Keep the credit term to one gate ahead of a flat priority check
            wire [3:0] request = base & credit_ready;

            assign winner[0] = request[0] & ~(|(request & ahead_of(2'd0, priority_channel)));
            assign winner[1] = request[1] & ~(|(request & ahead_of(2'd1, priority_channel)));
            assign winner[2] = request[2] & ~(|(request & ahead_of(2'd2, priority_channel)));
            assign winner[3] = request[3] & ~(|(request & ahead_of(2'd3, priority_channel)));
            assign queue_wins[queue] = winner;

            always @(posedge clk) begin
                if (reset) begin
                    priority_channel <= 2'd0;
                end else if (|winner) begin
                    priority_channel <= encode4(winner) + 2'd1;
                end
            end
        end
    endgenerate

    assign grant_fire = queue_wins[0] | queue_wins[1] | queue_wins[2] | queue_wins[3];

endmodule
