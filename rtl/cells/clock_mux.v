// Clock mux wrapper
module clock_mux (
    input  wire functional_clk,
    input  wire test_clk,
    input  wire select,
    output wire clk_out
);

    assign clk_out = select ? test_clk : functional_clk;

endmodule
