// Top scan shift bench
`timescale 1ns / 1ps

module scan_shift_top_tb;

    // The chain count is the one traced in the netlist, defined by scan_shift.sh
    localparam CHAINS = `SCAN_CHAINS;
    localparam PATTERN_BITS = 128;
    localparam MARGIN = 16;

    reg               scan_clk;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    // Hold the top in shift mode with every clock port on scan_clk, as the
    // shift constraints have the tester drive them, and every reset asserted
    forktail dut (
        .core_clk          (scan_clk),
        .core_rst_n        (1'b0),

        .ch0_dqa_clk       (scan_clk),
        .ch0_dqa_rst_n     (1'b0),
        .ch0_dqa_valid     (1'b0),
        .ch0_dqa_data      (128'b0),
        .ch0_dqb_clk       (scan_clk),
        .ch0_dqb_rst_n     (1'b0),
        .ch0_dqb_valid     (1'b0),
        .ch0_dqb_data      (128'b0),
        .ch0_edc_clk       (scan_clk),
        .ch0_edc_rst_n     (1'b0),
        .ch0_edc_valid     (2'b0),
        .ch0_edc_crc       (32'b0),

        .ch1_dqa_clk       (scan_clk),
        .ch1_dqa_rst_n     (1'b0),
        .ch1_dqa_valid     (1'b0),
        .ch1_dqa_data      (128'b0),
        .ch1_dqb_clk       (scan_clk),
        .ch1_dqb_rst_n     (1'b0),
        .ch1_dqb_valid     (1'b0),
        .ch1_dqb_data      (128'b0),
        .ch1_edc_clk       (scan_clk),
        .ch1_edc_rst_n     (1'b0),
        .ch1_edc_valid     (2'b0),
        .ch1_edc_crc       (32'b0),

        .ch2_dqa_clk       (scan_clk),
        .ch2_dqa_rst_n     (1'b0),
        .ch2_dqa_valid     (1'b0),
        .ch2_dqa_data      (128'b0),
        .ch2_dqb_clk       (scan_clk),
        .ch2_dqb_rst_n     (1'b0),
        .ch2_dqb_valid     (1'b0),
        .ch2_dqb_data      (128'b0),
        .ch2_edc_clk       (scan_clk),
        .ch2_edc_rst_n     (1'b0),
        .ch2_edc_valid     (2'b0),
        .ch2_edc_crc       (32'b0),

        .ch3_dqa_clk       (scan_clk),
        .ch3_dqa_rst_n     (1'b0),
        .ch3_dqa_valid     (1'b0),
        .ch3_dqa_data      (128'b0),
        .ch3_dqb_clk       (scan_clk),
        .ch3_dqb_rst_n     (1'b0),
        .ch3_dqb_valid     (1'b0),
        .ch3_dqb_data      (128'b0),
        .ch3_edc_clk       (scan_clk),
        .ch3_edc_rst_n     (1'b0),
        .ch3_edc_valid     (2'b0),
        .ch3_edc_crc       (32'b0),

        .sched_req_valid   (4'b0),
        .sched_req_ready   (),
        .sched_req_kind    (4'b0),
        .sched_req_tag     (40'b0),
        .sched_req_addr    (128'b0),
        .sched_req_queue   (8'b0),
        .sched_req_retry   (12'b0),
        .sched_rsp_valid   (),
        .sched_rsp_ready   (1'b0),
        .sched_rsp_kind    (),
        .sched_rsp_channel (),
        .sched_rsp_tag     (),
        .sched_rsp_addr    (),
        .sched_rsp_queue   (),
        .sched_rsp_retry   (),

        .cons_valid        (),
        .cons_ready        (4'b0),
        .cons_data         (),
        .cons_tag          (),
        .cons_poison       (),

        .scan_clk          (scan_clk),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    integer flops;
    integer file;
    integer fields;
    integer index;
    integer depth;
    integer cycle;
    integer chain;
    integer offset;
    integer errors;
    integer total;
    integer traced [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer length [0:CHAINS-1];
    reg     settled [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:PATTERN_BITS-1];
    reg     expected;
    reg [31:0]       lfsr;
    reg [8*1024-1:0] chains_file;

    // Shift one bit into every chain on a full scan_clk cycle and sample the outputs after the edge
    task shift;
        input [CHAINS-1:0] bits;
        begin
            scan_in = bits;
            #5 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end
    endtask

    initial begin
        scan_clk = 1'b0;
        scan_in = {CHAINS{1'b0}};
        errors = 0;

        // Read the flop count and each chain's traced length and polarity
        if (!$value$plusargs("flops=%d", flops) || !$value$plusargs("chains=%s", chains_file)) begin
            $display("scan_shift: FAIL, +flops and +chains are needed");
            $finish;
        end
        file = $fopen(chains_file, "r");
        if (file == 0) begin
            $display("scan_shift: FAIL, cannot open %0s", chains_file);
            $finish;
        end
        depth = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            fields = $fscanf(file, "%d %d %d\n", index, traced[chain], inverted[chain]);
            if (fields != 3 || index != chain) begin
                $display("scan_shift: FAIL, line %0d of %0s does not give chain %0d", chain + 1, chains_file, chain);
                $finish;
            end
            if (traced[chain] > depth) begin
                depth = traced[chain];
            end
        end
        $fclose(file);
        depth = depth + MARGIN;

        // Draw a pattern for each chain, starting with a 1 that marks its front
        lfsr = 32'h1d872b41;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            pattern[chain][0] = 1'b1;
            for (offset = 1; offset < PATTERN_BITS; offset = offset + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][offset] = lfsr[0];
            end
        end

        // Flush every chain with zeros from the unknown start
        $display("scan_shift: flushing %0d chains for %0d cycles", CHAINS, depth);
        for (cycle = 0; cycle < depth; cycle = cycle + 1) begin
            shift({CHAINS{1'b0}});
        end

        // Check that each flushed chain settles at its polarity
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            settled[chain] = scan_out[chain];
            length[chain] = 0;
            if (scan_out[chain] !== inverted[chain][0]) begin
                $display("scan_shift: chain %0d output is %b after the flush, expected %b",
                    chain, scan_out[chain], inverted[chain][0]);
                errors = errors + 1;
            end
        end

        // Shift the patterns in. A chain's length is the cycle at which its
        // marker leaves, and the rest of the pattern must follow it unchanged.
        $display("scan_shift: shifting %0d-bit patterns for %0d cycles", PATTERN_BITS, depth + PATTERN_BITS);
        for (cycle = 0; cycle < depth + PATTERN_BITS; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
            end
            shift(scan_in);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] == 0 && scan_out[chain] !== settled[chain]) begin
                    length[chain] = cycle + 1;
                end
                offset = cycle + 1 - length[chain];
                if (length[chain] != 0 && offset < PATTERN_BITS) begin
                    expected = pattern[chain][offset] ^ inverted[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors < 8) begin
                            $display("scan_shift: chain %0d bit %0d left as %b, expected %b",
                                chain, offset, scan_out[chain], expected);
                        end
                        errors = errors + 1;
                    end
                end
            end
            if ((cycle + 1) % 1000 == 0) begin
                $display("scan_shift: %0d cycles shifted", cycle + 1);
            end
        end

        // Compare each length with the chain traced in the netlist
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0 || length[chain] > depth) begin
                $display("scan_shift: chain %0d never passed its pattern", chain);
                errors = errors + 1;
            end else if (length[chain] != traced[chain]) begin
                $display("scan_shift: chain %0d shifts through %0d flops, the netlist traces %0d",
                    chain, length[chain], traced[chain]);
                errors = errors + 1;
            end else begin
                $display("scan_shift: chain %0d, %0d flops", chain, length[chain]);
            end
            total = total + length[chain];
        end

        // Check that every scan flop sits on one chain
        if (total != flops) begin
            $display("scan_shift: chains hold %0d flops, the netlists %0d", total, flops);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("scan_shift: PASS, %0d flops on %0d chains", total, CHAINS);
        end else begin
            $display("scan_shift: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
