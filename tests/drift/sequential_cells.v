// Sequential cell models for netlist runs

// The kit's models build these cells from edge tables, which the simulator turns into
// blocking assignments run one cell after another, so that a register can take the value
// its neighbour wrote at the same edge. These models assign at the edge as registers do.
// A scan flop keeps the true value and drives QN from it, so that a run from zeros starts
// every register at 0, as the RTL run does.

// Scan flops
module SDFHx1_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    reg stored;

    always @(posedge CLK) begin
        stored <= SE ? SI : D;
    end

    assign QN = ~stored;

endmodule

module SDFHx2_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    reg stored;

    always @(posedge CLK) begin
        stored <= SE ? SI : D;
    end

    assign QN = ~stored;

endmodule

module SDFHx3_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    reg stored;

    always @(posedge CLK) begin
        stored <= SE ? SI : D;
    end

    assign QN = ~stored;

endmodule

module SDFHx4_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    reg stored;

    always @(posedge CLK) begin
        stored <= SE ? SI : D;
    end

    assign QN = ~stored;

endmodule

// Clock gates
module ICGx4DC_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx8DC_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
