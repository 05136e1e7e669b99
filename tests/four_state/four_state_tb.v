// Four-state check after reset
`timescale 1ns / 1ps

module four_state_tb;

    // The distributed core reset reaches the ports within 6 cycles of the pin
    localparam RESET_CYCLES = 10;
    localparam CHECK_FROM = 7;
    localparam RUN_CYCLES = 400;

    reg        core_clk;
    reg        core_rst_n;
    reg  [3:0] dqa_clk;
    reg  [3:0] dqb_clk;
    reg  [3:0] edc_clk;
    reg        phy_rst_n;
    wire [3:0] sched_req_ready;
    wire       sched_rsp_valid;
    wire [1:0] sched_rsp_kind;
    wire [3:0] cons_valid;
    wire [3:0] cons_poison;

    // Leave every payload unknown, since no valid is asserted
    forktail dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .ch0_dqa_clk       (dqa_clk[0]),
        .ch0_dqa_rst_n     (phy_rst_n),
        .ch0_dqa_valid     (1'b0),
        .ch0_dqa_data      (128'bx),
        .ch0_dqb_clk       (dqb_clk[0]),
        .ch0_dqb_rst_n     (phy_rst_n),
        .ch0_dqb_valid     (1'b0),
        .ch0_dqb_data      (128'bx),
        .ch0_edc_clk       (edc_clk[0]),
        .ch0_edc_rst_n     (phy_rst_n),
        .ch0_edc_valid     (2'b0),
        .ch0_edc_crc       (32'bx),
        .ch1_dqa_clk       (dqa_clk[1]),
        .ch1_dqa_rst_n     (phy_rst_n),
        .ch1_dqa_valid     (1'b0),
        .ch1_dqa_data      (128'bx),
        .ch1_dqb_clk       (dqb_clk[1]),
        .ch1_dqb_rst_n     (phy_rst_n),
        .ch1_dqb_valid     (1'b0),
        .ch1_dqb_data      (128'bx),
        .ch1_edc_clk       (edc_clk[1]),
        .ch1_edc_rst_n     (phy_rst_n),
        .ch1_edc_valid     (2'b0),
        .ch1_edc_crc       (32'bx),
        .ch2_dqa_clk       (dqa_clk[2]),
        .ch2_dqa_rst_n     (phy_rst_n),
        .ch2_dqa_valid     (1'b0),
        .ch2_dqa_data      (128'bx),
        .ch2_dqb_clk       (dqb_clk[2]),
        .ch2_dqb_rst_n     (phy_rst_n),
        .ch2_dqb_valid     (1'b0),
        .ch2_dqb_data      (128'bx),
        .ch2_edc_clk       (edc_clk[2]),
        .ch2_edc_rst_n     (phy_rst_n),
        .ch2_edc_valid     (2'b0),
        .ch2_edc_crc       (32'bx),
        .ch3_dqa_clk       (dqa_clk[3]),
        .ch3_dqa_rst_n     (phy_rst_n),
        .ch3_dqa_valid     (1'b0),
        .ch3_dqa_data      (128'bx),
        .ch3_dqb_clk       (dqb_clk[3]),
        .ch3_dqb_rst_n     (phy_rst_n),
        .ch3_dqb_valid     (1'b0),
        .ch3_dqb_data      (128'bx),
        .ch3_edc_clk       (edc_clk[3]),
        .ch3_edc_rst_n     (phy_rst_n),
        .ch3_edc_valid     (2'b0),
        .ch3_edc_crc       (32'bx),
        .sched_req_valid   (4'b0),
        .sched_req_ready   (sched_req_ready),
        .sched_req_kind    (4'bx),
        .sched_req_tag     (40'bx),
        .sched_req_addr    (128'bx),
        .sched_req_queue   (8'bx),
        .sched_req_retry   (12'bx),
        .sched_rsp_valid   (sched_rsp_valid),
        .sched_rsp_ready   (1'b1),
        .sched_rsp_kind    (sched_rsp_kind),
        .sched_rsp_channel (),
        .sched_rsp_tag     (),
        .sched_rsp_addr    (),
        .sched_rsp_queue   (),
        .sched_rsp_retry   (),
        .cons_valid        (cons_valid),
        .cons_ready        (4'b1111),
        .cons_data         (),
        .cons_tag          (),
        .cons_poison       (cons_poison),
        .scan_clk          (1'b0),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (28'b0),
        .scan_out          ()
    );

    // Run every clock at its own period and phase
    initial core_clk = 1'b0;
    always #0.5 core_clk = ~core_clk;

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_clocks
            initial begin
                dqa_clk[channel] = 1'b0;
                dqb_clk[channel] = 1'b0;
                edc_clk[channel] = 1'b0;
            end
            always #(0.5 + 0.013 * channel) dqa_clk[channel] = ~dqa_clk[channel];
            always #(0.5 - 0.011 * channel) dqb_clk[channel] = ~dqb_clk[channel];
            always #(1.0 + 0.017 * channel) edc_clk[channel] = ~edc_clk[channel];
        end
    endgenerate

    integer cycle;
    integer unknown;
    integer ready_cycle;

    // Check the control outputs at every falling core clock edge
    task check_outputs;
        input [8*8-1:0] phase;
        begin
            if (^{sched_req_ready, sched_rsp_valid, sched_rsp_kind, cons_valid, cons_poison} === 1'bx) begin
                if (unknown < 10) begin
                    $display("four_state: %0s cycle %0d: sched_req_ready %b sched_rsp_valid %b sched_rsp_kind %b cons_valid %b cons_poison %b",
                        phase, cycle, sched_req_ready, sched_rsp_valid, sched_rsp_kind, cons_valid, cons_poison);
                end
                unknown = unknown + 1;
            end
        end
    endtask

    initial begin
        unknown = 0;
        ready_cycle = -1;
        core_rst_n = 1'b0;
        phy_rst_n = 1'b0;

        // Hold every reset from the unknown start
        $display("four_state: every reset asserted for %0d core cycles", RESET_CYCLES);
        for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle >= CHECK_FROM) begin
                check_outputs("reset");
            end
        end

        // Release the resets away from any clock edge
        #0.23;
        core_rst_n = 1'b1;
        phy_rst_n = 1'b1;
        $display("four_state: resets released, checking %0d core cycles", RUN_CYCLES);
        for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_outputs("run");
            if (ready_cycle < 0 && sched_req_ready === 4'b1111) begin
                ready_cycle = cycle;
                $display("four_state: every lane ready %0d cycles after the release", cycle);
            end
        end

        if (ready_cycle < 0) begin
            $display("four_state: sched_req_ready is %b after %0d cycles, so the flush after reset did not end", sched_req_ready, RUN_CYCLES);
        end
        if (unknown == 0 && ready_cycle >= 0) begin
            $display("four_state: PASS, no control output unknown");
        end else begin
            $display("four_state: FAIL, %0d cycles with an unknown control output", unknown);
        end
        $finish;
    end

endmodule
