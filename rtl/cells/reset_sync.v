// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire reset_n_async,
    output wire reset
);

    // Assert and release both pass two flops, because every register here has a
    // synchronous reset and scan flops have no asynchronous one.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~reset_n_async;
        stage2 <= stage1;
    end

    assign reset = stage2;

endmodule
