// Read channel partition
module read_channel #(
    parameter DEPTH = 12
) (
    input  wire         dqa_clk,
    input  wire         dqa_rst_n,
    input  wire         dqa_valid,
    input  wire [127:0] dqa_data,
    input  wire         dqb_clk,
    input  wire         dqb_rst_n,
    input  wire         dqb_valid,
    input  wire [127:0] dqb_data,
    input  wire         edc_clk,
    input  wire         edc_rst_n,
    input  wire [1:0]   edc_valid,
    input  wire [31:0]  edc_crc,
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         grant_valid,
    input  wire [1:0]   grant_queue,
    input  wire [5:0]   grant_position,
    input  wire [6:0]   grant_entry,
    input  wire         flush_request,
    input  wire         status_clear,
    input  wire         cfg_check_enable,
    input  wire [7:0]   cfg_flush_quiet,
    output wire [1:0]   sector_credit,
    output wire         sector_valid,
    output wire [1:0]   sector_queue,
    output wire [5:0]   sector_position,
    output wire [255:0] sector_data,
    output wire         verdict_valid,
    output wire         verdict_kill,
    output wire [1:0]   verdict_queue,
    output wire [5:0]   verdict_position,
    output wire [6:0]   verdict_entry,
    output wire         flush_active,
    output wire [2:0]   status_overflow,
    output wire         status_missing_crc,
    output wire         status_lost_alignment,
    output wire [2:0]   status_phy_reset,
    output wire [15:0]  status_crc_errors,
    output wire [15:0]  status_dropped_words,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out
);

    // PHY clock roots
    wire dqa_root_clk;
    wire dqb_root_clk;
    wire edc_root_clk;

    clock_mux u_dqa_clock_mux (
        .functional_clk (dqa_clk),
        .test_clk       (scan_clk),
        .select         (test_mode),
        .clk_out        (dqa_root_clk)
    );

    clock_mux u_dqb_clock_mux (
        .functional_clk (dqb_clk),
        .test_clk       (scan_clk),
        .select         (test_mode),
        .clk_out        (dqb_root_clk)
    );

    clock_mux u_edc_clock_mux (
        .functional_clk (edc_clk),
        .test_clk       (scan_clk),
        .select         (test_mode),
        .clk_out        (edc_root_clk)
    );

    // Register the lane group inputs
    // The EDC lane is written straight from its pins, because its 2 ns clock leaves a full
    // nanosecond for the write. A stage there would take 2 ns off the margin of the CRC
    // deadline, while the stages on the lane groups add 1 ns to it.
    reg         dqa_valid_held;
    reg [127:0] dqa_data_held;
    reg         dqb_valid_held;
    reg [127:0] dqb_data_held;

    always @(posedge dqa_root_clk) begin
        dqa_valid_held <= dqa_valid;
        dqa_data_held <= dqa_data;
    end

    always @(posedge dqb_root_clk) begin
        dqb_valid_held <= dqb_valid;
        dqb_data_held <= dqb_data;
    end

    // Register the core reset
    // The readers stay in reset for 8 cycles more, until every writer has cleared its pointer,
    // so that no synchronizer samples a pointer from before the reset.
    reg       reset;
    reg       reader_reset;
    reg [3:0] reader_hold;

    always @(posedge core_clk) begin
        reset <= core_reset;
        reader_reset <= reset | (reader_hold != 4'd0);
    end

    always @(posedge core_clk) begin
        if (reset) begin
            reader_hold <= 4'd8;
        end else if (reader_hold != 4'd0) begin
            reader_hold <= reader_hold - 4'd1;
        end
    end

    // Elastic buffers
    wire         flushing;
    wire         read_advance;
    wire         edc_advance;
    wire [127:0] a_read_data;
    wire [127:0] b_read_data;
    wire [33:0]  edc_read_data;
    wire [2:0]   a_arrival_level;
    wire [2:0]   b_arrival_level;
    wire [2:0]   edc_arrival_level;
    wire [2:0]   lane_nonempty;
    wire [2:0]   writer_in_reset;
    wire [2:0]   overflow_event;

    elastic_buffer #(
        .WIDTH (128),
        .DEPTH (DEPTH)
    ) u_buffer_a (
        .write_clk       (dqa_root_clk),
        .write_reset_n   (dqa_rst_n),
        .write_valid     (dqa_valid_held),
        .write_data      (dqa_data_held),
        .scan_en         (scan_en),
        .read_clk        (core_clk),
        .core_reset      (reset),
        .read_reset      (reader_reset),
        .read_advance    (read_advance),
        .read_follow     (flushing),
        .read_data       (a_read_data),
        .read_nonempty   (lane_nonempty[0]),
        .arrival_level   (a_arrival_level),
        .writer_in_reset (writer_in_reset[0]),
        .overflow_event  (overflow_event[0])
    );

    elastic_buffer #(
        .WIDTH (128),
        .DEPTH (DEPTH)
    ) u_buffer_b (
        .write_clk       (dqb_root_clk),
        .write_reset_n   (dqb_rst_n),
        .write_valid     (dqb_valid_held),
        .write_data      (dqb_data_held),
        .scan_en         (scan_en),
        .read_clk        (core_clk),
        .core_reset      (reset),
        .read_reset      (reader_reset),
        .read_advance    (read_advance),
        .read_follow     (flushing),
        .read_data       (b_read_data),
        .read_nonempty   (lane_nonempty[1]),
        .arrival_level   (b_arrival_level),
        .writer_in_reset (writer_in_reset[1]),
        .overflow_event  (overflow_event[1])
    );

    elastic_buffer #(
        .WIDTH (34),
        .DEPTH (DEPTH)
    ) u_buffer_edc (
        .write_clk       (edc_root_clk),
        .write_reset_n   (edc_rst_n),
        .write_valid     (|edc_valid),
        .write_data      ({edc_valid, edc_crc}),
        .scan_en         (scan_en),
        .read_clk        (core_clk),
        .core_reset      (reset),
        .read_reset      (reader_reset),
        .read_advance    (edc_advance),
        .read_follow     (flushing),
        .read_data       (edc_read_data),
        .read_nonempty   (lane_nonempty[2]),
        .arrival_level   (edc_arrival_level),
        .writer_in_reset (writer_in_reset[2]),
        .overflow_event  (overflow_event[2])
    );

    // Deskew
    wire         crc_awaited;
    wire         crc_slot_free;
    wire         crc_take;
    wire [15:0]  received_crc;
    wire [255:0] read_sector;
    wire         kill_run_limit;
    wire         missing_crc;
    wire         alignment_lost;
    wire [5:0]   dropped_words;

    deskew u_deskew (
        .clk               (core_clk),
        .reset             (reset),
        .grant_valid       (grant_valid),
        .grant_queue       (grant_queue),
        .grant_position    (grant_position),
        .flush_request     (flush_request),
        .cfg_flush_quiet   (cfg_flush_quiet),
        .a_arrival_level   (a_arrival_level),
        .b_arrival_level   (b_arrival_level),
        .edc_arrival_level (edc_arrival_level),
        .lane_nonempty     (lane_nonempty),
        .a_read_data       (a_read_data),
        .b_read_data       (b_read_data),
        .edc_read_data     (edc_read_data),
        .writer_in_reset   (writer_in_reset),
        .overflow_event    (overflow_event),
        .crc_awaited       (crc_awaited),
        .crc_slot_free     (crc_slot_free),
        .kill_run_limit    (kill_run_limit),
        .missing_crc       (missing_crc),
        .sector_credit     (sector_credit),
        .flushing          (flushing),
        .read_advance      (read_advance),
        .edc_advance       (edc_advance),
        .crc_take          (crc_take),
        .received_crc      (received_crc),
        .read_sector       (read_sector),
        .sector_valid      (sector_valid),
        .sector_queue      (sector_queue),
        .sector_position   (sector_position),
        .sector_data       (sector_data),
        .alignment_lost    (alignment_lost),
        .dropped_words     (dropped_words)
    );

    assign flush_active = flushing;

    // Sector tracker
    wire [15:0] computed_crc;
    wire [2:0]  awaited_age;
    wire        deadline_miss;
    wire        retire;
    wire        head_ready;
    wire        head_flush_kill;
    wire        head_missed;
    wire        head_received;
    wire [15:0] head_computed_crc;
    wire [15:0] head_received_crc;
    wire [1:0]  head_queue;
    wire [5:0]  head_position;
    wire [6:0]  head_entry;

    sector_tracker u_tracker (
        .clk               (core_clk),
        .reset             (reset),
        .grant_valid       (grant_valid),
        .grant_queue       (grant_queue),
        .grant_position    (grant_position),
        .grant_entry       (grant_entry),
        .flushing          (flushing),
        .computed_crc      (computed_crc),
        .crc_take          (crc_take),
        .received_crc      (received_crc),
        .deadline_miss     (deadline_miss),
        .retire            (retire),
        .crc_awaited       (crc_awaited),
        .crc_slot_free     (crc_slot_free),
        .awaited_age       (awaited_age),
        .head_ready        (head_ready),
        .head_flush_kill   (head_flush_kill),
        .head_missed       (head_missed),
        .head_received     (head_received),
        .head_computed_crc (head_computed_crc),
        .head_received_crc (head_received_crc),
        .head_queue        (head_queue),
        .head_position     (head_position),
        .head_entry        (head_entry)
    );

    // CRC checker
    wire crc_mismatch;

    crc16_checker u_checker (
        .clk               (core_clk),
        .reset             (reset),
        .sector_data       (read_sector),
        .computed_crc      (computed_crc),
        .crc_awaited       (crc_awaited),
        .awaited_age       (awaited_age),
        .crc_take          (crc_take),
        .flushing          (flushing),
        .deadline_miss     (deadline_miss),
        .missing_crc       (missing_crc),
        .check_enable      (cfg_check_enable),
        .head_ready        (head_ready),
        .head_flush_kill   (head_flush_kill),
        .head_missed       (head_missed),
        .head_received     (head_received),
        .head_computed_crc (head_computed_crc),
        .head_received_crc (head_received_crc),
        .head_queue        (head_queue),
        .head_position     (head_position),
        .head_entry        (head_entry),
        .retire            (retire),
        .verdict_valid     (verdict_valid),
        .verdict_kill      (verdict_kill),
        .verdict_queue     (verdict_queue),
        .verdict_position  (verdict_position),
        .verdict_entry     (verdict_entry),
        .crc_mismatch      (crc_mismatch),
        .kill_run_limit    (kill_run_limit)
    );

    // Channel status
    channel_status u_status (
        .clk                   (core_clk),
        .reset                 (reset),
        .status_clear          (status_clear),
        .overflow_event        (overflow_event),
        .missing_crc           (missing_crc),
        .alignment_lost        (alignment_lost | kill_run_limit),
        .writer_in_reset       (writer_in_reset),
        .crc_mismatch          (crc_mismatch),
        .dropped_words         (dropped_words),
        .status_overflow       (status_overflow),
        .status_missing_crc    (status_missing_crc),
        .status_lost_alignment (status_lost_alignment),
        .status_phy_reset      (status_phy_reset),
        .status_crc_errors     (status_crc_errors),
        .status_dropped_words  (status_dropped_words)
    );

    // Tie off the scan outputs
    assign scan_out = 6'b000000;

endmodule
