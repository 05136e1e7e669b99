// Return crossbar
module return_crossbar (
    input  wire          clk,
    input  wire          reset,
    input  wire [3:0]    sector_valid,
    input  wire [7:0]    sector_queue,
    input  wire [23:0]   sector_position,
    input  wire [1023:0] sector_data,
    output wire [3:0]    write_valid,
    output wire [23:0]   write_position,
    output wire [1023:0] write_data
);

    // Input registers
    reg  [3:0]    input_valid;
    reg  [7:0]    input_queue;
    reg  [23:0]   input_position;
    reg  [1023:0] input_data;

    always @(posedge clk) begin
        if (reset) begin
            input_valid <= 4'd0;
        end else begin
            input_valid <= sector_valid;
        end
    end

    always @(posedge clk) begin
        input_queue <= sector_queue;
        input_position <= sector_position;
        input_data <= sector_data;
    end

    // Output registers
    reg  [3:0]    output_valid;
    reg  [23:0]   output_position;
    reg  [1023:0] output_data;

    genvar queue;
    genvar channel;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : queue_port
            wire [3:0]   request;
            wire [3:0]   select;
            wire [5:0]   position_term [0:3];
            wire [255:0] data_term [0:3];

            for (channel = 0; channel < 4; channel = channel + 1) begin : channel_port
                assign request[channel] = input_valid[channel] & (input_queue[2*channel+1:2*channel] == queue);
                assign position_term[channel] = input_position[6*channel+5:6*channel] & {6{select[channel]}};
                assign data_term[channel] = input_data[256*channel+255:256*channel] & {256{select[channel]}};
            end

            // Keep the select one-hot
            // The grant arbiter never sends two sectors to one queue in a cycle. Should it happen, the lowest channel is taken, so the output is never a mix.
            assign select[0] = request[0];
            assign select[1] = request[1] & ~request[0];
            assign select[2] = request[2] & ~request[1] & ~request[0];
            assign select[3] = request[3] & ~request[2] & ~request[1] & ~request[0];

            always @(posedge clk) begin
                if (reset) begin
                    output_valid[queue] <= 1'b0;
                end else begin
                    output_valid[queue] <= |request;
                end
            end

            always @(posedge clk) begin
                output_position[6*queue+5:6*queue] <= position_term[0] | position_term[1] | position_term[2] | position_term[3];
                output_data[256*queue+255:256*queue] <= data_term[0] | data_term[1] | data_term[2] | data_term[3];
            end
        end
    endgenerate

    assign write_valid = output_valid;
    assign write_position = output_position;
    assign write_data = output_data;

endmodule
