// Grant arbiter
module grant_arbiter (
    input  wire        clk,
    input  wire        reset,

    input  wire [7:0]  sector_credit,

    input  wire [7:0]  offer_valid,
    input  wire [15:0] offer_queue,
    input  wire [47:0] offer_position,
    input  wire [27:0] offer_entry,
    input  wire [3:0]  flushing,
    input  wire [31:0] outstanding,

    output reg  [3:0]  grant_valid,
    output reg  [7:0]  grant_queue,
    output reg  [23:0] grant_position,
    output reg  [27:0] grant_entry,
    output reg  [3:0]  flush_request
);

    reg  [4:0]  credit_count [0:3];
    wire [3:0]  grant_fire;
    wire [3:0]  next_valid;
    wire [7:0]  next_queue;
    wire [23:0] next_position;
    wire [27:0] next_entry;
    reg  [3:0]  last_winner [0:3];
    wire [3:0]  credit_ready;
    wire [3:0]  candidate;
    wire [15:0] beaten_by;
    wire [3:0]  backlogged;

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

    // Next entry of each channel. The scoreboard offers the entry at its grant pointer and
    // the one behind it, and the grant register tells whether the first is already granted.
    genvar offer;
    generate
        for (offer = 0; offer < 4; offer = offer + 1) begin : offers
            wire taken = grant_valid[offer];

            assign next_valid[offer] = taken ? offer_valid[2*offer+1] : offer_valid[2*offer];
            assign next_queue[2*offer+1:2*offer] = taken ? offer_queue[4*offer+3:4*offer+2]
                                                         : offer_queue[4*offer+1:4*offer];
            assign next_position[6*offer+5:6*offer] = taken ? offer_position[12*offer+11:12*offer+6]
                                                            : offer_position[12*offer+5:12*offer];
            assign next_entry[7*offer+6:7*offer] = offer_entry[7*offer+6:7*offer] + {6'd0, taken};
        end
    endgenerate

    // Candidates and the rivals that go before each, from registered state only. A channel
    // that holds more than two complete sectors has used up its buffer's margin for lost
    // slots, so it goes before channels that hold fewer, and round robin decides within
    // each group. With round robin alone, head-of-line blocking overflowed buffers when
    // several channels fed one queue.
    genvar channel;
    genvar rival;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : candidates
            wire [1:0] queue = next_queue[2*channel+1:2*channel];
            wire [3:0] ahead = ahead_of(channel, encode4(last_winner[queue]) + 2'd1);

            assign candidate[channel] = next_valid[channel] & ~flushing[channel];
            assign backlogged[channel] = credit_count[channel] > 5'd2;

            for (rival = 0; rival < 4; rival = rival + 1) begin : rivals
                wire first = backlogged[rival] & ~backlogged[channel];
                wire level = backlogged[rival] == backlogged[channel];

                assign beaten_by[4*channel+rival] = candidate[rival] & (first | (level & ahead[rival]))
                                                  & (next_queue[2*rival+1:2*rival] == queue);
            end
        end
    endgenerate

    // The late credit only qualifies the candidates, a few gates ahead of the grant
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : channels
            wire [1:0] credit = sector_credit[2*channel+1:2*channel];

            assign credit_ready[channel] = (|credit_count[channel]) | (|credit);
            assign grant_fire[channel] = candidate[channel] & credit_ready[channel]
                                       & ~(|(beaten_by[4*channel+3:4*channel] & credit_ready));

            // Form every sum ahead of the credit, which then picks one
            wire [4:0] count = credit_count[channel];
            wire [4:0] count_less = count - 5'd1;
            wire [4:0] count_plus1 = count + 5'd1;
            wire [4:0] count_plus2 = count + 5'd2;
            wire [4:0] count_plus3 = count + 5'd3;
            reg  [4:0] count_kept;
            reg  [4:0] count_spent;

            always @(*) begin
                case (credit)
                    2'd0: begin
                        count_kept = count;
                        count_spent = count_less;
                    end
                    2'd1: begin
                        count_kept = count_plus1;
                        count_spent = count;
                    end
                    2'd2: begin
                        count_kept = count_plus2;
                        count_spent = count_plus1;
                    end
                    default: begin
                        count_kept = count_plus3;
                        count_spent = count_plus2;
                    end
                endcase
            end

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

            // Load the destination every cycle, because the channel reads it only with
            // grant_valid and an enable would put the grant on 15 more loads
            always @(posedge clk) begin
                grant_queue[2*channel+1:2*channel] <= next_queue[2*channel+1:2*channel];
                grant_position[6*channel+5:6*channel] <= next_position[6*channel+5:6*channel];
                grant_entry[7*channel+6:7*channel] <= next_entry[7*channel+6:7*channel];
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

    // Round robin per queue, starting after the last winner. The winner is kept one-hot, so
    // that the late grant reaches it through one gate.
    genvar queue;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : queues
            wire [3:0] winner;

            assign winner[0] = grant_fire[0] & (next_queue[1:0] == queue);
            assign winner[1] = grant_fire[1] & (next_queue[3:2] == queue);
            assign winner[2] = grant_fire[2] & (next_queue[5:4] == queue);
            assign winner[3] = grant_fire[3] & (next_queue[7:6] == queue);

            always @(posedge clk) begin
                if (reset) begin
                    last_winner[queue] <= 4'b1000;
                end else if (|winner) begin
                    last_winner[queue] <= winner;
                end
            end
        end
    endgenerate

endmodule
