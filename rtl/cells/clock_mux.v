// Clock mux wrapper
module clock_mux (
    input  wire functional_clk,
    input  wire test_clk,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // Build the mux from kit cells. Synthesis maps a behavioural mux to a form with a
    // consensus term, through which timing passes test_clk even with select held at 0.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (functional_clk),
        .A2 (select_n),
        .B1 (test_clk),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
