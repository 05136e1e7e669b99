// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 6;
    localparam PATTERN_BITS = 128;
    localparam LIMIT = 20000;

    reg              scan_clk;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    // Hold the partition in shift mode, with scan_clk on the core clock as the top's mux gives it
    read_channel dut (
        .dqa_clk               (1'b0),
        .dqa_rst_n             (1'b0),
        .dqa_valid             (1'b0),
        .dqa_data              (128'b0),
        .dqb_clk               (1'b0),
        .dqb_rst_n             (1'b0),
        .dqb_valid             (1'b0),
        .dqb_data              (128'b0),
        .edc_clk               (1'b0),
        .edc_rst_n             (1'b0),
        .edc_valid             (2'b0),
        .edc_crc               (32'b0),
        .core_clk              (scan_clk),
        .core_reset            (1'b1),
        .grant_valid           (1'b0),
        .grant_queue           (2'b0),
        .grant_position        (6'b0),
        .grant_entry           (7'b0),
        .flush_request         (1'b0),
        .status_clear          (1'b0),
        .cfg_check_enable      (1'b0),
        .cfg_flush_quiet       (8'b0),
        .sector_credit         (),
        .sector_valid          (),
        .sector_queue          (),
        .sector_position       (),
        .sector_data           (),
        .verdict_valid         (),
        .verdict_kill          (),
        .verdict_queue         (),
        .verdict_position      (),
        .verdict_entry         (),
        .flush_active          (),
        .status_overflow       (),
        .status_missing_crc    (),
        .status_lost_alignment (),
        .status_phy_reset      (),
        .status_crc_errors     (),
        .status_dropped_words  (),
        .scan_clk              (scan_clk),
        .scan_en               (1'b1),
        .test_mode             (1'b1),
        .scan_in               (scan_in),
        .scan_out              (scan_out)
    );

    integer flops;
    integer depth;
    integer cycle;
    integer chain;
    integer errors;
    integer total;
    integer offset;
    integer length [0:CHAINS-1];
    reg     settled [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:PATTERN_BITS-1];
    reg     seen [0:CHAINS-1][0:LIMIT-1];
    reg     expected;
    reg [31:0] lfsr;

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
        if (!$value$plusargs("flops=%d", flops)) begin
            $display("scan_shift: FAIL, no +flops given");
            $finish;
        end
        depth = flops + 16;
        if (depth + PATTERN_BITS > LIMIT) begin
            $display("scan_shift: FAIL, %0d flops exceed the bench's limit", flops);
            $finish;
        end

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
        $display("scan_shift: flushing %0d scan flops for %0d cycles", flops, depth);
        for (cycle = 0; cycle < depth; cycle = cycle + 1) begin
            shift({CHAINS{1'b0}});
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            settled[chain] = scan_out[chain];
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                $display("scan_shift: chain %0d output is %b after the flush", chain, scan_out[chain]);
                errors = errors + 1;
            end
        end

        // Shift the patterns in and record what leaves
        $display("scan_shift: shifting %0d-bit patterns", PATTERN_BITS);
        for (cycle = 0; cycle < depth + PATTERN_BITS; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
            end
            shift(scan_in);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
            end
        end

        // Find each chain's length as the cycle at which the marker leaves, then
        // check the whole pattern behind it. Every flop inverts, so an odd chain
        // returns the pattern inverted.
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            for (cycle = depth + PATTERN_BITS - 1; cycle >= 0; cycle = cycle - 1) begin
                if (seen[chain][cycle] !== settled[chain]) begin
                    length[chain] = cycle + 1;
                end
            end
            if (length[chain] == 0 || length[chain] > depth) begin
                $display("scan_shift: chain %0d never passed its pattern", chain);
                errors = errors + 1;
            end else begin
                if (settled[chain] !== length[chain] % 2) begin
                    $display("scan_shift: chain %0d of %0d flops settled at %b", chain, length[chain], settled[chain]);
                    errors = errors + 1;
                end
                for (offset = 0; offset < PATTERN_BITS; offset = offset + 1) begin
                    expected = pattern[chain][offset] ^ (length[chain] % 2);
                    if (seen[chain][length[chain] - 1 + offset] !== expected) begin
                        if (errors < 8) begin
                            $display("scan_shift: chain %0d bit %0d left as %b, expected %b",
                                chain, offset, seen[chain][length[chain] - 1 + offset], expected);
                        end
                        errors = errors + 1;
                    end
                end
                $display("scan_shift: chain %0d, %0d flops", chain, length[chain]);
            end
            total = total + length[chain];
        end

        // Every scan flop must sit on exactly one chain
        if (total != flops) begin
            $display("scan_shift: chains hold %0d flops, the netlist %0d", total, flops);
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
