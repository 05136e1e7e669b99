// Forktail-EDC top level
module forktail (
    input  wire          core_clk,
    input  wire          core_rst_n,

    input  wire          ch0_dqa_clk,
    input  wire          ch0_dqa_rst_n,
    input  wire          ch0_dqa_valid,
    input  wire [127:0]  ch0_dqa_data,
    input  wire          ch0_dqb_clk,
    input  wire          ch0_dqb_rst_n,
    input  wire          ch0_dqb_valid,
    input  wire [127:0]  ch0_dqb_data,
    input  wire          ch0_edc_clk,
    input  wire          ch0_edc_rst_n,
    input  wire [1:0]    ch0_edc_valid,
    input  wire [31:0]   ch0_edc_crc,

    input  wire          ch1_dqa_clk,
    input  wire          ch1_dqa_rst_n,
    input  wire          ch1_dqa_valid,
    input  wire [127:0]  ch1_dqa_data,
    input  wire          ch1_dqb_clk,
    input  wire          ch1_dqb_rst_n,
    input  wire          ch1_dqb_valid,
    input  wire [127:0]  ch1_dqb_data,
    input  wire          ch1_edc_clk,
    input  wire          ch1_edc_rst_n,
    input  wire [1:0]    ch1_edc_valid,
    input  wire [31:0]   ch1_edc_crc,

    input  wire          ch2_dqa_clk,
    input  wire          ch2_dqa_rst_n,
    input  wire          ch2_dqa_valid,
    input  wire [127:0]  ch2_dqa_data,
    input  wire          ch2_dqb_clk,
    input  wire          ch2_dqb_rst_n,
    input  wire          ch2_dqb_valid,
    input  wire [127:0]  ch2_dqb_data,
    input  wire          ch2_edc_clk,
    input  wire          ch2_edc_rst_n,
    input  wire [1:0]    ch2_edc_valid,
    input  wire [31:0]   ch2_edc_crc,

    input  wire          ch3_dqa_clk,
    input  wire          ch3_dqa_rst_n,
    input  wire          ch3_dqa_valid,
    input  wire [127:0]  ch3_dqa_data,
    input  wire          ch3_dqb_clk,
    input  wire          ch3_dqb_rst_n,
    input  wire          ch3_dqb_valid,
    input  wire [127:0]  ch3_dqb_data,
    input  wire          ch3_edc_clk,
    input  wire          ch3_edc_rst_n,
    input  wire [1:0]    ch3_edc_valid,
    input  wire [31:0]   ch3_edc_crc,

    input  wire [3:0]    sched_req_valid,
    output wire [3:0]    sched_req_ready,
    input  wire [3:0]    sched_req_kind,
    input  wire [39:0]   sched_req_tag,
    input  wire [127:0]  sched_req_addr,
    input  wire [7:0]    sched_req_queue,
    input  wire [11:0]   sched_req_retry,
    output wire          sched_rsp_valid,
    input  wire          sched_rsp_ready,
    output wire [1:0]    sched_rsp_kind,
    output wire [1:0]    sched_rsp_channel,
    output wire [9:0]    sched_rsp_tag,
    output wire [31:0]   sched_rsp_addr,
    output wire [1:0]    sched_rsp_queue,
    output wire [2:0]    sched_rsp_retry,

    output wire [3:0]    cons_valid,
    input  wire [3:0]    cons_ready,
    output wire [1023:0] cons_data,
    output wire [39:0]   cons_tag,
    output wire [3:0]    cons_poison,

    input  wire          scan_clk,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [27:0]   scan_in,
    output wire [27:0]   scan_out
);

    wire          clk;
    wire          reset_synced;
    reg  [3:0]    channel_reset;
    reg           reset_stage;
    reg           reset;

    wire [7:0]    sector_credit;
    wire [3:0]    sector_valid;
    wire [7:0]    sector_queue;
    wire [23:0]   sector_position;
    wire [1023:0] sector_data;
    wire [3:0]    verdict_valid;
    wire [3:0]    verdict_kill;
    wire [7:0]    verdict_queue;
    wire [23:0]   verdict_position;
    wire [27:0]   verdict_entry;
    wire [3:0]    flush_active;
    reg  [3:0]    flush_seen;
    wire [11:0]   status_overflow;
    wire [3:0]    status_missing_crc;
    wire [3:0]    status_lost_alignment;
    wire [11:0]   status_phy_reset;
    wire [63:0]   status_crc_errors;
    wire [63:0]   status_dropped_words;
    wire [23:0]   channel_scan_out;

    wire [3:0]    grant_valid;
    wire [7:0]    grant_queue;
    wire [23:0]   grant_position;
    wire [27:0]   grant_entry;
    wire [3:0]    flush_request;

    wire          check_enable;
    wire [2:0]    retry_limit;
    wire [7:0]    flush_quiet;
    wire [3:0]    status_clear;
    wire [3:0]    config_slot_free;
    wire [3:0]    config_slot_valid;
    wire [39:0]   config_slot_tag;
    wire [63:0]   config_slot_data;
    wire [3:0]    config_slot_pop;
    wire [3:0]    config_valid;
    wire [3:0]    config_write;
    wire [31:0]   config_index;
    wire [63:0]   config_data;

    wire [3:0]    flushing;
    wire [3:0]    entry_room;
    wire [3:0]    allocate_valid;
    wire [23:0]   allocate_position;
    wire [39:0]   head_tag;
    wire [127:0]  head_addr;
    wire [7:0]    head_queue;
    wire [11:0]   head_retry;
    wire [3:0]    skid_remove;
    wire [3:0]    skid_read_valid;
    wire [3:0]    skid_empty;
    wire [7:0]    skid_read_count;

    wire [7:0]    offer_valid;
    wire [15:0]   offer_queue;
    wire [47:0]   offer_position;
    wire [27:0]   offer_entry;
    wire [31:0]   outstanding;
    wire [15:0]   placeholder_valid;
    wire [23:0]   placeholder_position;
    wire [3:0]    reissue_valid;
    wire [3:0]    reissue_limit;
    wire [39:0]   reissue_tag;
    wire [127:0]  reissue_addr;
    wire [7:0]    reissue_queue;
    wire [11:0]   reissue_retry;
    wire [3:0]    reissue_pop;

    wire [3:0]    reserve_valid;
    wire [39:0]   reserve_tag;
    wire [23:0]   reserve_position;
    wire [3:0]    reserve_space;
    wire [3:0]    write_valid;
    wire [23:0]   write_position;
    wire [1023:0] write_data;
    wire [3:0]    queue_error;

    reg  [15:0]   verdict_hit;
    reg  [3:0]    verdict_retire;
    reg  [3:0]    verdict_kill_held;
    reg  [15:0]   verdict_queue_kill;
    reg  [95:0]   verdict_queue_position;

    // Core clock root
    clock_mux u_core_clock_mux (
        .functional_clk (core_clk),
        .test_clk       (scan_clk),
        .select         (test_mode),
        .clk_out        (clk)
    );

    // Synchronize the core reset
    reset_sync u_reset_sync (
        .clk           (clk),
        .reset_n_async (core_rst_n),
        .reset         (reset_synced)
    );

    // Distribute it with one stage per destination. The top adds a second stage to match
    // the one inside each channel, so that every core register leaves reset at one edge.
    always @(posedge clk) begin
        channel_reset <= {4{reset_synced}};
        reset_stage <= reset_synced;
        reset <= reset_stage;
    end

    // Channel 0
    read_channel u_channel0 (
        .dqa_clk               (ch0_dqa_clk),
        .dqa_rst_n             (ch0_dqa_rst_n),
        .dqa_valid             (ch0_dqa_valid),
        .dqa_data              (ch0_dqa_data),
        .dqb_clk               (ch0_dqb_clk),
        .dqb_rst_n             (ch0_dqb_rst_n),
        .dqb_valid             (ch0_dqb_valid),
        .dqb_data              (ch0_dqb_data),
        .edc_clk               (ch0_edc_clk),
        .edc_rst_n             (ch0_edc_rst_n),
        .edc_valid             (ch0_edc_valid),
        .edc_crc               (ch0_edc_crc),
        .core_clk              (clk),
        .core_reset            (channel_reset[0]),
        .grant_valid           (grant_valid[0]),
        .grant_queue           (grant_queue[1:0]),
        .grant_position        (grant_position[5:0]),
        .grant_entry           (grant_entry[6:0]),
        .flush_request         (flush_request[0]),
        .status_clear          (status_clear[0]),
        .cfg_check_enable      (check_enable),
        .cfg_flush_quiet       (flush_quiet),
        .sector_credit         (sector_credit[1:0]),
        .sector_valid          (sector_valid[0]),
        .sector_queue          (sector_queue[1:0]),
        .sector_position       (sector_position[5:0]),
        .sector_data           (sector_data[255:0]),
        .verdict_valid         (verdict_valid[0]),
        .verdict_kill          (verdict_kill[0]),
        .verdict_queue         (verdict_queue[1:0]),
        .verdict_position      (verdict_position[5:0]),
        .verdict_entry         (verdict_entry[6:0]),
        .flush_active          (flush_active[0]),
        .status_overflow       (status_overflow[2:0]),
        .status_missing_crc    (status_missing_crc[0]),
        .status_lost_alignment (status_lost_alignment[0]),
        .status_phy_reset      (status_phy_reset[2:0]),
        .status_crc_errors     (status_crc_errors[15:0]),
        .status_dropped_words  (status_dropped_words[15:0]),
        .scan_clk              (scan_clk),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[5:0]),
        .scan_out              (channel_scan_out[5:0])
    );

    // Channel 1
    read_channel u_channel1 (
        .dqa_clk               (ch1_dqa_clk),
        .dqa_rst_n             (ch1_dqa_rst_n),
        .dqa_valid             (ch1_dqa_valid),
        .dqa_data              (ch1_dqa_data),
        .dqb_clk               (ch1_dqb_clk),
        .dqb_rst_n             (ch1_dqb_rst_n),
        .dqb_valid             (ch1_dqb_valid),
        .dqb_data              (ch1_dqb_data),
        .edc_clk               (ch1_edc_clk),
        .edc_rst_n             (ch1_edc_rst_n),
        .edc_valid             (ch1_edc_valid),
        .edc_crc               (ch1_edc_crc),
        .core_clk              (clk),
        .core_reset            (channel_reset[1]),
        .grant_valid           (grant_valid[1]),
        .grant_queue           (grant_queue[3:2]),
        .grant_position        (grant_position[11:6]),
        .grant_entry           (grant_entry[13:7]),
        .flush_request         (flush_request[1]),
        .status_clear          (status_clear[1]),
        .cfg_check_enable      (check_enable),
        .cfg_flush_quiet       (flush_quiet),
        .sector_credit         (sector_credit[3:2]),
        .sector_valid          (sector_valid[1]),
        .sector_queue          (sector_queue[3:2]),
        .sector_position       (sector_position[11:6]),
        .sector_data           (sector_data[511:256]),
        .verdict_valid         (verdict_valid[1]),
        .verdict_kill          (verdict_kill[1]),
        .verdict_queue         (verdict_queue[3:2]),
        .verdict_position      (verdict_position[11:6]),
        .verdict_entry         (verdict_entry[13:7]),
        .flush_active          (flush_active[1]),
        .status_overflow       (status_overflow[5:3]),
        .status_missing_crc    (status_missing_crc[1]),
        .status_lost_alignment (status_lost_alignment[1]),
        .status_phy_reset      (status_phy_reset[5:3]),
        .status_crc_errors     (status_crc_errors[31:16]),
        .status_dropped_words  (status_dropped_words[31:16]),
        .scan_clk              (scan_clk),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[11:6]),
        .scan_out              (channel_scan_out[11:6])
    );

    // Channel 2
    read_channel u_channel2 (
        .dqa_clk               (ch2_dqa_clk),
        .dqa_rst_n             (ch2_dqa_rst_n),
        .dqa_valid             (ch2_dqa_valid),
        .dqa_data              (ch2_dqa_data),
        .dqb_clk               (ch2_dqb_clk),
        .dqb_rst_n             (ch2_dqb_rst_n),
        .dqb_valid             (ch2_dqb_valid),
        .dqb_data              (ch2_dqb_data),
        .edc_clk               (ch2_edc_clk),
        .edc_rst_n             (ch2_edc_rst_n),
        .edc_valid             (ch2_edc_valid),
        .edc_crc               (ch2_edc_crc),
        .core_clk              (clk),
        .core_reset            (channel_reset[2]),
        .grant_valid           (grant_valid[2]),
        .grant_queue           (grant_queue[5:4]),
        .grant_position        (grant_position[17:12]),
        .grant_entry           (grant_entry[20:14]),
        .flush_request         (flush_request[2]),
        .status_clear          (status_clear[2]),
        .cfg_check_enable      (check_enable),
        .cfg_flush_quiet       (flush_quiet),
        .sector_credit         (sector_credit[5:4]),
        .sector_valid          (sector_valid[2]),
        .sector_queue          (sector_queue[5:4]),
        .sector_position       (sector_position[17:12]),
        .sector_data           (sector_data[767:512]),
        .verdict_valid         (verdict_valid[2]),
        .verdict_kill          (verdict_kill[2]),
        .verdict_queue         (verdict_queue[5:4]),
        .verdict_position      (verdict_position[17:12]),
        .verdict_entry         (verdict_entry[20:14]),
        .flush_active          (flush_active[2]),
        .status_overflow       (status_overflow[8:6]),
        .status_missing_crc    (status_missing_crc[2]),
        .status_lost_alignment (status_lost_alignment[2]),
        .status_phy_reset      (status_phy_reset[8:6]),
        .status_crc_errors     (status_crc_errors[47:32]),
        .status_dropped_words  (status_dropped_words[47:32]),
        .scan_clk              (scan_clk),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[17:12]),
        .scan_out              (channel_scan_out[17:12])
    );

    // Channel 3
    read_channel u_channel3 (
        .dqa_clk               (ch3_dqa_clk),
        .dqa_rst_n             (ch3_dqa_rst_n),
        .dqa_valid             (ch3_dqa_valid),
        .dqa_data              (ch3_dqa_data),
        .dqb_clk               (ch3_dqb_clk),
        .dqb_rst_n             (ch3_dqb_rst_n),
        .dqb_valid             (ch3_dqb_valid),
        .dqb_data              (ch3_dqb_data),
        .edc_clk               (ch3_edc_clk),
        .edc_rst_n             (ch3_edc_rst_n),
        .edc_valid             (ch3_edc_valid),
        .edc_crc               (ch3_edc_crc),
        .core_clk              (clk),
        .core_reset            (channel_reset[3]),
        .grant_valid           (grant_valid[3]),
        .grant_queue           (grant_queue[7:6]),
        .grant_position        (grant_position[23:18]),
        .grant_entry           (grant_entry[27:21]),
        .flush_request         (flush_request[3]),
        .status_clear          (status_clear[3]),
        .cfg_check_enable      (check_enable),
        .cfg_flush_quiet       (flush_quiet),
        .sector_credit         (sector_credit[7:6]),
        .sector_valid          (sector_valid[3]),
        .sector_queue          (sector_queue[7:6]),
        .sector_position       (sector_position[23:18]),
        .sector_data           (sector_data[1023:768]),
        .verdict_valid         (verdict_valid[3]),
        .verdict_kill          (verdict_kill[3]),
        .verdict_queue         (verdict_queue[7:6]),
        .verdict_position      (verdict_position[23:18]),
        .verdict_entry         (verdict_entry[27:21]),
        .flush_active          (flush_active[3]),
        .status_overflow       (status_overflow[11:9]),
        .status_missing_crc    (status_missing_crc[3]),
        .status_lost_alignment (status_lost_alignment[3]),
        .status_phy_reset      (status_phy_reset[11:9]),
        .status_crc_errors     (status_crc_errors[63:48]),
        .status_dropped_words  (status_dropped_words[63:48]),
        .scan_clk              (scan_clk),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[23:18]),
        .scan_out              (channel_scan_out[23:18])
    );

    // Register each channel's flush_active before any use, because it leaves the partition
    // late in the cycle. The top then follows a flush one edge later, which the 16 cycles
    // added to the quiet time cover.
    always @(posedge clk) begin
        if (reset) begin
            flush_seen <= 4'd0;
        end else begin
            flush_seen <= flush_active;
        end
    end

    // Scan chains 24 to 27 belong to the top and are stitched after placement
    assign scan_out = {4'd0, channel_scan_out};

    // Request intake
    request_intake u_intake (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .sched_req_valid   (sched_req_valid),
        .sched_req_ready   (sched_req_ready),
        .sched_req_kind    (sched_req_kind),
        .sched_req_tag     (sched_req_tag),
        .sched_req_addr    (sched_req_addr),
        .sched_req_queue   (sched_req_queue),
        .sched_req_retry   (sched_req_retry),
        .flushing          (flushing),
        .entry_room        (entry_room),
        .reserve_space     (reserve_space),
        .reserve_position  (reserve_position),
        .reserve_valid     (reserve_valid),
        .reserve_tag       (reserve_tag),
        .allocate_valid    (allocate_valid),
        .allocate_position (allocate_position),
        .head_tag          (head_tag),
        .head_addr         (head_addr),
        .head_queue        (head_queue),
        .head_retry        (head_retry),
        .skid_remove       (skid_remove),
        .skid_read_valid   (skid_read_valid),
        .skid_empty        (skid_empty),
        .skid_read_count   (skid_read_count),
        .config_slot_free  (config_slot_free),
        .config_valid      (config_valid),
        .config_write      (config_write),
        .config_index      (config_index),
        .config_data       (config_data)
    );

    // Configuration registers
    config_registers u_config (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .packet_valid          (config_valid),
        .packet_write          (config_write),
        .packet_index          (config_index),
        .packet_data           (config_data),
        .packet_tag            (head_tag),
        .slot_free             (config_slot_free),
        .slot_valid            (config_slot_valid),
        .slot_tag              (config_slot_tag),
        .slot_data             (config_slot_data),
        .slot_pop              (config_slot_pop),
        .queue_error           (queue_error),
        .unsolicited_sector    (flush_request),
        .flushing              (flushing),
        .status_overflow       (status_overflow),
        .status_missing_crc    (status_missing_crc),
        .status_lost_alignment (status_lost_alignment),
        .status_phy_reset      (status_phy_reset),
        .status_crc_errors     (status_crc_errors),
        .status_dropped_words  (status_dropped_words),
        .check_enable          (check_enable),
        .retry_limit           (retry_limit),
        .flush_quiet           (flush_quiet),
        .status_clear          (status_clear)
    );

    // Scoreboard for channel 0
    retry_scoreboard u_scoreboard0 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .retry_limit         (retry_limit),
        .allocate_valid      (allocate_valid[0]),
        .allocate_tag        (head_tag[9:0]),
        .allocate_addr       (head_addr[31:0]),
        .allocate_retry      (head_retry[2:0]),
        .allocate_queue      (head_queue[1:0]),
        .allocate_position   (allocate_position[5:0]),
        .entry_room          (entry_room[0]),
        .next_valid          (offer_valid[1:0]),
        .next_queue          (offer_queue[3:0]),
        .next_position       (offer_position[11:0]),
        .next_entry          (offer_entry[6:0]),
        .grant_valid         (grant_valid[0]),
        .verdict_valid       (verdict_retire[0]),
        .verdict_kill        (verdict_kill_held[0]),
        .flush_active        (flush_seen[0]),
        .flush_request       (flush_request[0]),
        .flushing            (flushing[0]),
        .outstanding         (outstanding[7:0]),
        .skid_read_valid     (skid_read_valid[0]),
        .skid_empty          (skid_empty[0]),
        .skid_read_count     (skid_read_count[1:0]),
        .skid_tag            (head_tag[9:0]),
        .skid_addr           (head_addr[31:0]),
        .skid_retry          (head_retry[2:0]),
        .skid_queue          (head_queue[1:0]),
        .skid_remove         (skid_remove[0]),
        .placeholder_valid   (placeholder_valid[3:0]),
        .placeholder_position(placeholder_position[5:0]),
        .reissue_valid       (reissue_valid[0]),
        .reissue_limit       (reissue_limit[0]),
        .reissue_tag         (reissue_tag[9:0]),
        .reissue_addr        (reissue_addr[31:0]),
        .reissue_queue       (reissue_queue[1:0]),
        .reissue_retry       (reissue_retry[2:0]),
        .reissue_pop         (reissue_pop[0])
    );

    // Scoreboard for channel 1
    retry_scoreboard u_scoreboard1 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .retry_limit         (retry_limit),
        .allocate_valid      (allocate_valid[1]),
        .allocate_tag        (head_tag[19:10]),
        .allocate_addr       (head_addr[63:32]),
        .allocate_retry      (head_retry[5:3]),
        .allocate_queue      (head_queue[3:2]),
        .allocate_position   (allocate_position[11:6]),
        .entry_room          (entry_room[1]),
        .next_valid          (offer_valid[3:2]),
        .next_queue          (offer_queue[7:4]),
        .next_position       (offer_position[23:12]),
        .next_entry          (offer_entry[13:7]),
        .grant_valid         (grant_valid[1]),
        .verdict_valid       (verdict_retire[1]),
        .verdict_kill        (verdict_kill_held[1]),
        .flush_active        (flush_seen[1]),
        .flush_request       (flush_request[1]),
        .flushing            (flushing[1]),
        .outstanding         (outstanding[15:8]),
        .skid_read_valid     (skid_read_valid[1]),
        .skid_empty          (skid_empty[1]),
        .skid_read_count     (skid_read_count[3:2]),
        .skid_tag            (head_tag[19:10]),
        .skid_addr           (head_addr[63:32]),
        .skid_retry          (head_retry[5:3]),
        .skid_queue          (head_queue[3:2]),
        .skid_remove         (skid_remove[1]),
        .placeholder_valid   (placeholder_valid[7:4]),
        .placeholder_position(placeholder_position[11:6]),
        .reissue_valid       (reissue_valid[1]),
        .reissue_limit       (reissue_limit[1]),
        .reissue_tag         (reissue_tag[19:10]),
        .reissue_addr        (reissue_addr[63:32]),
        .reissue_queue       (reissue_queue[3:2]),
        .reissue_retry       (reissue_retry[5:3]),
        .reissue_pop         (reissue_pop[1])
    );

    // Scoreboard for channel 2
    retry_scoreboard u_scoreboard2 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .retry_limit         (retry_limit),
        .allocate_valid      (allocate_valid[2]),
        .allocate_tag        (head_tag[29:20]),
        .allocate_addr       (head_addr[95:64]),
        .allocate_retry      (head_retry[8:6]),
        .allocate_queue      (head_queue[5:4]),
        .allocate_position   (allocate_position[17:12]),
        .entry_room          (entry_room[2]),
        .next_valid          (offer_valid[5:4]),
        .next_queue          (offer_queue[11:8]),
        .next_position       (offer_position[35:24]),
        .next_entry          (offer_entry[20:14]),
        .grant_valid         (grant_valid[2]),
        .verdict_valid       (verdict_retire[2]),
        .verdict_kill        (verdict_kill_held[2]),
        .flush_active        (flush_seen[2]),
        .flush_request       (flush_request[2]),
        .flushing            (flushing[2]),
        .outstanding         (outstanding[23:16]),
        .skid_read_valid     (skid_read_valid[2]),
        .skid_empty          (skid_empty[2]),
        .skid_read_count     (skid_read_count[5:4]),
        .skid_tag            (head_tag[29:20]),
        .skid_addr           (head_addr[95:64]),
        .skid_retry          (head_retry[8:6]),
        .skid_queue          (head_queue[5:4]),
        .skid_remove         (skid_remove[2]),
        .placeholder_valid   (placeholder_valid[11:8]),
        .placeholder_position(placeholder_position[17:12]),
        .reissue_valid       (reissue_valid[2]),
        .reissue_limit       (reissue_limit[2]),
        .reissue_tag         (reissue_tag[29:20]),
        .reissue_addr        (reissue_addr[95:64]),
        .reissue_queue       (reissue_queue[5:4]),
        .reissue_retry       (reissue_retry[8:6]),
        .reissue_pop         (reissue_pop[2])
    );

    // Scoreboard for channel 3
    retry_scoreboard u_scoreboard3 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .retry_limit         (retry_limit),
        .allocate_valid      (allocate_valid[3]),
        .allocate_tag        (head_tag[39:30]),
        .allocate_addr       (head_addr[127:96]),
        .allocate_retry      (head_retry[11:9]),
        .allocate_queue      (head_queue[7:6]),
        .allocate_position   (allocate_position[23:18]),
        .entry_room          (entry_room[3]),
        .next_valid          (offer_valid[7:6]),
        .next_queue          (offer_queue[15:12]),
        .next_position       (offer_position[47:36]),
        .next_entry          (offer_entry[27:21]),
        .grant_valid         (grant_valid[3]),
        .verdict_valid       (verdict_retire[3]),
        .verdict_kill        (verdict_kill_held[3]),
        .flush_active        (flush_seen[3]),
        .flush_request       (flush_request[3]),
        .flushing            (flushing[3]),
        .outstanding         (outstanding[31:24]),
        .skid_read_valid     (skid_read_valid[3]),
        .skid_empty          (skid_empty[3]),
        .skid_read_count     (skid_read_count[7:6]),
        .skid_tag            (head_tag[39:30]),
        .skid_addr           (head_addr[127:96]),
        .skid_retry          (head_retry[11:9]),
        .skid_queue          (head_queue[7:6]),
        .skid_remove         (skid_remove[3]),
        .placeholder_valid   (placeholder_valid[15:12]),
        .placeholder_position(placeholder_position[23:18]),
        .reissue_valid       (reissue_valid[3]),
        .reissue_limit       (reissue_limit[3]),
        .reissue_tag         (reissue_tag[39:30]),
        .reissue_addr        (reissue_addr[127:96]),
        .reissue_queue       (reissue_queue[7:6]),
        .reissue_retry       (reissue_retry[11:9]),
        .reissue_pop         (reissue_pop[3])
    );

    // Grant arbiter
    grant_arbiter u_grant (
        .clk            (clk),
        .reset          (reset),
        .sector_credit  (sector_credit),
        .offer_valid    (offer_valid),
        .offer_queue    (offer_queue),
        .offer_position (offer_position),
        .offer_entry    (offer_entry),
        .flushing       (flushing),
        .outstanding    (outstanding),
        .grant_valid    (grant_valid),
        .grant_queue    (grant_queue),
        .grant_position (grant_position),
        .grant_entry    (grant_entry),
        .flush_request  (flush_request)
    );

    // Response arbiter
    response_arbiter u_response (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .reissue_valid     (reissue_valid),
        .reissue_limit     (reissue_limit),
        .reissue_tag       (reissue_tag),
        .reissue_addr      (reissue_addr),
        .reissue_queue     (reissue_queue),
        .reissue_retry     (reissue_retry),
        .reissue_pop       (reissue_pop),
        .config_valid      (config_slot_valid),
        .config_tag        (config_slot_tag),
        .config_data       (config_slot_data),
        .config_pop        (config_slot_pop),
        .sched_rsp_valid   (sched_rsp_valid),
        .sched_rsp_ready   (sched_rsp_ready),
        .sched_rsp_kind    (sched_rsp_kind),
        .sched_rsp_channel (sched_rsp_channel),
        .sched_rsp_tag     (sched_rsp_tag),
        .sched_rsp_addr    (sched_rsp_addr),
        .sched_rsp_queue   (sched_rsp_queue),
        .sched_rsp_retry   (sched_rsp_retry)
    );

    // Return crossbar
    return_crossbar u_crossbar (
        .clk             (clk),
        .reset           (reset),
        .sector_valid    (sector_valid),
        .sector_queue    (sector_queue),
        .sector_position (sector_position),
        .sector_data     (sector_data),
        .write_valid     (write_valid),
        .write_position  (write_position),
        .write_data      (write_data)
    );

    // Top verdict registers, edge R+5. Each queue gets its own copy of the kill and position
    // bits, because every queue compares them against all 64 of its positions.
    genvar channel;
    genvar queue;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : verdicts
            always @(posedge clk) begin
                if (reset) begin
                    verdict_retire[channel] <= 1'b0;
                end else begin
                    verdict_retire[channel] <= verdict_valid[channel];
                end
            end

            always @(posedge clk) begin
                if (verdict_valid[channel]) begin
                    verdict_kill_held[channel] <= verdict_kill[channel];
                end
            end

            for (queue = 0; queue < 4; queue = queue + 1) begin : queues
                wire hit = verdict_valid[channel] & (verdict_queue[2*channel +: 2] == queue);

                always @(posedge clk) begin
                    if (reset) begin
                        verdict_hit[4*queue+channel] <= 1'b0;
                    end else begin
                        verdict_hit[4*queue+channel] <= hit;
                    end
                end

                // Reset these as well, so that a queue never compares against unknown positions
                always @(posedge clk) begin
                    if (reset) begin
                        verdict_queue_kill[4*queue+channel] <= 1'b0;
                        verdict_queue_position[24*queue+6*channel +: 6] <= 6'd0;
                    end else if (hit) begin
                        verdict_queue_kill[4*queue+channel] <= verdict_kill[channel];
                        verdict_queue_position[24*queue+6*channel +: 6] <= verdict_position[6*channel +: 6];
                    end
                end
            end
        end
    endgenerate

    // Consumer queue 0
    consumer_queue u_queue0 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .reserve_valid       (reserve_valid[0]),
        .reserve_tag         (reserve_tag[9:0]),
        .reserve_position    (reserve_position[5:0]),
        .reserve_space       (reserve_space[0]),
        .write_valid         (write_valid[0]),
        .write_position      (write_position[5:0]),
        .write_data          (write_data[255:0]),
        .verdict_valid       (verdict_hit[3:0]),
        .verdict_kill        (verdict_queue_kill[3:0]),
        .verdict_position    (verdict_queue_position[23:0]),
        .placeholder_valid   ({placeholder_valid[12], placeholder_valid[8], placeholder_valid[4], placeholder_valid[0]}),
        .placeholder_position(placeholder_position),
        .cons_valid          (cons_valid[0]),
        .cons_ready          (cons_ready[0]),
        .cons_data           (cons_data[255:0]),
        .cons_tag            (cons_tag[9:0]),
        .cons_poison         (cons_poison[0]),
        .verdict_error       (queue_error[0])
    );

    // Consumer queue 1
    consumer_queue u_queue1 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .reserve_valid       (reserve_valid[1]),
        .reserve_tag         (reserve_tag[19:10]),
        .reserve_position    (reserve_position[11:6]),
        .reserve_space       (reserve_space[1]),
        .write_valid         (write_valid[1]),
        .write_position      (write_position[11:6]),
        .write_data          (write_data[511:256]),
        .verdict_valid       (verdict_hit[7:4]),
        .verdict_kill        (verdict_queue_kill[7:4]),
        .verdict_position    (verdict_queue_position[47:24]),
        .placeholder_valid   ({placeholder_valid[13], placeholder_valid[9], placeholder_valid[5], placeholder_valid[1]}),
        .placeholder_position(placeholder_position),
        .cons_valid          (cons_valid[1]),
        .cons_ready          (cons_ready[1]),
        .cons_data           (cons_data[511:256]),
        .cons_tag            (cons_tag[19:10]),
        .cons_poison         (cons_poison[1]),
        .verdict_error       (queue_error[1])
    );

    // Consumer queue 2
    consumer_queue u_queue2 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .reserve_valid       (reserve_valid[2]),
        .reserve_tag         (reserve_tag[29:20]),
        .reserve_position    (reserve_position[17:12]),
        .reserve_space       (reserve_space[2]),
        .write_valid         (write_valid[2]),
        .write_position      (write_position[17:12]),
        .write_data          (write_data[767:512]),
        .verdict_valid       (verdict_hit[11:8]),
        .verdict_kill        (verdict_queue_kill[11:8]),
        .verdict_position    (verdict_queue_position[71:48]),
        .placeholder_valid   ({placeholder_valid[14], placeholder_valid[10], placeholder_valid[6], placeholder_valid[2]}),
        .placeholder_position(placeholder_position),
        .cons_valid          (cons_valid[2]),
        .cons_ready          (cons_ready[2]),
        .cons_data           (cons_data[767:512]),
        .cons_tag            (cons_tag[29:20]),
        .cons_poison         (cons_poison[2]),
        .verdict_error       (queue_error[2])
    );

    // Consumer queue 3
    consumer_queue u_queue3 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .reserve_valid       (reserve_valid[3]),
        .reserve_tag         (reserve_tag[39:30]),
        .reserve_position    (reserve_position[23:18]),
        .reserve_space       (reserve_space[3]),
        .write_valid         (write_valid[3]),
        .write_position      (write_position[23:18]),
        .write_data          (write_data[1023:768]),
        .verdict_valid       (verdict_hit[15:12]),
        .verdict_kill        (verdict_queue_kill[15:12]),
        .verdict_position    (verdict_queue_position[95:72]),
        .placeholder_valid   ({placeholder_valid[15], placeholder_valid[11], placeholder_valid[7], placeholder_valid[3]}),
        .placeholder_position(placeholder_position),
        .cons_valid          (cons_valid[3]),
        .cons_ready          (cons_ready[3]),
        .cons_data           (cons_data[1023:768]),
        .cons_tag            (cons_tag[39:30]),
        .cons_poison         (cons_poison[3]),
        .verdict_error       (queue_error[3])
    );

endmodule
