// Forktail top-level testbench
`timescale 1ns / 1ps

`ifndef FORKTAIL_REFERENCE_MODEL_SV
`include "reference_model.sv"
`endif

module forktail_tb;

  import forktail_reference::*;

  localparam int INJECT_BY_RATE = 0;
  localparam int INJECT_BAD = 1;
  localparam int INJECT_GOOD = 2;

  localparam int CRC_EARLY = 0;
  localparam int CRC_NORMAL = 1;
  localparam int CRC_LATE = 2;

  localparam int CRC_POLICY_NORMAL = 0;
  localparam int CRC_POLICY_MIXED = 1;
  localparam int CRC_POLICY_LATE = 2;
  localparam int CRC_POLICY_EARLY = 3;
  localparam int CRC_POLICY_LEAD = 4;

  // Keep CRCs 0.1 ns inside the 4 ns limit, so that edge rounding never breaks it
  localparam real CRC_WINDOW_NS = 3.9;
  localparam int BYTES_PER_SECTOR = 32;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Plans keep 2 ps more than the 5-cycle spacing, so that rounding the recovered clocks' edges to the
  // picosecond never breaks it. In test mode every word leaves on a scan_clk edge, which needs no rounding.
  localparam int SPACING_CYCLES = 5;
  localparam real SPACING_GUARD_NS = 0.002;
  localparam int SPACING_SLACK_CYCLES = 16;
  localparam int STREAM_LENGTH = 12;
  localparam int BUFFER_DEPTH = 12;

  class request_item;
    bit is_config;
    bit config_write;
    int config_index;
    int config_value;
    bit config_done;
    longint done_cycle;
    int tag;
    logic [31:0] address;
    int queue;
    int retry;
    int inject;
    int lane;
    longint accept_cycle;
  endclass

  class phy_sector;
    logic [255:0] data;
    logic [15:0] crc;
    real due;
    real launch_a;
    real launch_b;
    real launch_crc;
    int crc_mode;
    real crc_lag;
    bit faulty;
    int channel;
    int queue;
  endclass

  class phy_word;
    phy_sector sector;
    real due;
    real planned;
    logic [127:0] data;
  endclass

  class phy_crc;
    phy_sector sector;
    logic [15:0] value;
    real due;
  endclass

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic phy_clock [3][4] = '{default: '{default: 1'b0}};
  logic dqa_rst_n [4] = '{default: 1'b0};
  logic dqb_rst_n [4] = '{default: 1'b0};
  logic edc_rst_n [4] = '{default: 1'b0};
  logic dqa_valid [4] = '{default: 1'b0};
  logic dqb_valid [4] = '{default: 1'b0};
  logic [127:0] dqa_data [4] = '{default: '0};
  logic [127:0] dqb_data [4] = '{default: '0};
  logic [1:0] edc_valid [4] = '{default: 2'b00};
  logic [31:0] edc_crc [4] = '{default: '0};
  logic [3:0] sched_req_valid = '0;
  logic [3:0] sched_req_ready;
  logic [3:0] sched_req_kind = '0;
  logic [39:0] sched_req_tag = '0;
  logic [127:0] sched_req_addr = '0;
  logic [7:0] sched_req_queue = '0;
  logic [11:0] sched_req_retry = '0;
  logic sched_rsp_valid;
  logic sched_rsp_ready = 1'b0;
  logic [1:0] sched_rsp_kind;
  logic [1:0] sched_rsp_channel;
  logic [9:0] sched_rsp_tag;
  logic [31:0] sched_rsp_addr;
  logic [1:0] sched_rsp_queue;
  logic [2:0] sched_rsp_retry;
  logic [3:0] cons_valid;
  logic [3:0] cons_ready = '0;
  logic [1023:0] cons_data;
  logic [39:0] cons_tag;
  logic [3:0] cons_poison;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  forktail dut (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .ch0_dqa_clk      (phy_clock[0][0]),
      .ch0_dqa_rst_n    (dqa_rst_n[0]),
      .ch0_dqa_valid    (dqa_valid[0]),
      .ch0_dqa_data     (dqa_data[0]),
      .ch0_dqb_clk      (phy_clock[1][0]),
      .ch0_dqb_rst_n    (dqb_rst_n[0]),
      .ch0_dqb_valid    (dqb_valid[0]),
      .ch0_dqb_data     (dqb_data[0]),
      .ch0_edc_clk      (phy_clock[2][0]),
      .ch0_edc_rst_n    (edc_rst_n[0]),
      .ch0_edc_valid    (edc_valid[0]),
      .ch0_edc_crc      (edc_crc[0]),
      .ch1_dqa_clk      (phy_clock[0][1]),
      .ch1_dqa_rst_n    (dqa_rst_n[1]),
      .ch1_dqa_valid    (dqa_valid[1]),
      .ch1_dqa_data     (dqa_data[1]),
      .ch1_dqb_clk      (phy_clock[1][1]),
      .ch1_dqb_rst_n    (dqb_rst_n[1]),
      .ch1_dqb_valid    (dqb_valid[1]),
      .ch1_dqb_data     (dqb_data[1]),
      .ch1_edc_clk      (phy_clock[2][1]),
      .ch1_edc_rst_n    (edc_rst_n[1]),
      .ch1_edc_valid    (edc_valid[1]),
      .ch1_edc_crc      (edc_crc[1]),
      .ch2_dqa_clk      (phy_clock[0][2]),
      .ch2_dqa_rst_n    (dqa_rst_n[2]),
      .ch2_dqa_valid    (dqa_valid[2]),
      .ch2_dqa_data     (dqa_data[2]),
      .ch2_dqb_clk      (phy_clock[1][2]),
      .ch2_dqb_rst_n    (dqb_rst_n[2]),
      .ch2_dqb_valid    (dqb_valid[2]),
      .ch2_dqb_data     (dqb_data[2]),
      .ch2_edc_clk      (phy_clock[2][2]),
      .ch2_edc_rst_n    (edc_rst_n[2]),
      .ch2_edc_valid    (edc_valid[2]),
      .ch2_edc_crc      (edc_crc[2]),
      .ch3_dqa_clk      (phy_clock[0][3]),
      .ch3_dqa_rst_n    (dqa_rst_n[3]),
      .ch3_dqa_valid    (dqa_valid[3]),
      .ch3_dqa_data     (dqa_data[3]),
      .ch3_dqb_clk      (phy_clock[1][3]),
      .ch3_dqb_rst_n    (dqb_rst_n[3]),
      .ch3_dqb_valid    (dqb_valid[3]),
      .ch3_dqb_data     (dqb_data[3]),
      .ch3_edc_clk      (phy_clock[2][3]),
      .ch3_edc_rst_n    (edc_rst_n[3]),
      .ch3_edc_valid    (edc_valid[3]),
      .ch3_edc_crc      (edc_crc[3]),
      .sched_req_valid  (sched_req_valid),
      .sched_req_ready  (sched_req_ready),
      .sched_req_kind   (sched_req_kind),
      .sched_req_tag    (sched_req_tag),
      .sched_req_addr   (sched_req_addr),
      .sched_req_queue  (sched_req_queue),
      .sched_req_retry  (sched_req_retry),
      .sched_rsp_valid  (sched_rsp_valid),
      .sched_rsp_ready  (sched_rsp_ready),
      .sched_rsp_kind   (sched_rsp_kind),
      .sched_rsp_channel(sched_rsp_channel),
      .sched_rsp_tag    (sched_rsp_tag),
      .sched_rsp_addr   (sched_rsp_addr),
      .sched_rsp_queue  (sched_rsp_queue),
      .sched_rsp_retry  (sched_rsp_retry),
      .cons_valid       (cons_valid),
      .cons_ready       (cons_ready),
      .cons_data        (cons_data),
      .cons_tag         (cons_tag),
      .cons_poison      (cons_poison),
      .scan_clk         (scan_clk),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real core_period = 1.0;
  int read_latency = 40;
  int channel_latency [4] = '{default: 40};
  int next_latency [4] = '{default: 0};
  longint run_cycles = 0;
  longint cycle_limit = 0;
  bit clocks_ready = 1'b0;
  longint cycle = 0;
  int error_count = 0;
  int trace_channel = -1;
  int bench_minimum = 0;

  reference_model model;
  random_source traffic_random;
  random_source port_random;
  random_source phy_random;
  random_source idle_random;

  // Recovered clocks by domain (dqa, dqb, edc)
  real clock_phase [3][4];
  real clock_offset [3][4];
  real clock_walk [3][4];
  int clock_walk_edges = 2000;
  real lane_skew [2][4];
  bit drifting = 1'b0;
  bit scan_clocking = 1'b0;

  // Device state
  phy_word lane_words [2][4][$];
  phy_crc crc_words [4][$];
  int crc_policy [4] = '{default: CRC_POLICY_NORMAL};
  real crc_late_lag [4] = '{default: CRC_WINDOW_NS};
  bit timing_exempt [4] = '{default: 1'b0};
  int drop_half [2][4] = '{default: '{default: 0}};
  int extra_half [2][4] = '{default: '{default: 0}};
  int drop_crc [4] = '{default: 0};
  int extra_crc [4] = '{default: 0};
  int duplicate_left [4] = '{default: 0};
  int duplicate_span [4] = '{default: 0};
  phy_word duplicate_anchor [4];
  int bad_crcs_sent [4] = '{default: 0};
  int words_sent [4] = '{default: 0};
  // EDC words since the last core reset ended, which match the writer's pointer when no word comes near the reset
  int edc_words [4] = '{default: 0};
  phy_sector sector_of_attempt [int];
  int single_high_percent = 0;

  // Coming edges of the dq clocks and the last planned launch of each lane
  real fall_times [2][4][$];
  int fall_edges [2][4];
  real lane_planned [2][4] = '{default: '{default: -1.0}};
  real memo_time [4] = '{default: -1.0};
  real memo_due [4];
  real memo_later [4];

  // First word of each lane from a given time on, by domain (dqa, dqb, edc) and channel
  real launch_watch_from = -1.0;
  real first_launch [3][4] = '{default: '{default: -1.0}};

  // Sector spacing at one queue, by queue and channel
  bit spacing = 1'b1;
  real planned_later [4][4][$];
  real later_half_seen [4][4] = '{default: '{default: -1.0}};
  int flush_quiet = 128;
  int slack_cycles = SPACING_SLACK_CYCLES;
  int held_returns = 0;
  real longest_hold = 0.0;
  real closest_gap = -1.0;
  bit spacing_checked = 1'b1;
  int spacing_breaks = 0;

  // Scheduler state
  request_item lane_pending [4][$];
  request_item lane_offer [4];
  request_item config_waiting [4][$];
  request_item deferred_reissues [$];
  bit defer_reissues = 1'b0;
  int waiting_queue [4] = '{default: -1};
  longint waiting_since [4] = '{default: 0};
  int traffic_rate [4] = '{default: 0};
  int traffic_queue [4] = '{default: -1};
  int traffic_left [4] = '{default: 0};
  int traffic_period [4] = '{default: 1};
  int traffic_phase [4] = '{default: 0};
  int bad_percent [4] = '{default: 0};
  int inject_pattern [4][$];
  int always_bad_percent = 0;
  bit always_bad_tag [TAG_COUNT] = '{default: 1'b0};
  bit one_lane_per_queue = 1'b1;
  bit allow_kill_run = 1'b0;
  int bad_run [4] = '{default: 0};
  bit clean_needed [4] = '{default: 1'b0};
  int config_tag = 0;
  read_attempt last_accepted [4];
  int queue_pattern [4][$];
  int pattern_step [4] = '{default: 0};

  // Consumer and response ports
  int consumer_percent [4] = '{default: 100};
  bit consumer_hold [4] = '{default: 1'b0};
  int consumer_stall [4] = '{default: 0};
  int stall_per_mille = 0;
  int response_percent = 100;
  bit response_hold = 1'b0;
  int response_stall = 0;
  int response_stall_per_mille = 0;

  // Monitor state
  int diagnosis_channel = -1;
  string diagnosis_problem = "";
  bit checks_armed = 1'b0;
  bit core_reset_seen = 1'b0;
  longint core_reset_fall = 0;
  bit reset_window = 1'b0;
  longint ignore_outputs_until = -1;
  int phy_reset_low [4] = '{default: 0};
  int phy_release_age [4] = '{default: 1000};
  bit flush_armed [4] = '{default: 1'b0};
  longint flush_arm_cycle [4] = '{default: 0};
  longint flush_end_cycle [4] = '{default: 0};
  int flush_low_length [4] = '{default: 0};
  int ready_low_run [4] = '{default: 0};
  int ready_low_cycles [4] = '{default: 0};
  int pop_lane_log [$];
  bit log_pop_lanes = 1'b0;
  int log_pop_queue = 0;
  longint log_pop_from = 0;
  int pops_total = 0;
  longint last_activity = 0;
  int responses_total = 0;
  longint reset_ready_delay = 0;

  // Queue meet state, by channel
  bit meet_calibrating = 1'b0;
  bit meet_watch = 1'b0;
  int meet_baseline [4] = '{default: -1};
  int meet_late [4] = '{default: 0};
  int first_late_channel = -1;
  string first_late_story = "";
  longint meet_stop_cycle [4] = '{default: -1};
  int first_stop_channel = -1;
  longint window_start = -1;
  longint window_end = -1;
  int window_pops [4] = '{default: 0};
  int window_accepts [4] = '{default: 0};

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $error("%s", message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Pick between two texts as strings, since a conditional on two literals pads the shorter one
  function automatic string choose(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic real larger(input real first, input real second);
    return (first > second) ? first : second;
  endfunction

  // Clocks

  function automatic real half_period(input int domain, input int channel, input int edges);
    real nominal;
    real position;
    real shape;
    nominal = (domain == 2) ? 2.0 : 1.0;
    position = real'(edges % clock_walk_edges) / real'(clock_walk_edges);
    if (position < 0.25) begin
      shape = 4.0 * position;
    end else if (position < 0.75) begin
      shape = 2.0 - 4.0 * position;
    end else begin
      shape = 4.0 * position - 4.0;
    end
    return nominal * (1.0 + clock_offset[domain][channel] + clock_walk[domain][channel] * shape) / 2.0;
  endfunction

  initial begin : core_clock_generator
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : scan_clock_generator
    wait (clocks_ready);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Accumulate edge times as reals, so that rounding to the time precision never turns into drift
  for (genvar domain = 0; domain < 3; domain++) begin : g_phy_domain
    for (genvar channel = 0; channel < 4; channel++) begin : g_phy_clock
      initial begin
        real edge_time;
        int edges;
        edges = 0;
        wait (clocks_ready);
        edge_time = clock_phase[domain][channel];
        while (!scan_clocking) begin
          if (edge_time > $realtime) #(edge_time - $realtime);
          phy_clock[domain][channel] = 1'b1;
          edge_time += half_period(domain, channel, edges);
          if (edge_time > $realtime) #(edge_time - $realtime);
          phy_clock[domain][channel] = 1'b0;
          edge_time += half_period(domain, channel, edges);
          edges++;
        end
      end
    end
  end

  // Device model

  function automatic logic [127:0] idle_pattern();
    return {idle_random.next(), idle_random.next()};
  endfunction

  function automatic void timing_error(input int channel, input string message);
    if (!timing_exempt[channel]) begin
      fail($sformatf("bench PHY model broke the PHY timing rules on channel %0d: %s", channel, message));
    end
  endfunction

  function automatic void check_sector_timing(input int channel, input phy_sector sector);
    real later;
    if (sector.faulty || sector.launch_a < 0.0 || sector.launch_b < 0.0) begin
      return;
    end
    later = larger(sector.launch_a, sector.launch_b);
    if (sector.launch_a - sector.launch_b > 2.0 || sector.launch_b - sector.launch_a > 2.0) begin
      timing_error(channel, $sformatf("halves %0.3f ns apart", sector.launch_a - sector.launch_b));
    end
    if (sector.launch_crc >= 0.0 && (sector.launch_crc - later > 4.0 || later - sector.launch_crc > 4.0)) begin
      timing_error(channel, $sformatf("CRC %0.3f ns from the later half", sector.launch_crc - later));
    end
  endfunction

  // Check the later half of a sector against the last one that each other channel sent for its queue
  function automatic void check_spacing(input phy_sector sector);
    real later;
    real gap;
    later = larger(sector.launch_a, sector.launch_b);
    for (int other = 0; other < 4; other++) begin
      if (other == sector.channel || later_half_seen[sector.queue][other] < 0.0) begin
        continue;
      end
      gap = later - later_half_seen[sector.queue][other];
      closest_gap = (closest_gap < 0.0 || gap < closest_gap) ? gap : closest_gap;
      if (gap < real'(SPACING_CYCLES) * core_period - 0.0005) begin
        if (!spacing_checked) begin
          spacing_breaks++;
          continue;
        end
        fail($sformatf("bench broke the queue spacing: queue %0d sectors of channels %0d and %0d %0.3f ns apart",
                       sector.queue, other, sector.channel, gap));
      end
    end
    later_half_seen[sector.queue][sector.channel] = later;
  endfunction

  // Return slots

  // Round to the picosecond, as the simulator places each clock edge
  function automatic real on_time_grid(input real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Falling edge at which a lane launches a word due at the given time, behind a word launched at after. The
  // table of coming edges adds half periods in the order of the clock generators, so that it follows a drifting
  // clock to the picosecond.
  function automatic real launch_edge(input int lane, input int channel, input real due, input real after);
    real start;
    real fall;
    int low;
    int high;
    int middle;
    start = larger(due - 0.000001, after + 0.01);
    if (scan_clocking) begin
      return SCAN_PERIOD_NS * $ceil(start / SCAN_PERIOD_NS);
    end

    // Drop past edges and add coming ones
    while (fall_times[lane][channel].size() > 1 && fall_times[lane][channel][1] < $realtime - 2.0) begin
      void'(fall_times[lane][channel].pop_front());
    end
    fall = fall_times[lane][channel][fall_times[lane][channel].size() - 1];
    while (on_time_grid(fall) < start) begin
      fall += half_period(lane, channel, fall_edges[lane][channel]);
      fall_edges[lane][channel]++;
      fall += half_period(lane, channel, fall_edges[lane][channel]);
      fall_times[lane][channel].push_back(fall);
    end

    // Find the first edge at or after the start
    low = 0;
    high = fall_times[lane][channel].size() - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (on_time_grid(fall_times[lane][channel][middle]) < start) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return on_time_grid(fall_times[lane][channel][low]);
  endfunction

  // Later half of a sector due at the given time, after the words already queued on the channel's lanes
  function automatic real later_half_at(input int channel, input real due);
    real after;
    real later;
    later = 0.0;
    for (int lane = 0; lane < 2; lane++) begin
      after = lane_planned[lane][channel];
      if (extra_half[lane][channel] > 0) begin
        after = launch_edge(lane, channel, due + lane_skew[lane][channel], after);
      end
      later = larger(later, launch_edge(lane, channel, due + lane_skew[lane][channel], after));
    end
    return later;
  endfunction

  // Earliest due time, from the given one on, whose later half lies at least 5 core cycles from the sectors
  // that the other channels are to send for the queue
  function automatic real spaced_due(input int channel, input int queue, input real due, output real later);
    real gap;
    real target;
    real candidate;
    real earliest;
    real period;
    gap = real'(SPACING_CYCLES) * core_period + (scan_clocking ? 0.0 : SPACING_GUARD_NS);
    period = scan_clocking ? SCAN_PERIOD_NS : 1.0;
    for (int step = 0; step < 100; step++) begin
      // Reuse the later half of the nominal due time, which the lane asks for once for each queue
      if (step == 0 && memo_time[channel] == $realtime && memo_due[channel] == due) begin
        later = memo_later[channel];
      end else begin
        later = later_half_at(channel, due);
      end
      if (step == 0) begin
        memo_time[channel] = $realtime;
        memo_due[channel] = due;
        memo_later[channel] = later;
      end
      if (!spacing) begin
        return due;
      end
      target = -1.0;
      for (int other = 0; other < 4; other++) begin
        if (other == channel) begin
          continue;
        end
        foreach (planned_later[queue][other][index]) begin
          if (later > planned_later[queue][other][index] - gap + 0.000001 &&
              later < planned_later[queue][other][index] + gap - 0.000001) begin
            target = larger(target, planned_later[queue][other][index] + gap);
          end
        end
      end
      if (target < 0.0) begin
        return due;
      end

      // Move to the earliest due time at which either half leaves at or after the target. A word due just
      // after the edge before the launch edge still leaves at it, and the recovered clocks drift by under 1%.
      earliest = -1.0;
      for (int lane = 0; lane < 2; lane++) begin
        candidate = launch_edge(lane, channel, target, -1.0) - lane_skew[lane][channel] - 0.99 * period;
        earliest = (earliest < 0.0 || candidate < earliest) ? candidate : earliest;
      end
      due = larger(due + 0.000001, earliest);
    end
    fail($sformatf("no return slot for a sector of channel %0d into queue %0d", channel, queue));
    return due;
  endfunction

  function automatic void plan_return(input int channel, input int queue, input real later);
    real oldest;
    oldest = $realtime - 2.0 * real'(SPACING_CYCLES) * core_period;
    for (int each_queue = 0; each_queue < 4; each_queue++) begin
      for (int each_channel = 0; each_channel < 4; each_channel++) begin
        while (planned_later[each_queue][each_channel].size() != 0 &&
               planned_later[each_queue][each_channel][0] < oldest) begin
          void'(planned_later[each_queue][each_channel].pop_front());
        end
      end
    end
    planned_later[queue][channel].push_back(later);
  endfunction

  // Queue a word on a lane at the edge that will launch it
  function automatic void lane_push(input int lane, input int channel, input phy_word word);
    word.planned = launch_edge(lane, channel, word.due, lane_planned[lane][channel]);
    if (word.planned - word.due < 0.01) begin
      word.due = word.planned - 0.01;
    end
    lane_planned[lane][channel] = word.planned;
    lane_words[lane][channel].push_back(word);
  endfunction

  function automatic void choose_crc_timing(input int channel, input phy_sector sector);
    int policy;
    policy = crc_policy[channel];
    if (policy == CRC_POLICY_MIXED) begin
      policy = phy_random.below(3) + 1;
      policy = (policy == 1) ? CRC_POLICY_NORMAL : (policy == 2) ? CRC_POLICY_LATE : CRC_POLICY_EARLY;
    end
    case (policy)
      CRC_POLICY_EARLY: begin
        sector.crc_mode = CRC_EARLY;
        sector.crc_lag = -0.5 - 2.5 * phy_random.fraction();
      end
      CRC_POLICY_LEAD: begin
        sector.crc_mode = CRC_EARLY;
        sector.crc_lag = -3.5;
      end
      CRC_POLICY_LATE: begin
        sector.crc_mode = CRC_LATE;
        sector.crc_lag = (crc_policy[channel] == CRC_POLICY_LATE) ? crc_late_lag[channel]
                                                                  : 2.5 + 1.4 * phy_random.fraction();
      end
      default: begin
        sector.crc_mode = CRC_NORMAL;
        sector.crc_lag = (drifting ? 0.5 : 1.5) * phy_random.fraction();
      end
    endcase
  endfunction

  function automatic void push_half(input int lane, input int channel, input phy_sector sector, input phy_word word);
    int index;
    phy_word copy;

    // Add a junk word first
    if (extra_half[lane][channel] > 0) begin
      extra_half[lane][channel]--;
      copy = new();
      copy.sector = null;
      copy.due = word.due;
      copy.data = idle_pattern();
      lane_push(lane, channel, copy);
      note($sformatf("channel %0d lane %s: extra word injected", channel, choose(lane == 0, "dqa", "dqb")));
    end

    // Leave the word out
    if (drop_half[lane][channel] > 0) begin
      drop_half[lane][channel]--;
      sector.faulty = 1'b1;
      note($sformatf("channel %0d lane %s: word left out", channel, choose(lane == 0, "dqa", "dqb")));
      return;
    end

    // Send early copies of dqa words
    if (lane == 0 && duplicate_left[channel] > 0) begin
      copy = new();
      copy.sector = null;
      copy.due = word.due - real'(duplicate_span[channel]);
      copy.data = word.data;
      if (duplicate_anchor[channel] == null) begin
        lane_push(lane, channel, copy);
        lane_push(lane, channel, word);
        duplicate_anchor[channel] = word;
      end else begin
        for (index = 0; index < lane_words[lane][channel].size(); index++) begin
          if (lane_words[lane][channel][index] == duplicate_anchor[channel]) begin
            break;
          end
        end
        lane_words[lane][channel].insert(index, copy);
        lane_push(lane, channel, word);
      end
      duplicate_left[channel]--;
      if (duplicate_left[channel] == 0) begin
        duplicate_anchor[channel] = null;
      end
      return;
    end

    lane_push(lane, channel, word);
  endfunction

  function automatic phy_sector device_sector(input int channel, input logic [255:0] data, input bit bad_crc,
                                              input real due);
    phy_sector sector;
    phy_word word;
    phy_crc entry;
    logic [15:0] error_pattern;

    sector = new();
    sector.data = data;
    sector.crc = sector_crc(data);
    if (bad_crc) begin
      error_pattern = 16'(phy_random.range(1, 65535));
      sector.crc = sector.crc ^ error_pattern;
      bad_crcs_sent[channel]++;
    end
    sector.due = due;
    sector.launch_a = -1.0;
    sector.launch_b = -1.0;
    sector.launch_crc = -1.0;
    sector.faulty = 1'b0;
    sector.channel = channel;
    sector.queue = -1;
    choose_crc_timing(channel, sector);

    // Queue both halves
    for (int lane = 0; lane < 2; lane++) begin
      word = new();
      word.sector = sector;
      word.due = due + lane_skew[lane][channel];
      word.data = data[128*lane +: 128];
      push_half(lane, channel, sector, word);
    end

    // Add a junk CRC first
    if (extra_crc[channel] > 0) begin
      extra_crc[channel]--;
      entry = new();
      entry.sector = null;
      entry.value = 16'(phy_random.below(65536));
      entry.due = due;
      crc_words[channel].push_back(entry);
      note($sformatf("channel %0d: extra CRC injected", channel));
    end

    // Queue the CRC
    if (drop_crc[channel] > 0) begin
      drop_crc[channel]--;
      sector.faulty = 1'b1;
      note($sformatf("channel %0d: CRC left out", channel));
    end else begin
      entry = new();
      entry.sector = sector;
      entry.value = sector.crc;
      entry.due = due;
      crc_words[channel].push_back(entry);
    end
    return sector;
  endfunction

  function automatic int read_latency_of(input int channel);
    return (next_latency[channel] > 0) ? next_latency[channel] : channel_latency[channel];
  endfunction

  // Issue the device read, held back as far as the queue's spacing needs
  function automatic void device_read(input int channel, input read_attempt attempt);
    phy_sector sector;
    real due;
    real spaced;
    real later;
    due = $realtime + real'(read_latency_of(channel)) * core_period;
    next_latency[channel] = 0;
    spaced = spaced_due(channel, attempt.queue, due, later);
    if (spaced > due) begin
      held_returns++;
      longest_hold = larger(longest_hold, spaced - due);
    end
    sector = device_sector(channel, attempt.data, attempt.bad_crc, spaced);
    sector.queue = attempt.queue;
    plan_return(channel, attempt.queue, later);
    sector_of_attempt[attempt.serial] = sector;
  endfunction

  // Describe how a sector was sent
  function automatic string sector_story(input read_attempt attempt);
    phy_sector sector;
    string story;
    if (attempt == null || !sector_of_attempt.exists(attempt.serial)) begin
      return "";
    end
    sector = sector_of_attempt[attempt.serial];
    story = $sformatf("accepted at cycle %0d, due %0.3f, dqa %0.3f, dqb %0.3f, CRC %0.3f (mode %0d lag %0.2f)",
                      attempt.accept_cycle, sector.due, sector.launch_a, sector.launch_b, sector.launch_crc,
                      sector.crc_mode, sector.crc_lag);
    if (attempt.bad_crc) begin
      story = {story, ", bad CRC"};
    end
    return story;
  endfunction

  // Send a sector that no request asked for
  function automatic void device_unsolicited(input int channel, input int count = 1);
    phy_sector sector;
    logic [255:0] data;
    for (int index = 0; index < count; index++) begin
      data = {idle_pattern(), idle_pattern()};
      sector = device_sector(channel, data, 1'b0, $realtime + 1.0 + real'(index));
      sector.faulty = 1'b1;
    end
  endfunction

  // Send a CRC with no sector
  function automatic void device_lone_crc(input int channel, input real due = -1.0);
    phy_crc entry;
    entry = new();
    entry.sector = null;
    entry.value = 16'(phy_random.below(65536));
    entry.due = (due < 0.0) ? $realtime : due;
    crc_words[channel].push_back(entry);
  endfunction

  // Send a half with no partner
  function automatic void device_lone_half(input int lane, input int channel);
    phy_word word;
    word = new();
    word.sector = null;
    word.due = $realtime;
    word.data = idle_pattern();
    lane_push(lane, channel, word);
  endfunction

  function automatic phy_word next_word(input int lane, input int channel);
    phy_word word;
    if (lane_words[lane][channel].size() == 0) begin
      return null;
    end
    if (lane_words[lane][channel][0].due > $realtime + 0.000001) begin
      return null;
    end
    word = lane_words[lane][channel].pop_front();
    lane_planned[lane][channel] = larger(lane_planned[lane][channel], $realtime);
    note_launch(lane, channel);
    if (trace_channel == channel && word.sector != null) begin
      $display("%0.3f ch%0d %s %h crc %h", $realtime, channel, choose(lane == 0, "dqa", "dqb"), word.data[15:0],
               word.sector.crc);
    end
    if (word.sector != null) begin
      if (lane == 0) begin
        word.sector.launch_a = $realtime;
      end else begin
        word.sector.launch_b = $realtime;
      end
      check_sector_timing(channel, word.sector);
      if (word.sector.queue >= 0 && word.sector.launch_a >= 0.0 && word.sector.launch_b >= 0.0) begin
        check_spacing(word.sector);
      end
    end
    return word;
  endfunction

  function automatic void note_launch(input int domain, input int channel);
    if (launch_watch_from >= 0.0 && $realtime >= launch_watch_from && first_launch[domain][channel] < 0.0) begin
      first_launch[domain][channel] = $realtime;
    end
  endfunction

  function automatic void watch_launches();
    launch_watch_from = $realtime;
    first_launch = '{default: '{default: -1.0}};
  endfunction

  // Latest time at which a half still queued in the device can leave
  function automatic real launch_bound(input int lane, input int channel, input phy_sector sector);
    real launched;
    int index;
    launched = (lane == 0) ? sector.launch_a : sector.launch_b;
    if (launched >= 0.0) begin
      return launched;
    end
    for (index = 0; index < lane_words[lane][channel].size(); index++) begin
      if (lane_words[lane][channel][index].sector == sector) begin
        return larger(lane_words[lane][channel][index].planned,
                      larger(lane_words[lane][channel][index].due, $realtime + 1.01 * real'(index)) + 1.01);
      end
    end
    return 0.0;
  endfunction

  function automatic bit crc_ready(input int channel, input phy_crc entry);
    phy_sector sector;
    real now;
    real later;
    real next_edge;
    now = $realtime;
    next_edge = now + 2.02;
    sector = entry.sector;
    if (sector == null) begin
      return now >= entry.due;
    end
    if (sector.faulty) begin
      return now >= sector.due + 1.0;
    end
    if (sector.launch_a >= 0.0 && sector.launch_b >= 0.0) begin
      later = larger(sector.launch_a, sector.launch_b);
      if (next_edge > later + CRC_WINDOW_NS) begin
        return 1'b1;
      end
      if (sector.crc_mode == CRC_LATE) begin
        return next_edge > later + sector.crc_lag;
      end
      return now >= later + sector.crc_lag;
    end
    if (sector.crc_mode != CRC_EARLY || now < sector.due + sector.crc_lag) begin
      return 1'b0;
    end
    return larger(launch_bound(0, channel, sector), launch_bound(1, channel, sector)) <= now + CRC_WINDOW_NS;
  endfunction

  function automatic void next_crc_word(input int channel, output logic [1:0] valid, output logic [31:0] value);
    phy_crc entry;
    int slots;
    slots = 0;
    valid = 2'b00;
    value = 32'(idle_random.next());
    while (slots < 2 && crc_words[channel].size() > 0) begin
      entry = crc_words[channel][0];
      if (!crc_ready(channel, entry)) begin
        break;
      end
      void'(crc_words[channel].pop_front());
      note_launch(2, channel);
      value[16*slots +: 16] = entry.value;
      valid[slots] = 1'b1;
      slots++;
      if (entry.sector != null) begin
        entry.sector.launch_crc = $realtime;
        check_sector_timing(channel, entry.sector);
      end
    end

    // Move a lone CRC to the upper half
    if (slots == 1 && phy_random.percent(single_high_percent)) begin
      value[31:16] = value[15:0];
      value[15:0] = 16'hDEAD;
      valid = 2'b10;
    end
  endfunction

  function automatic void drive_dqa(input int channel);
    phy_word word;
    word = next_word(0, channel);
    if (word != null) begin
      words_sent[channel]++;
      dqa_valid[channel] = 1'b1;
      dqa_data[channel] = word.data;
    end else begin
      dqa_valid[channel] = 1'b0;
      dqa_data[channel] = idle_pattern();
    end
  endfunction

  function automatic void drive_dqb(input int channel);
    phy_word word;
    word = next_word(1, channel);
    if (word != null) begin
      words_sent[channel]++;
      dqb_valid[channel] = 1'b1;
      dqb_data[channel] = word.data;
    end else begin
      dqb_valid[channel] = 1'b0;
      dqb_data[channel] = idle_pattern();
    end
  endfunction

  function automatic void drive_edc(input int channel);
    logic [1:0] valid;
    logic [31:0] value;
    next_crc_word(channel, valid, value);
    if (trace_channel == channel && valid != 2'b00) begin
      $display("%0.3f ch%0d edc %b %h", $realtime, channel, valid, value);
    end
    if (valid != 2'b00) begin
      words_sent[channel]++;
      edc_words[channel]++;
    end
    edc_valid[channel] = valid;
    edc_crc[channel] = value;
  endfunction

  for (genvar channel = 0; channel < 4; channel++) begin : g_phy_lanes
    always @(negedge phy_clock[0][channel]) begin
      drive_dqa(channel);
    end

    always @(negedge phy_clock[1][channel]) begin
      drive_dqb(channel);
    end

    always @(negedge phy_clock[2][channel]) begin
      drive_edc(channel);
    end
  end

  // In test mode every clock root takes scan_clk, so the PHY model launches on its falling edge
  always @(negedge scan_clk) begin
    if (scan_clocking) begin
      for (int channel = 0; channel < 4; channel++) begin
        drive_dqa(channel);
        drive_dqb(channel);
        drive_edc(channel);
      end
    end
  end

  // Scheduler model

  function automatic request_item new_read(input int tag, input int queue, input int retry, input int inject);
    request_item item;
    item = new();
    item.is_config = 1'b0;
    item.tag = tag;
    item.address = 32'(traffic_random.next());
    item.queue = queue;
    item.retry = retry;
    item.inject = inject;
    item.lane = -1;
    item.accept_cycle = -1;
    return item;
  endfunction

  // Add a read to a lane, or return 0 when every tag is in use
  function automatic bit queue_read(input int lane, input int queue, input int inject);
    int tag;
    request_item item;
    tag = model.allocate_tag();
    if (tag < 0) begin
      return 1'b0;
    end
    always_bad_tag[tag] = traffic_random.percent(always_bad_percent);
    item = new_read(tag, queue, 0, inject);
    lane_pending[lane].push_back(item);
    return 1'b1;
  endfunction

  // A lane held off by a flush or a full skid does not block the queue for the others
  function automatic bit queue_offered_elsewhere(input int queue, input int lane);
    for (int other = 0; other < 4; other++) begin
      if (other == lane || lane_offer[other] == null || sched_req_ready[other] !== 1'b1) begin
        continue;
      end
      if (!lane_offer[other].is_config && lane_offer[other].queue == queue) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // How long the queue's spacing would hold back the sector of a read that the lane offers now
  function automatic real return_delay(input int lane, input int queue);
    real due;
    real later;
    due = $realtime + core_period / 2.0 + real'(read_latency_of(lane)) * core_period;
    return spaced_due(lane, queue, due, later) - due;
  endfunction

  // A read may return up to slack_cycles late, and its last word must still reach the pins inside FLUSH_QUIET
  function automatic real return_slack(input int lane);
    int cycles;
    cycles = flush_quiet - read_latency_of(lane) - 8;
    cycles = (cycles > slack_cycles) ? slack_cycles : (cycles < 0) ? 0 : cycles;
    return real'(cycles) * core_period + 0.000001;
  endfunction

  // A lane that has waited longer for the queue, and could be accepted now, goes first
  function automatic bit older_waiter(input int lane, input int queue, input longint since);
    for (int other = 0; other < 4; other++) begin
      if (other == lane || waiting_queue[other] != queue || sched_req_ready[other] !== 1'b1 ||
          lane_offer[other] != null || lane_pending[other].size() == 0) begin
        continue;
      end
      if (lane_pending[other][0].is_config || lane_pending[other][0].queue != queue) begin
        continue;
      end
      if (waiting_since[other] < since || (waiting_since[other] == since && other < lane)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit queue_open(input int lane, input int queue, input longint since);
    if (one_lane_per_queue && queue_offered_elsewhere(queue, lane)) begin
      return 1'b0;
    end
    return !older_waiter(lane, queue, since) && return_delay(lane, queue) <= return_slack(lane);
  endfunction

  // Offer a read only when its sector can keep the queue's spacing without returning too late
  function automatic bit may_offer(input int lane, input request_item item);
    if (item.is_config) begin
      return 1'b1;
    end
    if (!spacing) begin
      return !one_lane_per_queue || !queue_offered_elsewhere(item.queue, lane);
    end
    if (waiting_queue[lane] != item.queue) begin
      waiting_queue[lane] = item.queue;
      waiting_since[lane] = cycle;
    end
    if (!queue_open(lane, item.queue, waiting_since[lane])) begin
      return 1'b0;
    end
    waiting_queue[lane] = -1;
    return 1'b1;
  endfunction

  // Pick a random queue among those that the lane can feed now
  function automatic int random_queue(input int lane);
    int open [$];
    if (spacing) begin
      for (int queue = 0; queue < 4; queue++) begin
        if (queue_open(lane, queue, cycle)) begin
          open.push_back(queue);
        end
      end
    end
    if (open.size() == 0) begin
      return traffic_random.below(4);
    end
    return open[traffic_random.below(open.size())];
  endfunction

  function automatic logic [31:0] config_word(input request_item item);
    return {item.config_write, 7'd0, 8'(item.config_index), 16'(item.config_value)};
  endfunction

  function automatic void generate_traffic();
    int queue;
    int inject;
    for (int lane = 0; lane < 4; lane++) begin
      if (traffic_left[lane] == 0 || lane_offer[lane] != null || lane_pending[lane].size() != 0) begin
        continue;
      end
      if ((cycle % longint'(traffic_period[lane])) != longint'(traffic_phase[lane])) begin
        continue;
      end
      if (!traffic_random.percent(traffic_rate[lane])) begin
        continue;
      end
      if (queue_pattern[lane].size() != 0) begin
        queue = queue_pattern[lane][pattern_step[lane] % queue_pattern[lane].size()];
      end else begin
        queue = (traffic_queue[lane] >= 0) ? traffic_queue[lane] : random_queue(lane);
      end
      inject = (inject_pattern[lane].size() != 0) ? inject_pattern[lane][0] : INJECT_BY_RATE;
      if (!queue_read(lane, queue, inject)) begin
        continue;
      end
      if (queue_pattern[lane].size() != 0) begin
        pattern_step[lane]++;
      end
      if (inject_pattern[lane].size() != 0) begin
        void'(inject_pattern[lane].pop_front());
      end
      if (traffic_left[lane] > 0) begin
        traffic_left[lane]--;
      end
    end
  endfunction

  // Lanes pick in rotating order, so that no lane is favoured when two want the same queue
  function automatic void drive_requests();
    request_item item;
    int lane;
    for (int step = 0; step < 4; step++) begin
      lane = int'((cycle + longint'(step)) % 4);
      if (lane_offer[lane] == null && lane_pending[lane].size() != 0) begin
        if (may_offer(lane, lane_pending[lane][0])) begin
          lane_offer[lane] = lane_pending[lane].pop_front();
        end
      end
      item = lane_offer[lane];
      if (item != null) begin
        sched_req_valid[lane] = 1'b1;
        sched_req_kind[lane] = item.is_config;
        sched_req_tag[10*lane +: 10] = 10'(item.tag);
        sched_req_addr[32*lane +: 32] = item.is_config ? config_word(item) : item.address;
        sched_req_queue[2*lane +: 2] = item.is_config ? 2'(idle_random.below(4)) : 2'(item.queue);
        sched_req_retry[3*lane +: 3] = item.is_config ? 3'(idle_random.below(8)) : 3'(item.retry);
      end else begin
        sched_req_valid[lane] = 1'b0;
        sched_req_kind[lane] = 1'(idle_random.below(2));
        sched_req_tag[10*lane +: 10] = 10'(idle_random.below(1024));
        sched_req_addr[32*lane +: 32] = 32'(idle_random.next());
        sched_req_queue[2*lane +: 2] = 2'(idle_random.below(4));
        sched_req_retry[3*lane +: 3] = 3'(idle_random.below(8));
      end
    end
  endfunction

  function automatic bit decide_bad_crc(input int lane, input request_item item);
    bit bad;
    case (item.inject)
      INJECT_BAD: bad = 1'b1;
      INJECT_GOOD: bad = 1'b0;
      default: bad = always_bad_tag[item.tag] || traffic_random.percent(bad_percent[lane]);
    endcase

    // Stop at three bad CRCs in a row, because four kills flush the channel
    if (!allow_kill_run && (bad_run[lane] >= 3 || clean_needed[lane])) begin
      bad = 1'b0;
    end
    bad_run[lane] = bad ? bad_run[lane] + 1 : 0;
    return bad;
  endfunction

  function automatic void accept_request(input int lane, input request_item item);
    read_attempt attempt;
    item.accept_cycle = cycle;
    last_activity = cycle;
    if (cycle < ignore_outputs_until) begin
      note($sformatf("lane %0d took a request before the core reset took hold; nothing is owed for it", lane));
      if (!item.is_config) begin
        model.tag_busy[item.tag] = 1'b0;
      end
      return;
    end
    if (item.is_config) begin
      if (trace_channel >= 0) begin
        $display("[%0d] lane %0d accepted configuration %s of %02h tag %0d", cycle, lane,
                 choose(item.config_write, "write", "read"), item.config_index, item.tag);
      end
      if (item.config_write) begin
        case (item.config_index)
          REGISTER_CONTROL: model.set_check_enable(item.config_value[0]);
          REGISTER_RETRY_LIMIT: model.set_retry_limit(item.config_value & 7);
          REGISTER_FLUSH_QUIET: flush_quiet = ((item.config_value & 'hFF) < 64) ? 64 : item.config_value & 'hFF;
          default: ;
        endcase
        item.config_done = 1'b1;
        item.done_cycle = cycle;
      end else begin
        config_waiting[lane].push_back(item);
      end
      return;
    end
    attempt = model.accept(lane, item.tag, item.address, item.queue, item.retry, decide_bad_crc(lane, item), cycle);
    last_accepted[lane] = attempt;
    if (cycle >= window_start && cycle < window_end) begin
      window_accepts[lane]++;
    end
    if (trace_channel == lane) begin
      $display("[%0d] lane %0d accepted read %0d tag %0d queue %0d retry %0d%s", cycle, lane, attempt.lane_serial,
               attempt.tag, attempt.queue, attempt.retry, choose(attempt.bad_crc, " bad CRC", ""));
    end
    device_read(lane, attempt);
  endfunction

  // Consumer and response port models

  function automatic void drive_consumers();
    for (int queue = 0; queue < 4; queue++) begin
      if (consumer_stall[queue] > 0) begin
        consumer_stall[queue]--;
      end else if (port_random.below(1000) < stall_per_mille) begin
        consumer_stall[queue] = port_random.range(20, 150);
      end
      cons_ready[queue] = !consumer_hold[queue] && consumer_stall[queue] == 0 &&
          port_random.percent(consumer_percent[queue]);
    end
    if (response_stall > 0) begin
      response_stall--;
    end else if (port_random.below(1000) < response_stall_per_mille) begin
      response_stall = port_random.range(10, 40);
    end
    sched_rsp_ready = !response_hold && response_stall == 0 && port_random.percent(response_percent);
  endfunction

  // A kill that no CRC error or flush of the bench explains is reported with the channel status, which
  // tells an overflow or a lost alignment from a plain fault. The channel is marked so that the kills that
  // follow from the same flush add no further reports.
  function automatic bit diagnose(input string problem);
    if (!model.last_problem_unexplained || model.last_match == null) begin
      return 1'b0;
    end
    diagnosis_channel = model.last_match.lane;
    diagnosis_problem = {problem, "; ", sector_story(model.last_match)};
    model.disturb(diagnosis_channel);
    return 1'b1;
  endfunction

  function automatic string status_text(input int status);
    string text;
    string names [5];
    names = '{"dqa overflow", "dqb overflow", "edc overflow", "missing CRC", "lost alignment"};
    text = "";
    for (int index = 0; index < 5; index++) begin
      if (status[index]) begin
        text = {text, ", ", names[index]};
      end
    end
    return text;
  endfunction

  initial begin : diagnosis
    int status;
    int channel;
    string problem;
    wait (clocks_ready);
    forever begin
      wait (diagnosis_channel >= 0);
      channel = diagnosis_channel;
      problem = diagnosis_problem;
      read_register(REGISTER_CHANNEL_STATUS + channel, status, (channel + 1) % 4);
      fail($sformatf("%s; CH_STATUS of channel %0d reads %02h%s", problem, channel, status, status_text(status)));
      diagnosis_channel = -1;
    end
  end

  function automatic void handle_pop(input int queue);
    string problem;
    read_attempt attempt;
    last_activity = cycle;
    if (cycle < ignore_outputs_until) begin
      return;
    end
    pops_total++;
    if (trace_channel >= 0) begin
      $display("[%0d] queue %0d pop tag %0d%s", cycle, queue, cons_tag[10*queue +: 10],
               choose(cons_poison[queue], " poisoned", ""));
    end
    problem = model.pop(queue, int'(cons_tag[10*queue +: 10]), cons_data[256*queue +: 256], cons_poison[queue],
                        cycle);
    if (problem != "" && diagnosis_channel < 0 && diagnose(problem)) begin
      problem = model.pop(queue, int'(cons_tag[10*queue +: 10]), cons_data[256*queue +: 256], cons_poison[queue],
                          cycle);
    end
    if (problem != "") begin
      fail({problem, "; ", sector_story(model.last_match)});
      return;
    end
    attempt = model.last_match;
    if (meet_calibrating || meet_watch) begin
      meet_pop(queue, attempt);
    end
    if (log_pop_lanes && queue == log_pop_queue && attempt.accept_cycle >= log_pop_from) begin
      pop_lane_log.push_back(attempt.lane);
    end
    if (!cons_poison[queue] && clean_needed[attempt.lane] && !model.flush_pending[attempt.lane] &&
        attempt.accept_cycle >= flush_end_cycle[attempt.lane]) begin
      clean_needed[attempt.lane] = 1'b0;
    end
  endfunction

  function automatic void handle_config_response();
    request_item item;
    int lane;
    lane = int'(sched_rsp_channel);
    if (trace_channel >= 0) begin
      $display("[%0d] configuration data lane %0d tag %0d value %h", cycle, lane, sched_rsp_tag, sched_rsp_addr);
    end
    for (int index = 0; index < config_waiting[lane].size(); index++) begin
      if (config_waiting[lane][index].tag == int'(sched_rsp_tag)) begin
        item = config_waiting[lane][index];
        config_waiting[lane].delete(index);
        break;
      end
    end
    if (item == null) begin
      fail($sformatf("configuration read data for lane %0d tag %0d, which no read asked for", lane, sched_rsp_tag));
      return;
    end
    if (sched_rsp_queue != 2'd0 || sched_rsp_retry != 3'd0 || sched_rsp_addr[31:16] != 16'd0) begin
      fail($sformatf("configuration read data carries queue %0d retry %0d address %h", sched_rsp_queue,
                     sched_rsp_retry, sched_rsp_addr));
    end
    item.config_value = int'(sched_rsp_addr);
    item.config_done = 1'b1;
    item.done_cycle = cycle;
  endfunction

  function automatic void handle_response();
    string problem;
    read_attempt attempt;
    request_item item;
    last_activity = cycle;
    if (cycle < ignore_outputs_until) begin
      return;
    end
    responses_total++;
    if (sched_rsp_kind == 2'd2) begin
      handle_config_response();
      return;
    end
    if (sched_rsp_kind == 2'd3) begin
      fail("response of kind 3");
      return;
    end
    problem = model.response(int'(sched_rsp_kind), int'(sched_rsp_channel), int'(sched_rsp_tag), sched_rsp_addr,
                             int'(sched_rsp_queue), int'(sched_rsp_retry), cycle);
    if (problem != "" && diagnosis_channel < 0 && diagnose(problem)) begin
      problem = model.response(int'(sched_rsp_kind), int'(sched_rsp_channel), int'(sched_rsp_tag), sched_rsp_addr,
                               int'(sched_rsp_queue), int'(sched_rsp_retry), cycle);
    end
    if (problem != "") begin
      fail({problem, "; ", sector_story(model.last_match)});
      return;
    end
    attempt = model.last_match;

    // Send the reissue
    if (sched_rsp_kind == 2'd0) begin
      item = new_read(attempt.tag, attempt.queue, attempt.retry + 1, always_bad_tag[attempt.tag] ? INJECT_BAD
                                                                                               : INJECT_BY_RATE);
      item.address = attempt.address;
      item.lane = attempt.lane;
      if (defer_reissues) begin
        deferred_reissues.push_back(item);
      end else begin
        lane_pending[attempt.lane].push_front(item);
      end
    end
  endfunction

  // Cycle processes

  always @(negedge core_clk) begin
    if (clocks_ready) begin
      generate_traffic();
      drive_requests();
      drive_consumers();
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (clocks_ready) begin
      monitor_ports();
    end
    if (meet_watch) begin
      watch_meet();
    end

    // Take handshakes only once the first core reset has reached the ports. Until then a
    // netlist started from random register values can show a pop or a response that no read made.
    if (clocks_ready && checks_armed) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (sched_req_valid[lane] === 1'b1 && sched_req_ready[lane] === 1'b1 && lane_offer[lane] != null) begin
          accept_request(lane, lane_offer[lane]);
          lane_offer[lane] = null;
        end
      end
      for (int queue = 0; queue < 4; queue++) begin
        if (cons_valid[queue] === 1'b1 && cons_ready[queue] === 1'b1) begin
          handle_pop(queue);
        end
      end
      if (sched_rsp_valid === 1'b1 && sched_rsp_ready === 1'b1) begin
        handle_response();
      end
      if (cycle_limit > 0 && cycle > cycle_limit) begin
        $display("BENCH FAIL: watchdog, the run passed %0d cycles", cycle_limit);
        $error("watchdog");
        $finish;
      end
    end
  end

  // Port monitors

  function automatic void monitor_ports();
    bit phy_in_reset;

    // Check quiet ports in core reset
    if (!core_rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_reset_fall = cycle;
    end
    if (core_reset_seen && cycle - core_reset_fall >= 7) begin
      if (!reset_window) begin
        reset_window = 1'b1;
        checks_armed = 1'b1;
      end else if (core_rst_n && sched_req_ready !== 4'b0000) begin
        reset_window = 1'b0;
        core_reset_seen = 1'b0;
      end
    end
    if (reset_window && (sched_req_ready !== 4'b0000 || sched_rsp_valid !== 1'b0 || cons_valid !== 4'b0000)) begin
      fail($sformatf("port active in core reset or its flush: ready %b response %b consumer %b", sched_req_ready,
                     sched_rsp_valid, cons_valid));
    end
    if (!checks_armed) begin
      return;
    end

    // Check for unknown outputs
    if ($isunknown(sched_req_ready) || $isunknown(sched_rsp_valid) || $isunknown(cons_valid) ||
        $isunknown(cons_poison)) begin
      fail($sformatf("unknown control output: ready %b response %b consumer %b poison %b", sched_req_ready,
                     sched_rsp_valid, cons_valid, cons_poison));
    end

    for (int channel = 0; channel < 4; channel++) begin
      // Check the lane in PHY resets
      phy_in_reset = !dqa_rst_n[channel] || !dqb_rst_n[channel] || !edc_rst_n[channel];
      if (phy_in_reset) begin
        phy_reset_low[channel]++;
        phy_release_age[channel] = 0;
      end else begin
        phy_reset_low[channel] = 0;
        if (phy_release_age[channel] < 1000) begin
          phy_release_age[channel]++;
        end
      end
      if (sched_req_ready[channel] === 1'b1 && !reset_window &&
          (phy_reset_low[channel] >= 12 || (phy_release_age[channel] > 0 && phy_release_age[channel] < 64))) begin
        fail($sformatf("lane %0d ready while its PHY domain is in reset or just out of it", channel));
      end

      // Detect the end of a flush
      if (sched_req_ready[channel] !== 1'b1) begin
        ready_low_run[channel]++;
        ready_low_cycles[channel]++;
      end else begin
        if (flush_armed[channel] && ready_low_run[channel] >= 60 && cycle >= flush_arm_cycle[channel] + 60) begin
          flush_armed[channel] = 1'b0;
          flush_low_length[channel] = ready_low_run[channel];
          finish_flush(channel);
          note($sformatf("channel %0d flush over, ready was low for %0d cycles", channel, ready_low_run[channel]));
        end
        ready_low_run[channel] = 0;
      end
      if (flush_armed[channel] && cycle > flush_arm_cycle[channel] + 3000) begin
        fail($sformatf("channel %0d never flushed after its fault", channel));
        flush_armed[channel] = 1'b0;
      end
    end
  endfunction

  // Run steps

  function automatic void finish_flush(input int channel);
    model.flush_finished(channel);
    flush_end_cycle[channel] = cycle;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void stop_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      traffic_left[lane] = 0;
      traffic_rate[lane] = 0;
    end
  endfunction

  function automatic void start_traffic(input int lane, input int rate, input int queue, input int count);
    traffic_rate[lane] = rate;
    traffic_queue[lane] = queue;
    traffic_left[lane] = count;
    traffic_period[lane] = 1;
    traffic_phase[lane] = 0;
  endfunction

  function automatic void ports_always_ready();
    for (int queue = 0; queue < 4; queue++) begin
      consumer_percent[queue] = 100;
      consumer_hold[queue] = 1'b0;
      consumer_stall[queue] = 0;
    end
    stall_per_mille = 0;
    response_percent = 100;
    response_hold = 1'b0;
    response_stall = 0;
    response_stall_per_mille = 0;
  endfunction

  // Let every read in flight on the channel end in any outcome
  function automatic void disturb_channel(input int channel, input string cause, input bit whole_channel = 1'b1);
    if (whole_channel) begin
      model.disturb(channel);
    end else begin
      model.flush_pending[channel] = 1'b1;
    end
    clean_needed[channel] = 1'b1;
    bad_run[channel] = 0;
    flush_armed[channel] = 1'b1;
    flush_arm_cycle[channel] = cycle;
    note($sformatf("channel %0d: %s", channel, cause));
  endfunction

  task automatic wait_flush_over(input int channel);
    int waited;
    waited = 0;
    while (flush_armed[channel] && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_pending[lane].size() != 0 || lane_offer[lane] != null) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until every read has ended and the ports have been idle for a while
  task automatic wait_settled(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (!lanes_empty() || model.unresolved_count != 0 || cycle - last_activity < 20)) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Let every read finish and judge each one against the model
  task automatic drain(input string label);
    int waited;
    int quiet;
    string problem;
    request_item item;
    stop_traffic();
    ports_always_ready();
    always_bad_percent = 0;
    for (int lane = 0; lane < 4; lane++) begin
      bad_percent[lane] = 0;
      inject_pattern[lane].delete();
    end
    while (deferred_reissues.size() != 0) begin
      item = deferred_reissues.pop_front();
      lane_pending[item.lane].push_back(item);
    end

    // Wait for a quiet spell
    waited = 0;
    quiet = 0;
    while (quiet < 150 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
      if (!lanes_empty() || cycle - last_activity < 2) begin
        quiet = 0;
      end else if (quiet > 0 || model.unresolved_count == 0) begin
        quiet++;
      end
    end
    if (quiet < 150) begin
      fail($sformatf("%s: %0d reads still unfinished after %0d cycles", label, model.unresolved_count, waited));
    end
    problem = model.drain();
    if (problem != "") begin
      fail($sformatf("%s: %s", label, problem));
    end
    sector_of_attempt.delete();
    note($sformatf("%s drained: %0d pops (%0d poisoned), %0d reissues, %0d retry limits, %0d taken from skids",
                   label, model.pops, model.poisoned_pops, model.reissues, model.limit_responses,
                   model.skid_flushes));
  endtask

  // Queue a configuration packet on a lane without waiting for it
  function automatic request_item send_config(input int lane, input bit write, input int index, input int value);
    request_item item;
    item = new();
    item.is_config = 1'b1;
    item.config_write = write;
    item.config_index = index;
    item.config_value = value;
    item.config_done = 1'b0;
    item.tag = config_tag;
    item.accept_cycle = -1;
    config_tag = (config_tag + 1) % TAG_COUNT;
    lane_pending[lane].push_back(item);
    return item;
  endfunction

  task automatic wait_config(input int lane, input request_item item);
    int waited;
    waited = 0;
    while (!item.config_done && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!item.config_done) begin
      fail($sformatf("configuration %s of register %02h on lane %0d never completed",
                     choose(item.config_write, "write", "read"), item.config_index, lane));
    end
  endtask

  task automatic config_access(input int lane, input bit write, input int index, input int value, output int result);
    request_item item;
    item = send_config(lane, write, index, value);
    wait_config(lane, item);
    result = item.config_value;
    if (write) begin
      wait_cycles(2);
    end
  endtask

  task automatic write_register(input int index, input int value, input int lane = 0);
    int ignored;
    config_access(lane, 1'b1, index, value, ignored);
  endtask

  task automatic read_register(input int index, output int value, input int lane = 0);
    config_access(lane, 1'b0, index, 0, value);
  endtask

  task automatic expect_register(input int index, input int expected, input int mask = 'hFFFF, input int lane = 0);
    int value;
    read_register(index, value, lane);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", index, value, expected, mask));
    end
  endtask

  // Clock and reset setup

  function automatic void set_clocks(input bit drift, input int drift_kind);
    drifting = drift;
    for (int domain = 0; domain < 3; domain++) begin
      for (int channel = 0; channel < 4; channel++) begin
        clock_phase[domain][channel] = ((domain == 2) ? 2.0 : 1.0) * phy_random.fraction();
        clock_offset[domain][channel] = 0.0;
        clock_walk[domain][channel] = 0.0;
        if (drift && drift_kind == 0) begin
          clock_offset[domain][channel] = 0.003 * (2.0 * phy_random.fraction() - 1.0);
        end else if (drift) begin
          clock_walk[domain][channel] = 0.001 + 0.003 * phy_random.fraction();
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        lane_skew[lane][channel] = drift ? 0.6 * phy_random.fraction() : 0.0;
        fall_times[lane][channel].delete();
        fall_times[lane][channel].push_back(clock_phase[lane][channel] + half_period(lane, channel, 0));
        fall_edges[lane][channel] = 0;
      end
    end
  endfunction

  task automatic reset_all();
    longint release_cycle;
    int waited;
    core_rst_n = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      dqa_rst_n[channel] = 1'b0;
      dqb_rst_n[channel] = 1'b0;
      edc_rst_n[channel] = 1'b0;
    end
    repeat (12) @(negedge core_clk);
    for (int channel = 0; channel < 4; channel++) begin
      dqa_rst_n[channel] = 1'b1;
      dqb_rst_n[channel] = 1'b1;
      edc_rst_n[channel] = 1'b1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    waited = 0;
    while (sched_req_ready !== 4'b1111 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (sched_req_ready !== 4'b1111) begin
      fail($sformatf("sched_req_ready is %b 2000 cycles after reset", sched_req_ready));
    end
    note($sformatf("reset done, requests taken %0d cycles after reset ends", cycle - release_cycle));
    if (cycle - release_cycle < 271) begin
      fail($sformatf("flush after core reset ended after %0d cycles, before its 255 + 16 quiet cycles",
                     cycle - release_cycle));
    end

    // Expect ready 286 cycles after the reset, one more or less with the synchronizers' phase. In test mode
    // every clock is scan_clk, so the synchronizers sample in phase and the count is not the same.
    if (!scan_clocking && (cycle - release_cycle < 285 || cycle - release_cycle > 287)) begin
      fail($sformatf("requests taken %0d cycles after reset ends, expected 286 with one cycle either way",
                     cycle - release_cycle));
    end
  endtask

  // Core reset in mid-traffic, with reads offered from the first cycle after it
  task automatic core_reset_pulse(input int length);
    longint release_cycle;
    int waited;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ignore_outputs_until = cycle + 7;
    note($sformatf("core reset asserted for %0d cycles", length));

    // Reset the scheduler and consumers
    stop_traffic();
    model.reset();
    flush_quiet = 128;
    for (int lane = 0; lane < 4; lane++) begin
      lane_pending[lane].delete();
      lane_offer[lane] = null;
      waiting_queue[lane] = -1;
      config_waiting[lane].delete();
      bad_run[lane] = 0;
      clean_needed[lane] = 1'b0;
      flush_armed[lane] = 1'b0;
    end
    deferred_reissues.delete();
    drive_requests();
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    watch_launches();
    edc_words = '{default: 0};
    for (int lane = 0; lane < 4; lane++) begin
      void'(queue_read(lane, lane, INJECT_GOOD));
    end
    drive_requests();
    while (!reset_window) begin
      @(posedge core_clk);
    end

    // Offer reads again
    @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_offer[lane] == null && lane_pending[lane].size() == 0) begin
        void'(queue_read(lane, lane, INJECT_GOOD));
      end
    end
    drive_requests();
    waited = 0;
    while (sched_req_ready === 4'b0000 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("requests taken again %0d cycles after core reset ends", cycle - release_cycle));
    reset_ready_delay = cycle - release_cycle;
    if (cycle - release_cycle < 271) begin
      fail($sformatf("flush after core reset ended after %0d cycles", cycle - release_cycle));
    end
  endtask

  task automatic wait_phy_edge(input int domain, input int channel);
    wait (phy_clock[domain][channel] == 1'b1);
    wait (phy_clock[domain][channel] == 1'b0);
  endtask

  // Reads whose word on the given domain's lane left the device at the given time
  function automatic int mark_dropped(input int domain, input int channel, input real launched);
    phy_sector sector;
    real launch;
    int count;
    string name;
    name = choose(domain == 0, "dqa", choose(domain == 1, "dqb", "edc"));
    count = 0;
    foreach (model.attempts[index]) begin
      if (model.attempts[index].lane != channel || !sector_of_attempt.exists(model.attempts[index].serial)) begin
        continue;
      end
      sector = sector_of_attempt[model.attempts[index].serial];
      launch = (domain == 0) ? sector.launch_a : (domain == 1) ? sector.launch_b : sector.launch_crc;
      if (launch == launched) begin
        model.sector_dropped(model.attempts[index]);
        note($sformatf("channel %0d read %0d sent its %s word as the reset ended", channel,
                       model.attempts[index].lane_serial, name));
        count++;
      end
    end
    return count;
  endfunction

  // With in_stream set the lane goes on offering reads until the reset ends, so that the release meets the
  // channel's returning sectors
  task automatic phy_reset_pulse(input int channel, input int domain, input int length,
                                 input bit whole_channel = 1'b1, input bit in_stream = 1'b0);
    string name;
    int status;
    int flush_status;
    int other;
    real released;
    name = choose(domain == 0, "dqa", choose(domain == 1, "dqb", "edc"));
    other = (channel + 1) % 4;
    if (!in_stream) begin
      traffic_left[channel] = 0;
    end

    // Assert at a falling edge
    wait_phy_edge(domain, channel);
    case (domain)
      0: dqa_rst_n[channel] = 1'b0;
      1: dqb_rst_n[channel] = 1'b0;
      default: edc_rst_n[channel] = 1'b0;
    endcase
    disturb_channel(channel, $sformatf("%s reset asserted", name), whole_channel);

    // Check status past the synchronizers
    wait_cycles(8);
    read_register(REGISTER_CHANNEL_STATUS + channel, status, other);
    if (status[5 + domain] !== 1'b1) begin
      fail($sformatf("CH_STATUS of channel %0d reads %02h during its %s reset", channel, status, name));
    end
    read_register(REGISTER_FLUSH, flush_status, other);
    if (flush_status[channel] !== 1'b1) begin
      fail($sformatf("FLUSH reads %h during the %s reset of channel %0d", flush_status, name, channel));
    end
    repeat (length) begin
      wait_phy_edge(domain, channel);
    end
    case (domain)
      0: dqa_rst_n[channel] = 1'b1;
      1: dqb_rst_n[channel] = 1'b1;
      default: edc_rst_n[channel] = 1'b1;
    endcase
    released = $realtime;

    // Offer a read right after the reset
    @(negedge core_clk);
    traffic_left[channel] = 0;
    void'(queue_read(channel, channel, INJECT_GOOD));
    drive_requests();
    note($sformatf("channel %0d %s reset released, read offered", channel, name));

    // Expect a poisoned pop or a response for the read whose word left at the release edge
    if (in_stream && mark_dropped(domain, channel, released) == 0) begin
      fail($sformatf("no %s word of a read reached channel %0d as its reset ended", name, channel));
    end
    wait_flush_over(channel);
    expect_register(REGISTER_CHANNEL_STATUS + channel, 0, 'hE0, other);
    expect_register(REGISTER_FLUSH, 0, 1 << channel, other);
    write_register(REGISTER_CHANNEL_STATUS + channel, 0, other);
  endtask

  // Stop the run with its verdict
  task automatic finish_run();
    note($sformatf("%0d pops, %0d responses, %0d errors", pops_total, responses_total, error_count));
    note($sformatf("queue spacing held back %0d sector returns, the longest by %0.1f cycles", held_returns,
                   longest_hold / core_period));
    if (closest_gap >= 0.0) begin
      note($sformatf("closest sectors of two channels at one queue: %0.3f cycles apart", closest_gap / core_period));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Runs

  task automatic measure_throughput(input int window, output real bytes_per_cycle);
    int start_pops;
    start_pops = pops_total;
    wait_cycles(window);
    bytes_per_cycle = real'((pops_total - start_pops) * BYTES_PER_SECTOR) / real'(window);
  endtask

  task automatic run_workload();
    real bytes_per_cycle;
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 100, lane, -1);
      crc_policy[lane] = CRC_POLICY_MIXED;
    end
    note("workload: channel c to queue c at full rate");
    wait_cycles(read_latency + 300);
    measure_throughput(1000, bytes_per_cycle);
    $display("FIGURE bytes_per_cycle %0.1f", bytes_per_cycle);
    if (bytes_per_cycle < real'(bench_minimum)) begin
      fail($sformatf("workload moved %0.1f bytes per cycle, expected %0d", bytes_per_cycle, bench_minimum));
    end
    drain("workload");
  endtask

  function automatic void randomize_ports();
    for (int queue = 0; queue < 4; queue++) begin
      consumer_percent[queue] = traffic_random.range(60, 100);
    end
    stall_per_mille = traffic_random.range(0, 3);
    response_percent = traffic_random.range(50, 100);
    response_stall_per_mille = traffic_random.range(0, 2);
  endfunction

  task automatic run_random();
    longint length;
    int value;
    length = (run_cycles > 0) ? run_cycles : 6000;
    read_latency = traffic_random.range(16, 56);
    for (int channel = 0; channel < 4; channel++) begin
      channel_latency[channel] = read_latency;
    end
    single_high_percent = 30;
    always_bad_percent = 2;
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_MIXED;
      bad_percent[lane] = traffic_random.range(2, 10);
      start_traffic(lane, traffic_random.range(40, 95), -1, -1);
    end
    randomize_ports();
    note($sformatf("random: %0d cycles, read latency %0d, clocks %s", length, read_latency,
                   choose(seed % 2 == 0, "off frequency", "with walking phase")));

    // Change the traffic mix
    for (longint elapsed = 0; elapsed < length; elapsed += 500) begin
      wait_cycles(500);
      for (int lane = 0; lane < 4; lane++) begin
        traffic_rate[lane] = traffic_random.range(30, 95);
        traffic_queue[lane] = traffic_random.percent(30) ? traffic_random.below(4) : -1;
      end
      randomize_ports();
      read_register(REGISTER_ERROR, value, traffic_random.below(4));
      if (value[3:0] != 4'd0) begin
        fail($sformatf("ERROR reads %02h in random traffic", value));
      end
      note($sformatf("random: %0d pops, %0d responses so far", pops_total, responses_total));
    end
    drain("random");
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(REGISTER_CHANNEL_STATUS + channel, 0, 'hFF);
    end
    expect_register(REGISTER_ERROR, 0, 'hFF);
  endtask

  task automatic run_kill_burst();
    real bytes_per_cycle;
    real kill_rate;
    int kills_before;
    int low_before [4];

    // Kill inside a full-rate burst
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 100, lane, -1);
      bad_percent[lane] = 8;
      crc_policy[lane] = CRC_POLICY_MIXED;
    end
    note("kill burst: full rate with 8% CRC errors");
    wait_cycles(read_latency + 200);
    kills_before = model.reissues;
    for (int lane = 0; lane < 4; lane++) begin
      low_before[lane] = ready_low_cycles[lane];
    end
    measure_throughput(1000, bytes_per_cycle);
    note($sformatf("kill burst: %0.1f bytes per cycle with %0d kills, ready low for %0d %0d %0d %0d cycles",
                   bytes_per_cycle, model.reissues - kills_before, ready_low_cycles[0] - low_before[0],
                   ready_low_cycles[1] - low_before[1], ready_low_cycles[2] - low_before[2],
                   ready_low_cycles[3] - low_before[3]));
    if (bytes_per_cycle < real'(bench_minimum) - 1.0) begin
      fail($sformatf("full-rate burst with kills moved %0.1f bytes per cycle", bytes_per_cycle));
    end

    // Retry to the limit
    // The response port takes one response a cycle for all channels, so the reads that fail on every
    // attempt are kept few enough that kills stay well below one a cycle. Their bursts fit the reissue lists.
    for (int lane = 0; lane < 4; lane++) begin
      bad_percent[lane] = 2;
    end
    always_bad_percent = 3;
    note("kill burst: reads that fail on every attempt");
    wait_cycles(50);
    kills_before = model.reissues + model.limit_responses;
    measure_throughput(400, bytes_per_cycle);
    kill_rate = real'(model.reissues + model.limit_responses - kills_before) / 400.0;
    note($sformatf("kill burst: %0.1f bytes per cycle with %0.2f kills a cycle", bytes_per_cycle, kill_rate));
    if (kill_rate >= 1.0) begin
      fail($sformatf("bench traffic asked for %0.2f kills a cycle, more than the response port takes", kill_rate));
    end
    if (bytes_per_cycle < real'(bench_minimum) - 1.0) begin
      fail($sformatf("full-rate burst with reads failing to the limit moved %0.1f bytes per cycle",
                     bytes_per_cycle));
    end
    always_bad_percent = 0;

    // Fail three reads in four for 18 cycles
    // Kills then come at three a cycle, so the reissue lists fill and killed reads wait at the head of their
    // in-flight lists, with passed reads settling behind them.
    for (int burst = 0; burst < 3; burst++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bad_percent[lane] = 75;
      end
      wait_cycles(18);
      for (int lane = 0; lane < 4; lane++) begin
        bad_percent[lane] = 2;
      end
      wait_cycles(250);
      note($sformatf("kill burst: dense kills %0d done, %0d responses so far", burst, responses_total));
    end
    drain("kill burst");
    if (model.limit_responses == 0) begin
      fail("no read reached the retry limit");
    end

    // Kill four in a row
    start_traffic(1, 100, 1, -1);
    wait_cycles(100);
    allow_kill_run = 1'b1;
    bad_percent[1] = 0;
    for (int count = 0; count < 4; count++) begin
      inject_pattern[1].push_back(INJECT_BAD);
    end
    while (inject_pattern[1].size() != 0) begin
      @(posedge core_clk);
    end
    wait_cycles(3);
    allow_kill_run = 1'b0;
    disturb_channel(1, "four kills in a row");
    wait_flush_over(1);
    wait_cycles(200);
    drain("four kills");
    kill_run_tail(2);
    crc_backlog(3);
  endtask

  // The count of mismatch kills is a flush cause until the flush clears it, one edge after the flush starts. A pass
  // in the cycle after the fourth kill clears the count at once. With no verdict in that cycle, or a fifth kill, the
  // cause lasts one cycle into the flush and restarts the quiet count, so the flush ends one cycle later. The reads
  // are the channel's last, so that no word restarts the count after the cause.
  task automatic kill_run_tail(input int channel);
    int lengths [3];
    string endings [3];
    endings = '{"a pass", "nothing", "a fifth kill"};
    crc_policy[channel] = CRC_POLICY_LEAD;
    allow_kill_run = 1'b1;
    for (int trial = 0; trial < 3; trial++) begin
      // Start on an even edge, so that every trial meets the EDC clock at the same phase
      wait_settled(400);
      @(posedge core_clk);
      if (edge_now() % 2 != 0) begin
        @(posedge core_clk);
      end
      for (int index = 0; index < ((trial == 1) ? 4 : 5); index++) begin
        inject_pattern[channel].push_back((index < 4 || trial == 2) ? INJECT_BAD : INJECT_GOOD);
      end
      start_traffic(channel, 100, channel, (trial == 1) ? 4 : 5);
      wait_accepted(channel);
      disturb_channel(channel, $sformatf("four kills in a row, then %s", endings[trial]), 1'b0);
      wait_flush_over(channel);
      lengths[trial] = flush_low_length[channel];
    end
    allow_kill_run = 1'b0;
    crc_policy[channel] = CRC_POLICY_MIXED;
    note($sformatf("kill burst: ready low for %0d cycles after four kills and a pass, %0d after four alone, %0d %s",
                   lengths[0], lengths[1], lengths[2], "after five"));
    for (int trial = 1; trial < 3; trial++) begin
      if (lengths[trial] != lengths[0] + 1) begin
        fail($sformatf("four kills followed by %s did not hold the flush one cycle longer than with a pass",
                       endings[trial]));
      end
    end
    write_register(REGISTER_CHANNEL_STATUS + channel, 0, (channel + 1) % 4);
    drain("kill runs of four and five");
  endtask

  // Hold the response port while every other read of the first 22 fails, so that the reissue list fills and the
  // eleventh kill waits at the head of the in-flight list. Grants stop once the 16 entries from it are used, and
  // the last ten sectors wait in the channel with their CRCs, one to an EDC word, in ten of the EDC buffer's 12
  // entries. Every sector must still meet its own CRC when the port is let go.
  task automatic crc_backlog(input int channel);
    note($sformatf("kill burst: ten sectors of channel %0d held behind a killed head with their CRCs", channel));
    crc_policy[channel] = CRC_POLICY_LEAD;
    defer_reissues = 1'b1;
    response_hold = 1'b1;
    for (int index = 0; index < 46; index++) begin
      inject_pattern[channel].push_back((index < 22 && index % 2 == 0) ? INJECT_BAD : INJECT_GOOD);
    end
    start_traffic(channel, 100, channel, 46);
    traffic_period[channel] = 2;
    wait_accepted(channel);
    wait_cycles(read_latency + 20);
    response_hold = 1'b0;
    wait_cycles(100);
    defer_reissues = 1'b0;
    crc_policy[channel] = CRC_POLICY_MIXED;
    drain("CRCs held behind a killed head");
    expect_register(REGISTER_CHANNEL_STATUS + channel, 0, 'h1F);
  endtask

  // Core edges

  function automatic longint edge_now();
    return longint'($realtime / core_period + 0.5);
  endfunction

  function automatic real core_edge_time(input longint edge_number);
    return (real'(edge_number) - 0.5) * core_period;
  endfunction

  // Falling edge of a recovered clock at or after a time, for clocks that do not drift
  function automatic real falling_edge_from(input int domain, input int channel, input real start);
    real period;
    real first;
    period = (domain == 2) ? 2.0 : 1.0;
    first = clock_phase[domain][channel] + period / 2.0;
    return first + period * $ceil((start - first) / period);
  endfunction

  int rank_orders [24][4];

  function automatic void list_rank_orders();
    int count;
    count = 0;
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        for (int third = 0; third < 4; third++) begin
          if (first == second || first == third || second == third) begin
            continue;
          end
          rank_orders[count] = '{first, second, third, 6 - first - second - third};
          count++;
        end
      end
    end
  endfunction

  // One read from each lane into a queue, offered one a cycle in the given order. The spacing holds each
  // sector back to 5 cycles behind the one before, the closest that the scheduler contract allows, and the
  // CRCs come 3.9 ns after their halves, so each verdict reaches the queue late and in the cycle of its pop.
  task automatic closest_spacing_group(input int queue, input int order [4], input int bad_mask);
    int lane;
    for (int rank = 0; rank < 4; rank++) begin
      lane = order[rank];
      void'(queue_read(lane, queue, bad_mask[lane] ? INJECT_BAD : INJECT_GOOD));
      while (lane_pending[lane].size() != 0 || lane_offer[lane] != null) begin
        @(posedge core_clk);
      end
    end
    note($sformatf("closest spacing: channels %0d %0d %0d %0d into queue %0d", order[0], order[1], order[2],
                   order[3], queue));
  endtask

  // Let a held consumer take one sector
  task automatic pop_one(input int queue);
    @(posedge core_clk);
    consumer_hold[queue] = 1'b0;
    @(posedge core_clk);
    consumer_hold[queue] = 1'b1;
  endtask

  task automatic wait_accepted(input int lane);
    while (traffic_left[lane] != 0 || lane_pending[lane].size() != 0 || lane_offer[lane] != null) begin
      @(posedge core_clk);
    end
  endtask

  // A sector whose read waits in the skid for room in a full queue stays in its buffer, and asks for the queue
  // once a pop lets the read in. The pop comes while another channel streams sectors into the queue, one a
  // cycle, so that both ask in the same cycle with their sectors at the pins far more than 5 cycles apart. The
  // streaming channel won the last grant, so it loses this one. Each channel streams once.
  task automatic held_meets_stream(input int queue);
    int held;
    longint accepted;

    // Fill the 64 positions and the 3 entries of the output stage, less one stream
    consumer_hold[queue] = 1'b1;
    start_traffic(0, 100, queue, 67 - STREAM_LENGTH);
    wait_accepted(0);
    for (int stream = 0; stream < 4; stream++) begin
      held = (stream + 2) % 4;
      if (stream > 0) begin
        repeat (STREAM_LENGTH) pop_one(queue);
      end

      // Give the stream 40 cycles more latency, so that it arrives well after the held sector
      channel_latency[stream] = read_latency + 40;
      start_traffic(stream, 100, queue, STREAM_LENGTH);
      wait_accepted(stream);
      accepted = cycle;
      channel_latency[stream] = read_latency;
      void'(queue_read(held, queue, INJECT_GOOD));
      wait_accepted(held);

      // Let the held read in halfway through the stream
      while (cycle < accepted + longint'(read_latency + 40 - STREAM_LENGTH / 2)) begin
        @(posedge core_clk);
      end
      pop_one(queue);
      wait_cycles(STREAM_LENGTH + 20);
      note($sformatf("crossing: channel %0d streamed into queue %0d as a held sector of channel %0d came in",
                     stream, queue, held));
    end
    consumer_hold[queue] = 1'b0;
  endtask

  task automatic run_crossing();
    bit bad;
    int bad_masks [12];
    bad_masks = '{'b0001, 'b0110, 'b1000, 'b0000, 'b1011, 'b0100, 'b0010, 'b1101, 'b1001, 'b0011, 'b1110, 'b0101};

    // Alternate channels 3 and 0
    crc_policy[3] = CRC_POLICY_LATE;
    crc_late_lag[3] = CRC_WINDOW_NS;
    crc_policy[0] = CRC_POLICY_NORMAL;
    start_traffic(3, 100, 2, 300);
    start_traffic(0, 100, 2, 300);
    traffic_period[3] = 2;
    traffic_phase[3] = 0;
    traffic_period[0] = 2;
    traffic_phase[0] = 1;
    bad_percent[3] = 8;
    bad_percent[0] = 8;
    note("crossing: channels 3 and 0 alternate into queue 2");
    wait_cycles(700);
    drain("alternating channels");

    // Send late CRCs into one queue
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_LATE;
      crc_late_lag[lane] = CRC_WINDOW_NS;
      start_traffic(lane, 100, 1, 100);
      traffic_period[lane] = 4;
      traffic_phase[lane] = lane;
      bad_percent[lane] = 12;
    end
    note("crossing: late CRCs on every channel into queue 1");
    wait_cycles(450);
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_MIXED;
      start_traffic(lane, 100, 1, 100);
      traffic_period[lane] = 4;
      traffic_phase[lane] = lane;
    end
    consumer_percent[1] = 60;
    wait_cycles(450);
    drain("late CRCs into one queue");

    // Send four channels into queue 0 at the closest spacing
    list_rank_orders();
    for (int channel = 0; channel < 4; channel++) begin
      crc_policy[channel] = CRC_POLICY_LATE;
      crc_late_lag[channel] = CRC_WINDOW_NS;
    end
    note("crossing: four channels into queue 0 at the closest spacing, late verdicts at each pop");
    for (int group = 0; group < 12; group++) begin
      closest_spacing_group(0, rank_orders[(group * 7) % 24], bad_masks[group]);
      wait_settled(600);
    end
    drain("closest spacing");

    // Meet a held sector at the grant
    for (int channel = 0; channel < 4; channel++) begin
      crc_policy[channel] = CRC_POLICY_MIXED;
    end
    held_meets_stream(2);
    drain("held sectors against streams");

    // Reverse verdicts on the next lap
    defer_reissues = 1'b1;
    crc_policy[1] = CRC_POLICY_NORMAL;
    for (int lap = 0; lap < 4; lap++) begin
      for (int offset = 0; offset < 64; offset++) begin
        bad = (lap % 2 == 0) ? (offset == 5 || offset == 12 || offset == 20 || offset == 33 || offset == 47)
                             : (offset == 9 || offset == 16 || offset == 28 || offset == 40 || offset == 55);
        inject_pattern[1].push_back(bad ? INJECT_BAD : INJECT_GOOD);
      end
    end
    note("crossing: verdicts at the pop cycle on four laps of queue 3");
    start_traffic(1, 100, 3, 128);
    while (traffic_left[1] != 0 || lane_offer[1] != null) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
    crc_policy[1] = CRC_POLICY_LATE;
    crc_late_lag[1] = CRC_WINDOW_NS;
    consumer_percent[3] = 50;
    start_traffic(1, 100, 3, 128);
    while (traffic_left[1] != 0 || lane_offer[1] != null) begin
      @(posedge core_clk);
    end
    wait_cycles(200);
    defer_reissues = 1'b0;
    drain("pop-cycle verdicts");
    expect_register(REGISTER_ERROR, 0, 'h0F);
  endtask

  // Two channels meeting at one queue

  // Put a channel's recovered clocks at one phase before they start, with no skew between the halves
  function automatic void place_channel_clocks(input int channel, input real phase);
    for (int domain = 0; domain < 3; domain++) begin
      clock_phase[domain][channel] = phase;
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_skew[lane][channel] = 0.0;
      fall_times[lane][channel].delete();
      fall_times[lane][channel].push_back(clock_phase[lane][channel] + half_period(lane, channel, 0));
      fall_edges[lane][channel] = 0;
    end
  endfunction

  // Time each read from acceptance to pop. At full rate a channel cannot win back a read slot that it lost, so
  // each later sector of the channel, and any sector behind one in its queue, pops later than lone reads did.
  function automatic void meet_pop(input int queue, input read_attempt attempt);
    int channel;
    int latency;
    int late;
    real later;
    channel = attempt.lane;
    latency = int'(cycle - attempt.accept_cycle);
    if (meet_calibrating) begin
      if (meet_baseline[channel] < 0 || latency < meet_baseline[channel]) begin
        meet_baseline[channel] = latency;
      end
      return;
    end
    if (cons_poison[queue]) begin
      return;
    end
    if (cycle >= window_start && cycle < window_end) begin
      window_pops[channel]++;
    end
    late = latency - meet_baseline[channel];
    if (late <= meet_late[channel]) begin
      return;
    end
    meet_late[channel] = late;
    later = -1.0;
    if (sector_of_attempt.exists(attempt.serial)) begin
      later = larger(sector_of_attempt[attempt.serial].launch_a, sector_of_attempt[attempt.serial].launch_b);
    end
    if (first_late_channel < 0) begin
      first_late_channel = channel;
      first_late_story = $sformatf("channel %0d read %0d (queue %0d, at the pins at cycle %0d), popped at cycle %0d",
                                   channel, attempt.lane_serial, queue, longint'(later / core_period + 0.5), cycle);
    end
    note($sformatf("queue meet: channel %0d pops %0d cycle%s late from read %0d (queue %0d, at the pins at %0d)",
                   channel, late, choose(late == 1, "", "s"), attempt.lane_serial, queue,
                   longint'(later / core_period + 0.5)));
  endfunction

  // A lane that stops taking reads in the run has a flushing channel. Its reads in flight may then end in any
  // outcome, which the run counts at its end rather than failing on each.
  function automatic void watch_meet();
    for (int channel = 0; channel < 2; channel++) begin
      if (sched_req_ready[channel] !== 1'b1 && meet_stop_cycle[channel] < 0) begin
        meet_stop_cycle[channel] = cycle;
        if (first_stop_channel < 0) begin
          first_stop_channel = channel;
        end
        note($sformatf("queue meet: lane %0d stopped taking reads", channel));
        model.disturb(channel);
        traffic_left[0] = 0;
        traffic_left[1] = 0;
      end
    end
  endfunction

  // Channels 0 and 1 read at full rate, and in each cycle their reads go to different queues. Channel 1's
  // clocks stand half a cycle behind channel 0's, so that its sectors complete one core cycle later, and a
  // sector of channel 1 asks for the queue of channel 0's next sector in the same cycle. The two queue orders
  // meet again at every offset between the streams but whole rounds of four, so the lost slots add up.
  task automatic run_queue_meet();
    int window;
    int status;
    bit spaced;
    string outcome;
    window = 1000;
    spaced = $test$plusargs("meet_spaced");
    spacing = 1'b0;
    spacing_checked = 1'b0;
    note("queue meet: queue spacing and its check off for the run's traffic, so it may break the scheduler contract");

    // Choose the queue orders
    if (spaced) begin
      for (int slot = 0; slot < 20; slot++) begin
        queue_pattern[0].push_back(slot / 5);
        queue_pattern[1].push_back((slot / 5 + 2) % 4);
      end
      note("queue meet: channel 0 reads queues 0 to 3 and channel 1 queues 2, 3, 0, 1, five reads to each in turn");
    end else begin
      queue_pattern[0] = '{0, 1, 2, 3};
      queue_pattern[1] = '{1, 3, 0, 2};
      note("queue meet: channel 0 reads queues 0, 1, 2, 3 and channel 1 queues 1, 3, 0, 2, in turn");
    end
    note($sformatf("queue meet: dq clocks of channel 0 at %0.2f ns and of channel 1 at %0.2f ns", clock_phase[0][0],
                   clock_phase[0][1]));

    // Time each channel alone
    meet_calibrating = 1'b1;
    for (int channel = 0; channel < 2; channel++) begin
      crc_policy[channel] = CRC_POLICY_EARLY;
      pattern_step[channel] = 0;
      start_traffic(channel, 100, -1, 8);
      wait_accepted(channel);
      wait_settled(400);
    end
    meet_calibrating = 1'b0;
    note($sformatf("queue meet: lone reads pop %0d cycles after acceptance on channel 0 and %0d on channel 1",
                   meet_baseline[0], meet_baseline[1]));
    if (meet_baseline[1] != meet_baseline[0] + 1) begin
      fail($sformatf("channel 1 sectors pop %0d cycles after channel 0's, expected one cycle later",
                     meet_baseline[1] - meet_baseline[0]));
    end
    drain("lone reads");
    spacing_breaks = 0;
    closest_gap = -1.0;

    // Run both channels together
    pattern_step[0] = 0;
    pattern_step[1] = 0;
    meet_watch = 1'b1;
    @(negedge core_clk);
    start_traffic(0, 100, -1, -1);
    start_traffic(1, 100, -1, -1);
    window_start = cycle + longint'(read_latency + 100);
    window_end = window_start + longint'(window);
    note($sformatf("queue meet: both channels at full rate, read rate counted over cycles %0d to %0d", window_start,
                   window_end));
    while (cycle < window_end && first_stop_channel < 0) begin
      @(posedge core_clk);
    end
    stop_traffic();

    // Report the first lost slot and flush
    if (first_late_channel >= 0) begin
      note($sformatf("queue meet: first lost read slot on %s", first_late_story));
    end
    if (first_stop_channel >= 0) begin
      read_register(REGISTER_CHANNEL_STATUS + first_stop_channel, status, 3);
      fail($sformatf("queue meet: channel %0d flushed, its lane stopped taking reads at %0d; CH_STATUS reads %02h%s",
                     first_stop_channel, meet_stop_cycle[first_stop_channel], status, status_text(status)));
    end
    wait_cycles(400);
    meet_watch = 1'b0;
    drain("queue meet");

    // Judge the run
    note($sformatf("queue meet: %0d sectors came within 5 cycles of the other channel's last sector for their queue",
                   spacing_breaks));
    if (closest_gap >= 0.0) begin
      note($sformatf("queue meet: closest sectors of the two channels at one queue %0.3f cycles apart",
                     closest_gap / core_period));
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (first_stop_channel < 0) begin
        note($sformatf("queue meet: channel %0d took %0d reads and popped %0d clean sectors in %0d cycles, %0d late",
                       channel, window_accepts[channel], window_pops[channel], window, meet_late[channel]));
        if (window_accepts[channel] != window || window_pops[channel] < window - window / 100) begin
          fail($sformatf("queue meet: channel %0d lost its read rate", channel));
        end
      end
      read_register(REGISTER_CHANNEL_STATUS + channel, status, 3);
      if (status[4:0] != 5'd0) begin
        fail($sformatf("queue meet: CH_STATUS of channel %0d reads %02h%s", channel, status, status_text(status)));
      end
    end
    outcome = $sformatf("%0d poisoned pops, %0d reissues, %0d retry limits", model.poisoned_pops, model.reissues,
                        model.limit_responses);
    if (model.poisoned_pops != 0 || model.reissues != 0 || model.limit_responses != 0) begin
      fail($sformatf("queue meet: reads ended outside outcome (a), %s", outcome));
    end else begin
      note($sformatf("queue meet: every read ended in one clean pop, %s", outcome));
    end
  endtask

  task automatic run_core_reset();
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 80, -1, -1);
      bad_percent[lane] = 8;
      crc_policy[lane] = CRC_POLICY_MIXED;
      consumer_percent[lane] = 50;
    end
    response_percent = 50;
    wait_cycles(400);
    core_reset_pulse(10);
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 80, -1, -1);
    end
    wait_cycles(300);
    drain("after first core reset");

    // Check registers after reset
    write_register(REGISTER_FLUSH_QUIET, 64);
    write_register(REGISTER_CONTROL, 0);
    write_register(REGISTER_RETRY_LIMIT, 1);
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 90, lane, -1);
    end
    consumer_percent[2] = 20;
    wait_cycles(300);
    core_reset_pulse(3);
    expect_register(REGISTER_CONTROL, 1, 'h1);
    expect_register(REGISTER_RETRY_LIMIT, 3, 'h7);
    expect_register(REGISTER_FLUSH_QUIET, 128, 'hFF);
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 80, -1, -1);
    end
    wait_cycles(300);
    drain("after second core reset");

    // Return reads issued under FLUSH_QUIET 250 after a short core reset
    write_register(REGISTER_FLUSH_QUIET, 250);
    note("core reset: reads with 240 cycles of latency, then a short core reset");
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_EARLY;
      next_latency[lane] = 240;
      void'(queue_read(lane, lane, INJECT_GOOD));
    end
    while (!lanes_empty()) begin
      @(posedge core_clk);
    end
    wait_cycles(10);
    core_reset_pulse(3);
    expect_register(REGISTER_FLUSH_QUIET, 128, 'hFF);
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_MIXED;
      start_traffic(lane, 80, -1, -1);
    end
    wait_cycles(200);
    drain("after old reads and a core reset");

    // Return a sector on every lane as a core reset ends
    note("core reset: every channel at full rate into its own queue, with sectors at the pins as the reset ends");
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_NORMAL;
      start_traffic(lane, 100, lane, -1);
    end
    wait_cycles(200);
    core_reset_pulse(5);
    for (int channel = 0; channel < 4; channel++) begin
      for (int domain = 0; domain < 3; domain++) begin
        if (first_launch[domain][channel] < launch_watch_from ||
            first_launch[domain][channel] >= launch_watch_from + ((domain == 2) ? 2.0 : 1.0) * core_period) begin
          fail($sformatf("no %s word reached channel %0d in the first cycle after the core reset",
                         choose(domain == 0, "dqa", choose(domain == 1, "dqb", "edc")), channel));
        end
      end
    end
    note("core reset: a word reached every lane in the first cycle after the reset");

    // Expect the old sectors dropped without a flag or count
    expect_register(REGISTER_ERROR, 0, 'hFF);
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(REGISTER_CHANNEL_STATUS + channel, 0, 'hFF);
      expect_register(REGISTER_DROPPED + channel, 0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 80, -1, -1);
    end
    wait_cycles(200);
    drain("after sectors at the end of a core reset");

    // Reset idle channels
    // With no word on the way, requests are taken 286 cycles after the pin rises, as after the first reset, also
    // when the pulse is as short as the interface allows and the buffer pointers stand away from zero.
    note("core reset: short resets with no word on the way");
    for (int round = 0; round < 2; round++) begin
      wait_settled(400);
      core_reset_pulse(3);
      if (reset_ready_delay < 285 || reset_ready_delay > 287) begin
        fail($sformatf("requests taken %0d cycles after a core reset of idle channels, expected 286 give or take one",
                       reset_ready_delay));
      end
    end
    wait_cycles(100);
    drain("after resets of idle channels");
    reset_at_full_code();
  endtask

  // A core reset empties every buffer, so a word just after it cannot overflow one, even where the reader stood at
  // the code that the cleared writer takes as full. Each round brings every EDC pointer to index 12 with lone reads,
  // resets the core for 3 cycles and sends one CRC with no sector, which reaches each EDC lane 10 to 12 cycles after
  // the release, as the writer samples the read pointer again. The two rounds start on edges of opposite parity, so
  // each EDC clock meets the release in both phases.
  task automatic reset_at_full_code();
    real released;
    real launch [4];
    real late;
    note("core reset: EDC pointers at the full code, a lone CRC on every EDC lane as the writers leave reset");
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_NORMAL;
    end
    for (int round = 0; round < 2; round++) begin
      // Move each EDC pointer to index 12
      wait_settled(400);
      for (int lane = 0; lane < 4; lane++) begin
        if (edc_words[lane] < BUFFER_DEPTH) begin
          start_traffic(lane, 100, lane, BUFFER_DEPTH - edc_words[lane]);
          traffic_period[lane] = 4;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        wait_accepted(lane);
      end
      wait_settled(400);
      for (int channel = 0; channel < 4; channel++) begin
        if (edc_words[channel] != BUFFER_DEPTH) begin
          fail($sformatf("bench sent %0d EDC words to channel %0d since the core reset, expected %0d",
                         edc_words[channel], channel, BUFFER_DEPTH));
        end
      end

      // Reset on an edge of the round's parity and send the CRCs
      @(posedge core_clk);
      if (edge_now() % 2 != round) begin
        @(posedge core_clk);
      end
      fork
        core_reset_pulse(3);
        begin
          @(posedge core_rst_n);
          released = $realtime + core_period / 2.0;
          for (int channel = 0; channel < 4; channel++) begin
            launch[channel] = falling_edge_from(2, channel, released + 10.0 * core_period);
            device_lone_crc(channel, launch[channel] - 0.5);
          end
        end
      join
      for (int channel = 0; channel < 4; channel++) begin
        late = first_launch[2][channel] - launch[channel];
        if (late < -0.01 || late > 0.01) begin
          fail($sformatf("lone CRC of channel %0d left at %0.3f ns, planned for %0.3f ns", channel,
                         first_launch[2][channel], launch[channel]));
        end
      end

      // Expect no overflow
      for (int channel = 0; channel < 4; channel++) begin
        expect_register(REGISTER_CHANNEL_STATUS + channel, 0, 'hFF);
      end
      note($sformatf("core reset: round %0d checked, lone CRCs launched %0.3f %0.3f %0.3f %0.3f ns after the release",
                     round, launch[0] - released, launch[1] - released, launch[2] - released,
                     launch[3] - released));
    end
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_MIXED;
    end
    drain("after resets with the EDC pointers at the full code");
  endtask

  task automatic run_phy_reset();
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 85, -1, -1);
      bad_percent[lane] = 5;
      crc_policy[lane] = CRC_POLICY_MIXED;
    end
    wait_cycles(300);
    phy_reset_pulse(0, 0, 30);
    start_traffic(0, 85, -1, -1);
    wait_cycles(200);
    phy_reset_pulse(1, 1, 30);
    start_traffic(1, 85, -1, -1);
    wait_cycles(200);
    phy_reset_pulse(2, 2, 15);
    start_traffic(2, 85, -1, -1);
    wait_cycles(200);
    phy_reset_pulse(3, 0, 4);
    start_traffic(3, 85, -1, -1);
    wait_cycles(200);
    drain("PHY resets");

    // Release each reset as a sector arrives
    // The lane takes reads until its ready falls, about 10 cycles after the reset is asserted, and the release
    // comes about 21 cycles plus the reset's length after it, so the 40-cycle device still sends a word at
    // every edge of the lane in reset.
    note("PHY resets: each domain of each channel alone at full rate, released as a sector arrives");
    for (int lane = 0; lane < 4; lane++) begin
      crc_policy[lane] = CRC_POLICY_NORMAL;
      bad_percent[lane] = 5;
      start_traffic(lane, 100, lane, -1);
    end
    wait_cycles(100);
    for (int channel = 0; channel < 4; channel++) begin
      for (int domain = 0; domain < 3; domain++) begin
        phy_reset_pulse(channel, domain, (domain == 2) ? 8 : 15, 1'b1, 1'b1);
        start_traffic(channel, 100, channel, -1);
        wait_cycles(100);
      end
    end
    drain("PHY resets as sectors arrive");
    run_flush_grant();
  endtask

  // Grants against a flush

  // Two reads wait in the skid behind a full queue while their sectors arrive, so that two pops let them in and
  // the channel is granted from its backlog in two consecutive cycles. The credit stops as soon as the channel
  // flushes, so only a backlog can give a grant in the cycle before the top sees the flush. A dqb reset is
  // asserted at the given offset from the first pop.
  task automatic grant_before_flush(input int channel, input int queue, input int offset);
    read_attempt held [2];
    longint first_pop;
    int other;
    other = (channel + 1) % 4;

    // Park two reads in the skid
    for (int index = 0; index < 2; index++) begin
      void'(queue_read(channel, queue, INJECT_GOOD));
      wait_accepted(channel);
      held[index] = last_accepted[channel];
    end
    wait_cycles(4);
    if (sched_req_ready[channel] !== 1'b0) begin
      fail($sformatf("lane %0d takes reads with two in its skid behind the full queue %0d", channel, queue));
    end
    wait_cycles(read_latency + 20);

    // Pop twice and reset the writer around the grants
    @(posedge core_clk);
    first_pop = cycle + 4;
    fork
      begin
        while (cycle < first_pop - 1) begin
          @(posedge core_clk);
        end
        consumer_hold[queue] = 1'b0;
        repeat (2) @(posedge core_clk);
        consumer_hold[queue] = 1'b1;
      end
      begin
        while (cycle < first_pop + offset) begin
          @(posedge core_clk);
        end
        wait_phy_edge(1, channel);
        dqb_rst_n[channel] = 1'b0;
        disturb_channel(channel, $sformatf("dqb reset %0d cycles from the first pop", offset), 1'b0);
        for (int index = 0; index < 2; index++) begin
          held[index].affected = 1'b1;
        end
        repeat (12) begin
          wait_phy_edge(1, channel);
        end
        dqb_rst_n[channel] = 1'b1;
      end
    join

    // Expect no rejected verdict
    wait_flush_over(channel);
    expect_register(REGISTER_ERROR, 0, 'hFF, other);
  endtask

  task automatic run_flush_grant();
    int channel;
    int queue;
    channel = 1;
    queue = 1;
    note($sformatf("flush grant: queue %0d held full, two reads of channel %0d in the skid, dqb resets near the grants",
                   queue, channel));
    crc_policy[channel] = CRC_POLICY_NORMAL;
    defer_reissues = 1'b1;
    consumer_hold[queue] = 1'b1;
    start_traffic(channel, 100, queue, 67);
    wait_accepted(channel);
    wait_cycles(read_latency + 40);
    for (int offset = -2; offset <= 3; offset++) begin
      grant_before_flush(channel, queue, offset);
    end
    consumer_hold[queue] = 1'b0;
    defer_reissues = 1'b0;
    drain("grants against a flush");
    expect_register(REGISTER_ERROR, 0, 'hFF);
  endtask

  // Hold a channel's dqb words 8 ns behind its dqa words at full rate, four times the skew that the PHY
  // contract allows. The pairing lag then needs more entries than the buffer has, so the dqa buffer overflows
  // while grants and passing verdicts are in flight.
  task automatic overflow_by_skew(input int channel, input int queue);
    crc_policy[channel] = CRC_POLICY_NORMAL;
    lane_skew[1][channel] = 8.0;
    timing_exempt[channel] = 1'b1;
    disturb_channel(channel, $sformatf("dqb words 8 ns behind dqa into queue %0d", queue), 1'b1);
    flush_armed[channel] = 1'b0;
    start_traffic(channel, 100, queue, 30);
    while (traffic_left[channel] != 0 || lane_offer[channel] != null || lane_pending[channel].size() != 0) begin
      @(posedge core_clk);
    end

    // Send the reissues with their halves together, so that they do not overflow the buffer again
    lane_skew[1][channel] = 0.0;
    wait_cycles(600);
    finish_flush(channel);
    drain("overflow");
    timing_exempt[channel] = 1'b0;
  endtask

  // A read accepted as a flush starts comes back 127 cycles later, the longest that FLUSH_QUIET at 128
  // allows. Its sector must reach the channel inside the flush, and the first read after the flush must get
  // its own sector. The first try times the flush of a lone CRC, and the others place the read on the last
  // edges at which the lane still accepts.
  task automatic read_at_flush_start(input int channel, input int queue);
    longint trigger;
    longint fall;
    longint offered;
    crc_policy[channel] = CRC_POLICY_EARLY;
    fall = 0;
    for (int trial = 0; trial < 5; trial++) begin
      // Start on an even edge, so that the EDC clock stands at the same phase each time
      @(posedge core_clk);
      if (edge_now() % 2 != 0) begin
        @(posedge core_clk);
      end
      trigger = edge_now();
      device_lone_crc(channel);
      disturb_channel(channel, "a CRC with no sector");
      offered = trigger + fall - longint'(trial) - 1;
      if (trial > 0) begin
        while (edge_now() < offered) begin
          @(posedge core_clk);
        end
        next_latency[channel] = 127;
        void'(queue_read(channel, (queue + trial) % 4, INJECT_GOOD));
      end
      while (sched_req_ready[channel] === 1'b1) begin
        @(posedge core_clk);
      end
      if (trial == 0) begin
        fall = edge_now() - trigger;
        note($sformatf("lane %0d stops accepting %0d cycles after a lone CRC is queued", channel, fall));
      end else begin
        note($sformatf("read with 127 cycles of latency offered for edge %0d, lane %0d stopped accepting at %0d",
                       offered + 1, channel, edge_now()));
        void'(queue_read(channel, (queue + trial) % 4, INJECT_GOOD));
      end
      wait_flush_over(channel);
      wait_settled(400);
    end
    crc_policy[channel] = CRC_POLICY_MIXED;
    write_register(REGISTER_CHANNEL_STATUS + channel, 0, (channel + 1) % 4);
  endtask

  // Skew of the other half that makes the given lane launch 1 to 2 ns ahead. Reads are accepted at core
  // edges, so each lane launches at a fixed offset from the due time.
  function automatic real lagging_skew(input int channel, input int leading);
    real due;
    real leading_offset;
    real lagging_offset;
    due = core_edge_time(edge_now());
    leading_offset = falling_edge_from(leading, channel, due) - due;
    lagging_offset = falling_edge_from(1 - leading, channel, due) - due;
    return lagging_offset + ((lagging_offset >= leading_offset) ? 0.5 : 1.5);
  endfunction

  // Overflow one buffer of a channel before the others. Its lane leads the other by 1 to 2 ns, or for the
  // EDC lane each word carries one CRC, 3.5 ns ahead of its halves. The response port is held while half
  // the reads fail, so the reissue list fills, grants stop and the buffers fill.
  task automatic overflow_first(input int channel, input int buffer);
    int status;
    int waited;
    string name;
    name = choose(buffer == 0, "dqa", choose(buffer == 1, "dqb", "edc"));
    if (buffer < 2) begin
      lane_skew[1 - buffer][channel] = lagging_skew(channel, buffer);
    end else begin
      crc_policy[channel] = CRC_POLICY_LEAD;
    end
    disturb_channel(channel, $sformatf("%s buffer made to overflow first", name), 1'b1);
    clean_needed[channel] = 1'b0;
    response_hold = 1'b1;
    bad_percent[channel] = 50;
    start_traffic(channel, 100, channel, 80);
    if (buffer == 2) begin
      traffic_period[channel] = 2;
    end
    waited = 0;
    while (sched_req_ready[channel] === 1'b1 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    traffic_left[channel] = 0;
    wait_cycles(20);
    response_hold = 1'b0;
    wait_flush_over(channel);
    drain($sformatf("%s overflow on channel %0d", name, channel));
    read_register(REGISTER_CHANNEL_STATUS + channel, status, (channel + 1) % 4);
    note($sformatf("channel %0d status %02h", channel, status));
    if (status[buffer] !== 1'b1) begin
      fail($sformatf("CH_STATUS of channel %0d reads %02h after its %s buffer overflowed", channel, status, name));
    end
    write_register(REGISTER_CHANNEL_STATUS + channel, 0, (channel + 1) % 4);
    lane_skew[0][channel] = 0.0;
    lane_skew[1][channel] = 0.0;
    crc_policy[channel] = CRC_POLICY_MIXED;
  endtask

  task automatic run_overflow();
    int status;
    int dropped;
    int held;

    overflow_by_skew(1, 0);
    read_register(REGISTER_CHANNEL_STATUS + 1, status, 2);
    read_register(REGISTER_DROPPED + 1, dropped, 2);
    note($sformatf("channel 1 status %02h, %0d words dropped", status, dropped));
    if (status[0] !== 1'b1 || dropped == 0) begin
      fail("channel 1 shows no dqa overflow with dropped words");
    end
    expect_register(REGISTER_ERROR, 0, 'h0F);
    for (int channel = 0; channel < 2; channel++) begin
      write_register(REGISTER_CHANNEL_STATUS + channel, 0);
      expect_register(REGISTER_CHANNEL_STATUS + channel, 0, 'h1F);
      expect_register(REGISTER_CRC_ERRORS + channel, 0);
      expect_register(REGISTER_DROPPED + channel, 0);
    end

    // Flush with a read in the skid
    consumer_hold[2] = 1'b1;
    start_traffic(2, 100, 2, -1);
    held = 0;
    while (held < 20) begin
      @(posedge core_clk);
      held = (sched_req_ready[2] === 1'b0) ? held + 1 : 0;
    end
    traffic_left[2] = 0;
    wait_cycles(read_latency + 60);
    model.expect_skid_flush(2, last_accepted[2].lane_serial - 1);
    note("queue 2 full, two reads in the skid of lane 2");
    phy_reset_pulse(2, 1, 5, 1'b0);
    wait_cycles(50);
    consumer_hold[2] = 1'b0;
    drain("skid at flush");

    // Read accepted at the flush start
    read_at_flush_start(1, 3);
    drain("read at the flush start");

    // Flush grants in flight with the CRC check off
    write_register(REGISTER_CONTROL, 0);
    note("overflow: CRC check off, flushes with grants in flight");
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 100, lane, -1);
      bad_percent[lane] = 10;
      crc_policy[lane] = CRC_POLICY_MIXED;
    end
    wait_cycles(100);
    phy_reset_pulse(3, 0, 4);
    start_traffic(3, 100, 3, -1);
    wait_cycles(100);
    phy_reset_pulse(2, 2, 3);
    start_traffic(2, 100, 2, -1);
    wait_cycles(100);
    drain("PHY resets with the check off");
    overflow_by_skew(3, 1);
    expect_register(REGISTER_CHANNEL_STATUS + 3, 'h01, 'h01);
    write_register(REGISTER_CONTROL, 1);
    for (int channel = 2; channel < 4; channel++) begin
      write_register(REGISTER_CHANNEL_STATUS + channel, 0);
    end

    // Overflow each buffer first
    note("overflow: each buffer of each channel made to overflow first");
    for (int channel = 0; channel < 4; channel++) begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        overflow_first(channel, buffer);
      end
    end
  endtask

  task automatic run_alignment();
    int value;
    int sent;
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 70, lane, -1);
      crc_policy[lane] = CRC_POLICY_NORMAL;
    end
    wait_cycles(200);

    // Leave out a CRC
    timing_exempt[0] = 1'b1;
    drop_crc[0] = 1;
    disturb_channel(0, "one CRC left out");
    wait_flush_over(0);
    wait_cycles(150);

    // Add a CRC
    timing_exempt[1] = 1'b1;
    extra_crc[1] = 1;
    disturb_channel(1, "one extra CRC");
    wait_flush_over(1);
    wait_cycles(150);

    // Leave out a dqa word
    timing_exempt[2] = 1'b1;
    drop_half[0][2] = 1;
    disturb_channel(2, "one dqa word left out");
    wait_flush_over(2);
    wait_cycles(150);

    // Add a dqa word
    timing_exempt[3] = 1'b1;
    extra_half[0][3] = 1;
    disturb_channel(3, "one extra dqa word");
    wait_flush_over(3);
    wait_cycles(150);

    // Leave out a dqb word
    drop_half[1][1] = 1;
    disturb_channel(1, "one dqb word left out");
    wait_flush_over(1);
    wait_cycles(150);

    // Send dqa words twice
    start_traffic(2, 100, 2, -1);
    wait_cycles(100);
    duplicate_span[2] = 7;
    duplicate_left[2] = 7;
    disturb_channel(2, "seven dqa words sent twice");
    wait_flush_over(2);
    wait_cycles(150);
    drain("alignment faults");
    for (int channel = 0; channel < 4; channel++) begin
      write_register(REGISTER_CHANNEL_STATUS + channel, 0);
    end

    // Send a lone CRC
    // On an idle channel every word that arrives is skipped by the flush, so CH_DROPPED counts each one.
    sent = words_sent[2];
    device_lone_crc(2);
    disturb_channel(2, "a CRC with no sector");
    wait_flush_over(2);
    expect_register(REGISTER_DROPPED + 2, words_sent[2] - sent, 'hFFFF, 1);

    // Send unsolicited sectors
    sent = words_sent[0];
    device_unsolicited(0, 16);
    disturb_channel(0, "sixteen sectors with no request");
    wait_flush_over(0);
    read_register(REGISTER_ERROR, value, 1);
    if (value[4] !== 1'b1) begin
      fail($sformatf("ERROR reads %02h after a sector with no request on channel 0", value));
    end
    expect_register(REGISTER_DROPPED + 0, words_sent[0] - sent, 'hFFFF, 1);
    write_register(REGISTER_ERROR, 'h10, 1);
    expect_register(REGISTER_ERROR, 0, 'hFF, 1);

    // Send a lone dqb word to an idle channel
    write_register(REGISTER_CHANNEL_STATUS + 3, 0, 1);
    sent = words_sent[3];
    device_lone_half(1, 3);
    disturb_channel(3, "a dqb word with no partner");
    wait_flush_over(3);
    expect_register(REGISTER_CHANNEL_STATUS + 3, 'h10, 'h1F, 1);
    expect_register(REGISTER_DROPPED + 3, words_sent[3] - sent, 'hFFFF, 1);

    // Overflow an idle channel's dqa buffer with unpaired words
    // The half watchdog flushes the channel only after the buffer has filled, so the last few words are dropped at
    // the writer. Those never cross into the core, so CH_DROPPED stays below the count sent.
    write_register(REGISTER_CHANNEL_STATUS + 3, 0, 1);
    sent = words_sent[3];
    for (int count = 0; count < 20; count++) begin
      device_lone_half(0, 3);
    end
    disturb_channel(3, "twenty dqa words with no partner");
    wait_flush_over(3);
    expect_register(REGISTER_CHANNEL_STATUS + 3, 'h11, 'h1F, 1);
    read_register(REGISTER_DROPPED + 3, value, 1);
    note($sformatf("channel 3 counted %0d of %0d unpaired dqa words as dropped", value, words_sent[3] - sent));
    if (value < 12 || value >= words_sent[3] - sent) begin
      fail($sformatf("CH_DROPPED of channel 3 reads %0d after %0d dqa words overflowed its buffer", value,
                     words_sent[3] - sent));
    end

    // Leave out the CRC of a lone read
    write_register(REGISTER_CHANNEL_STATUS + 1, 0, 2);
    drop_crc[1] = 1;
    disturb_channel(1, "the CRC of a lone read left out");
    void'(queue_read(1, 1, INJECT_GOOD));
    wait_flush_over(1);
    expect_register(REGISTER_CHANNEL_STATUS + 1, 'h08, 'h1F, 2);
    for (int channel = 0; channel < 4; channel++) begin
      write_register(REGISTER_CHANNEL_STATUS + channel, 0, 1);
    end
    for (int channel = 0; channel < 4; channel++) begin
      timing_exempt[channel] = 1'b0;
      start_traffic(channel, 70, -1, 200);
    end
    wait_cycles(400);
    drain("after alignment faults");

    // End a flush at each pointer position
    // Each round moves the lane buffers' pointers by one word with a read on every channel, then flushes
    // every channel with a lone CRC, so that over 24 rounds the readers restart at each of the 24 codes.
    write_register(REGISTER_FLUSH_QUIET, 64);
    note("alignment: flushes ending at each pointer position");
    for (int round = 0; round < 24; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        void'(queue_read(lane, lane, INJECT_GOOD));
      end
      wait_settled(200);
      for (int channel = 0; channel < 4; channel++) begin
        device_lone_crc(channel);
        disturb_channel(channel, "a CRC with no sector", 1'b0);
      end
      for (int channel = 0; channel < 4; channel++) begin
        wait_flush_over(channel);
      end
    end
    write_register(REGISTER_FLUSH_QUIET, 128);
    for (int channel = 0; channel < 4; channel++) begin
      write_register(REGISTER_CHANNEL_STATUS + channel, 0);
    end
    drain("flushes at each position");
  endtask

  // A configuration read that waits in its lane's slot, while two other responses fill the response port,
  // keeps its own tag and data when a write of the same lane leaves the skid behind it
  task automatic read_held_behind_write(input int lane);
    request_item first;
    request_item second;
    request_item held;
    request_item write;
    int original;
    read_register(REGISTER_FLUSH_QUIET, original, lane);
    response_hold = 1'b1;
    first = send_config((lane + 1) % 4, 1'b0, REGISTER_RETRY_LIMIT, 0);
    second = send_config((lane + 2) % 4, 1'b0, REGISTER_CONTROL, 0);
    wait_cycles(6);
    held = send_config(lane, 1'b0, REGISTER_FLUSH_QUIET, 0);
    write = send_config(lane, 1'b1, REGISTER_FLUSH_QUIET, (original == 200) ? 100 : 200);
    wait_config(lane, write);
    wait_cycles(4);
    response_hold = 1'b0;
    wait_config(lane, held);
    wait_config((lane + 1) % 4, first);
    wait_config((lane + 2) % 4, second);
    if (held.config_value != original) begin
      fail($sformatf("FLUSH_QUIET read on lane %0d behind a write of its lane returned %0d, expected %0d", lane,
                     held.config_value, original));
    end
    write_register(REGISTER_FLUSH_QUIET, original, lane);
  endtask

  // The response port resumes its rotation after the last source taken, however long it has been idle. Lane 1's
  // read data leaves from source 5, so after a pause the reads of lanes 0 and 2, which reach their slots together,
  // leave lane 2's first.
  task automatic response_rotation();
    request_item later;
    request_item sooner;
    int value;
    read_register(REGISTER_RETRY_LIMIT, value, 1);
    wait_cycles(20);
    later = send_config(0, 1'b0, REGISTER_CONTROL, 0);
    sooner = send_config(2, 1'b0, REGISTER_FLUSH_QUIET, 0);
    wait_config(0, later);
    wait_config(2, sooner);
    note($sformatf("config: after a pause, lane 2's read data left at cycle %0d and lane 0's at %0d",
                   sooner.done_cycle, later.done_cycle));
    if (sooner.done_cycle >= later.done_cycle) begin
      fail("the response port did not resume its rotation after lane 1's slot");
    end
  endtask

  task automatic run_config();
    int value;
    int sent_before [4];
    int tag;
    int counts [4];
    int clear_order [4] = '{0, 1, 3, 2};

    // Read reset values
    note("config: reset values");
    expect_register(REGISTER_CONTROL, 1);
    expect_register(REGISTER_RETRY_LIMIT, 3);
    expect_register(REGISTER_FLUSH_QUIET, 128);
    expect_register(REGISTER_ERROR, 0);
    expect_register(REGISTER_FLUSH, 0);
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(REGISTER_CHANNEL_STATUS + channel, 0);
      expect_register(REGISTER_CRC_ERRORS + channel, 0);
      expect_register(REGISTER_DROPPED + channel, 0);
    end
    expect_register('h05, 0);
    expect_register('h14, 0);
    expect_register('hFF, 0);

    // Write and read back
    write_register(REGISTER_RETRY_LIMIT, 5);
    expect_register(REGISTER_RETRY_LIMIT, 5);
    write_register(REGISTER_RETRY_LIMIT, 3, 2);
    expect_register(REGISTER_RETRY_LIMIT, 3, 'hFFFF, 3);
    write_register(REGISTER_FLUSH_QUIET, 200);
    expect_register(REGISTER_FLUSH_QUIET, 200);
    write_register(REGISTER_FLUSH_QUIET, 10);
    expect_register(REGISTER_FLUSH_QUIET, 64);
    write_register(REGISTER_FLUSH_QUIET, 63);
    expect_register(REGISTER_FLUSH_QUIET, 64);
    write_register(REGISTER_FLUSH_QUIET, 255);
    expect_register(REGISTER_FLUSH_QUIET, 255);
    write_register(REGISTER_FLUSH, 'hF);
    expect_register(REGISTER_FLUSH, 0);
    for (int lane = 0; lane < 4; lane++) begin
      read_held_behind_write(lane);
    end
    response_rotation();
    write_register('h05, 'h1234);
    expect_register('h05, 0);
    write_register(REGISTER_ERROR, 'hFF);
    expect_register(REGISTER_ERROR, 0);

    // Flush with FLUSH_QUIET at 64
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 80, -1, -1);
      bad_percent[lane] = 4;
      crc_policy[lane] = CRC_POLICY_MIXED;
    end
    wait_cycles(200);
    write_register(REGISTER_FLUSH_QUIET, 0, 3);
    expect_register(REGISTER_FLUSH_QUIET, 64, 'hFFFF, 3);
    phy_reset_pulse(1, 0, 4);
    note($sformatf("flush with FLUSH_QUIET 64 held ready low for %0d cycles", flush_low_length[1]));
    start_traffic(1, 80, -1, -1);
    wait_cycles(200);
    drain("short quiet time");
    write_register(REGISTER_FLUSH_QUIET, 128);

    // Toggle CRC checking
    for (int channel = 0; channel < 4; channel++) begin
      write_register(REGISTER_CHANNEL_STATUS + channel, 1);
      sent_before[channel] = bad_crcs_sent[channel];
    end
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 70, -1, -1);
      bad_percent[lane] = 10;
    end
    wait_cycles(300);
    write_register(REGISTER_CONTROL, 0, 3);
    note("config: CRC check disabled");
    wait_cycles(400);
    write_register(REGISTER_CONTROL, 1, 2);
    note("config: CRC check enabled");
    wait_cycles(300);
    drain("check toggled");

    // Toggle CRC checking inside a full-rate burst
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 100, lane, -1);
      bad_percent[lane] = 10;
    end
    wait_cycles(150);
    write_register(REGISTER_CONTROL, 0, 1);
    note("config: CRC check disabled in a full-rate burst");
    wait_cycles(150);
    write_register(REGISTER_CONTROL, 1, 0);
    note("config: CRC check enabled in a full-rate burst");
    wait_cycles(150);
    drain("check toggled in a burst");
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(REGISTER_CRC_ERRORS + channel, bad_crcs_sent[channel] - sent_before[channel]);
    end

    // Clear one channel's counters at a time, each from its own lane
    foreach (clear_order[step]) begin
      for (int channel = 0; channel < 4; channel++) begin
        read_register(REGISTER_CRC_ERRORS + channel, counts[channel]);
      end
      write_register(REGISTER_CHANNEL_STATUS + clear_order[step], 0, clear_order[step]);
      for (int channel = 0; channel < 4; channel++) begin
        expect_register(REGISTER_CRC_ERRORS + channel, (channel == clear_order[step]) ? 0 : counts[channel]);
      end
    end

    // Lower the retry limit
    write_register(REGISTER_RETRY_LIMIT, 1);
    for (int count = 0; count < 3; count++) begin
      tag = model.allocate_tag();
      always_bad_tag[tag] = 1'b1;
      lane_pending[2].push_back(new_read(tag, 2, 0, INJECT_BAD));
    end
    wait_cycles(300);
    drain("retry limit 1");
    write_register(REGISTER_RETRY_LIMIT, 0);
    tag = model.allocate_tag();
    always_bad_tag[tag] = 1'b1;
    lane_pending[0].push_back(new_read(tag, 1, 0, INJECT_BAD));
    wait_cycles(200);
    drain("retry limit 0");
    write_register(REGISTER_RETRY_LIMIT, 3);

    // Fill one queue from four lanes
    note("config: four lanes into a nearly full queue 0");
    consumer_hold[0] = 1'b1;
    start_traffic(0, 100, 0, 62);
    wait_cycles(read_latency + 150);
    log_pop_lanes = 1'b1;
    log_pop_queue = 0;
    pop_lane_log.delete();
    one_lane_per_queue = 1'b0;

    // Let every lane fill its skid at once, so that the lanes contend for the queue, and hold back the device
    // reads instead, as far as FLUSH_QUIET allows
    slack_cycles = 1000;
    @(negedge core_clk);
    log_pop_from = cycle;
    for (int count = 0; count < 4; count++) begin
      for (int lane = 0; lane < 4; lane++) begin
        void'(queue_read(lane, 0, INJECT_GOOD));
      end
    end
    drive_requests();
    wait_cycles(read_latency + 100);
    consumer_hold[0] = 1'b0;
    drain("four lanes into one queue");
    one_lane_per_queue = 1'b1;
    slack_cycles = SPACING_SLACK_CYCLES;
    log_pop_lanes = 1'b0;
    check_rotation();

    // Hold the ports
    note("config: response port held, consumers stalling");
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic(lane, 70, -1, -1);
      bad_percent[lane] = 3;
    end
    stall_per_mille = 5;
    wait_cycles(200);
    response_hold = 1'b1;
    wait_cycles(150);
    response_hold = 1'b0;
    wait_cycles(150);
    consumer_hold[1] = 1'b1;
    wait_cycles(200);
    consumer_hold[1] = 1'b0;
    wait_cycles(200);
    drain("held ports");
  endtask

  // Lanes reserving one queue in the same cycle take turns, starting after the last winner
  function automatic void check_rotation();
    int expected;
    if (pop_lane_log.size() != 16) begin
      fail($sformatf("queue 0 popped %0d of the 16 contended reads", pop_lane_log.size()));
      return;
    end
    expected = 1;
    for (int index = 0; index < 16; index++) begin
      if (pop_lane_log[index] != expected) begin
        fail($sformatf("queue 0 popped lane %0d at place %0d of the contended reads, expected lane %0d",
                       pop_lane_log[index], index, expected));
        return;
      end
      expected = (expected + 1) % 4;
    end
  endfunction

  // Run a little traffic with every clock root on scan_clk and scan_en low
  task automatic run_test_mode();
    for (int lane = 0; lane < 4; lane++) begin
      timing_exempt[lane] = 1'b1;
      crc_policy[lane] = CRC_POLICY_NORMAL;
      bad_percent[lane] = 5;
      start_traffic(lane, 60, -1, 60);
    end
    note("test mode: reads on every channel with scan_clk at each clock root");
    wait_cycles(200);
    drain("test mode");
  endtask

  // Run selection

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("trace=%d", trace_channel)) begin
      trace_channel = -1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 0;
    end
    if (!$value$plusargs("min_bytes_per_cycle=%d", bench_minimum)) begin
      bench_minimum = 128;
    end
    spacing = !$test$plusargs("no_spacing");
    model = new();
    traffic_random = new(seed * 4 + 0);
    port_random = new(seed * 4 + 1);
    phy_random = new(seed * 4 + 2);
    idle_random = new(seed * 4 + 3);
    for (int lane = 0; lane < 4; lane++) begin
      lane_offer[lane] = null;
      last_accepted[lane] = null;
      duplicate_anchor[lane] = null;
    end
    cycle_limit = (run_cycles > 0) ? run_cycles + 20000 : 30000;

    // Take the core cycle from scan_clk, which every clock root uses in test mode
    if (test_name == "test_mode") begin
      scan_clocking = 1'b1;
      test_mode = 1'b1;
      core_period = 10.0;
    end
    set_clocks(test_name == "random", seed % 2);
    if (test_name == "queue_meet") begin
      place_channel_clocks(0, 0.25);
      place_channel_clocks(1, 0.75);
    end
    $display("forktail_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    if (!spacing) begin
      $display("forktail_tb: queue spacing off, so the bench breaks the scheduler contract");
    end
    for (int channel = 0; channel < 4; channel++) begin
      $display("channel %0d phases: dqa %0.3f dqb %0.3f edc %0.3f ns", channel, clock_phase[0][channel],
               clock_phase[1][channel], clock_phase[2][channel]);
    end
    clocks_ready = 1'b1;
    reset_all();
    ports_always_ready();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "kill_burst": run_kill_burst();
      "crossing": run_crossing();
      "queue_meet": run_queue_meet();
      "core_reset": run_core_reset();
      "phy_reset": run_phy_reset();
      "flush_grant": run_flush_grant();
      "overflow": run_overflow();
      "alignment": run_alignment();
      "config": run_config();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
