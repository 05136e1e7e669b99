// Drifting-phase latency run
`timescale 1ns / 1ps

`ifndef FORKTAIL_REFERENCE_MODEL_SV
`include "reference_model.sv"
`endif

module drift_tb;

  import forktail_reference::*;

  localparam int HISTOGRAM_SIZE = 16;
  localparam int REPORT_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 5000;

  class sector_read;
    longint read_edge;
    int channel;
    int queue;
    int position;
    logic [255:0] data;
    bit kill;
  endclass

  forktail_tb bench ();

  // Run settings
  int seed = 1;
  int data_bound = 7;
  int kill_bound = 9;
  string clock_plan = "drift";
  random_source clock_random;

  // Sector register of each channel (edge R)
  wire [3:0] read_valid = {bench.dut.u_channel3.u_deskew.read_valid, bench.dut.u_channel2.u_deskew.read_valid,
                           bench.dut.u_channel1.u_deskew.read_valid, bench.dut.u_channel0.u_deskew.read_valid};
  wire [7:0] read_queue = {bench.dut.u_channel3.u_deskew.read_queue, bench.dut.u_channel2.u_deskew.read_queue,
                           bench.dut.u_channel1.u_deskew.read_queue, bench.dut.u_channel0.u_deskew.read_queue};
  wire [23:0] read_position = {bench.dut.u_channel3.u_deskew.read_position,
                               bench.dut.u_channel2.u_deskew.read_position,
                               bench.dut.u_channel1.u_deskew.read_position,
                               bench.dut.u_channel0.u_deskew.read_position};
  wire [1023:0] read_sector = {bench.dut.u_channel3.u_deskew.read_sector, bench.dut.u_channel2.u_deskew.read_sector,
                               bench.dut.u_channel1.u_deskew.read_sector, bench.dut.u_channel0.u_deskew.read_sector};

  // Channel verdict outputs
  wire [3:0] verdict_valid = bench.dut.verdict_valid;
  wire [3:0] verdict_kill = bench.dut.verdict_kill;
  wire [7:0] verdict_queue = bench.dut.verdict_queue;
  wire [23:0] verdict_position = bench.dut.verdict_position;

  // Register-file writes
  wire [3:0] write_valid = bench.dut.write_valid;
  wire [23:0] write_position = bench.dut.write_position;
  wire [1023:0] write_data = bench.dut.write_data;

  // Position bits and pop-time check of each queue
  wire [15:0] queue_verdicts = bench.dut.verdict_hit;
  wire [255:0] checked = {bench.dut.u_queue3.checked, bench.dut.u_queue2.checked, bench.dut.u_queue1.checked,
                          bench.dut.u_queue0.checked};
  wire [255:0] poisoned = {bench.dut.u_queue3.poisoned, bench.dut.u_queue2.poisoned, bench.dut.u_queue1.poisoned,
                           bench.dut.u_queue0.poisoned};
  wire [3:0] release_head = {bench.dut.u_queue3.release_head, bench.dut.u_queue2.release_head,
                             bench.dut.u_queue1.release_head, bench.dut.u_queue0.release_head};
  wire [3:0] head_checked = {bench.dut.u_queue3.head_checked, bench.dut.u_queue2.head_checked,
                             bench.dut.u_queue1.head_checked, bench.dut.u_queue0.head_checked};
  wire [15:0] verdict_at_head = {bench.dut.u_queue3.verdict_at_head, bench.dut.u_queue2.verdict_at_head,
                                 bench.dut.u_queue1.verdict_at_head, bench.dut.u_queue0.verdict_at_head};
  wire [3:0] head_kill = {bench.dut.u_queue3.head_kill, bench.dut.u_queue2.head_kill,
                          bench.dut.u_queue1.head_kill, bench.dut.u_queue0.head_kill};
  wire [23:0] pop_pointer = {bench.dut.u_queue3.pop_pointer, bench.dut.u_queue2.pop_pointer,
                             bench.dut.u_queue1.pop_pointer, bench.dut.u_queue0.pop_pointer};

  // Sectors in flight
  sector_read unwritten [4][64][$];
  sector_read verdict_order [4][$];
  sector_read unapplied [4][64][$];
  logic [63:0] last_checked [4] = '{default: '0};

  // Results
  int data_histogram [HISTOGRAM_SIZE] = '{default: 0};
  int kill_histogram [HISTOGRAM_SIZE] = '{default: 0};
  int pass_histogram [HISTOGRAM_SIZE] = '{default: 0};
  int worst_data = -1;
  int worst_kill = -1;
  int worst_pass = -1;
  string worst_data_text = "";
  string worst_kill_text = "";
  string worst_pass_text = "";
  int reads_total = 0;
  int kills_total = 0;
  int passes_total = 0;
  int consumed_kills = 0;
  int consumed_passes = 0;
  int consumed_with_others = 0;
  int consumed_by_channel [4] = '{default: 0};
  int arrivals [5] = '{default: 0};
  int placeholders = 0;
  int violations = 0;
  int misaligned = 0;
  int misordered = 0;
  int stray_writes = 0;
  int lost = 0;

  // PHY pins
  real half_launch [2][4][$];
  real crc_launch [4][$];
  real sector_later [4][$];
  int sectors_at_pins = 0;
  real widest_half_gap = 0.0;
  real earliest_crc = 0.0;
  real latest_crc = 0.0;

  function automatic void violation(input string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("DRIFT VIOLATION: %s (cycle %0d)", message, bench.cycle);
    end
  endfunction

  function automatic string describe(input sector_read read);
    return $sformatf("read at cycle %0d on channel %0d for queue %0d position %0d", read.read_edge, read.channel,
                     read.queue, read.position);
  endfunction

  function automatic void count(ref int histogram [HISTOGRAM_SIZE], input longint latency);
    histogram[(latency < HISTOGRAM_SIZE - 1) ? latency : HISTOGRAM_SIZE - 1]++;
  endfunction

  // Clocks

  // The bench's own random run puts each clock either off frequency or on a walk, by up to
  // 3000 and 4000 ppm. Give every clock both here, each a few hundred ppm.
  function automatic void set_drift();
    real offset_ppm;
    real walk_ppm;
    real skew;
    int first_lane;
    for (int domain = 0; domain < 3; domain++) begin
      for (int channel = 0; channel < 4; channel++) begin
        offset_ppm = (clock_random.percent(50) ? -1.0 : 1.0) * (100.0 + 400.0 * clock_random.fraction());
        walk_ppm = 100.0 + 400.0 * clock_random.fraction();
        bench.clock_offset[domain][channel] = offset_ppm * 1.0e-6;
        bench.clock_walk[domain][channel] = walk_ppm * 1.0e-6;
      end
    end

    // Delay one half by up to 0.95 ns, so that with the falling-edge launch the halves reach up to 2 ns apart
    for (int channel = 0; channel < 4; channel++) begin
      first_lane = clock_random.below(2);
      skew = 0.5 + 0.45 * clock_random.fraction();
      bench.lane_skew[first_lane][channel] = 0.0;
      bench.lane_skew[1 - first_lane][channel] = skew;
    end
  endfunction

  function automatic void show_clocks();
    string names [3];
    names = '{"dqa", "dqb", "edc"};
    for (int channel = 0; channel < 4; channel++) begin
      for (int domain = 0; domain < 3; domain++) begin
        $display("drift: channel %0d %s phase %0.3f ns, offset %0.0f ppm, walk %0.0f ppm", channel, names[domain],
                 bench.clock_phase[domain][channel], bench.clock_offset[domain][channel] * 1.0e6,
                 bench.clock_walk[domain][channel] * 1.0e6);
      end
      $display("drift: channel %0d halves due %0.3f ns apart, %s first", channel,
               (bench.lane_skew[1][channel] > bench.lane_skew[0][channel])
                   ? bench.lane_skew[1][channel] - bench.lane_skew[0][channel]
                   : bench.lane_skew[0][channel] - bench.lane_skew[1][channel],
               (bench.lane_skew[1][channel] < bench.lane_skew[0][channel]) ? "dqb" : "dqa");
    end
  endfunction

  initial begin : setup
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("data_bound=%d", data_bound));
    void'($value$plusargs("kill_bound=%d", kill_bound));
    void'($value$plusargs("clocks=%s", clock_plan));
    clock_random = new(seed + 7919);

    // Replace the bench's clock plan before the first recovered edge
    wait (bench.clocks_ready);
    if (clock_plan == "drift") begin
      set_drift();
    end else if (clock_plan != "bench") begin
      violation($sformatf("unknown clock plan %s", clock_plan));
    end
    $display("drift: clocks %s, queue write bound R+%0d, kill bound R+%0d", clock_plan, data_bound, kill_bound);
    show_clocks();
  end

  // Sector monitor

  function automatic void clear_tracking();
    for (int queue = 0; queue < 4; queue++) begin
      for (int position = 0; position < 64; position++) begin
        unwritten[queue][position].delete();
        unapplied[queue][position].delete();
      end
      last_checked[queue] = checked[64*queue +: 64];
    end
    for (int channel = 0; channel < 4; channel++) begin
      verdict_order[channel].delete();
    end
  endfunction

  function automatic void record_reads(input longint edge_index);
    sector_read read;
    for (int channel = 0; channel < 4; channel++) begin
      if (read_valid[channel] !== 1'b1) begin
        continue;
      end
      read = new();
      read.read_edge = edge_index;
      read.channel = channel;
      read.queue = int'(read_queue[2*channel +: 2]);
      read.position = int'(read_position[6*channel +: 6]);
      read.data = read_sector[256*channel +: 256];
      read.kill = 1'b0;
      if (unwritten[read.queue][read.position].size() != 0) begin
        violation({describe(read), ", while an earlier sector for that position is still unwritten"});
      end
      unwritten[read.queue][read.position].push_back(read);
      verdict_order[channel].push_back(read);
      reads_total++;
    end
  endfunction

  function automatic void match_writes(input longint write_edge);
    sector_read read;
    int position;
    longint latency;
    for (int queue = 0; queue < 4; queue++) begin
      if (write_valid[queue] !== 1'b1) begin
        continue;
      end
      position = int'(write_position[6*queue +: 6]);
      if (unwritten[queue][position].size() == 0) begin
        stray_writes++;
        violation($sformatf("queue %0d position %0d written at edge %0d with no sector read for it", queue, position,
                            write_edge));
        continue;
      end
      read = unwritten[queue][position].pop_front();
      latency = write_edge - read.read_edge;
      count(data_histogram, latency);
      if (latency > worst_data) begin
        worst_data = int'(latency);
        worst_data_text = describe(read);
      end
      if (latency > data_bound) begin
        violation($sformatf("queue write at R+%0d, past R+%0d, for the %s", latency, data_bound, describe(read)));
      end
      if (write_data[256*queue +: 256] !== read.data) begin
        misaligned++;
        violation({"queue write data differs from the sector register for the ", describe(read)});
      end
    end
  endfunction

  function automatic void match_verdicts();
    sector_read read;
    int queue;
    int position;
    for (int channel = 0; channel < 4; channel++) begin
      if (verdict_valid[channel] !== 1'b1) begin
        continue;
      end
      if (verdict_order[channel].size() == 0) begin
        misordered++;
        violation($sformatf("channel %0d sent a verdict with no sector read", channel));
        continue;
      end
      read = verdict_order[channel].pop_front();
      queue = int'(verdict_queue[2*channel +: 2]);
      position = int'(verdict_position[6*channel +: 6]);
      if (queue != read.queue || position != read.position) begin
        misordered++;
        violation($sformatf("channel %0d verdict names queue %0d position %0d, next in grant order is the %s",
                            channel, queue, position, describe(read)));
      end
      read.kill = verdict_kill[channel];
      unapplied[read.queue][read.position].push_back(read);
    end
  endfunction

  function automatic void finish_verdict(input sector_read read, input longint applied_edge, input bit poison,
                                         input bit consumed);
    longint latency;
    latency = applied_edge - read.read_edge;
    if (read.kill) begin
      kills_total++;
      consumed_kills += consumed;
      count(kill_histogram, latency);
      if (latency > worst_kill) begin
        worst_kill = int'(latency);
        worst_kill_text = describe(read);
      end
      if (!poison) begin
        violation({"kill left the position unpoisoned for the ", describe(read)});
      end
      if (latency > kill_bound) begin
        violation($sformatf("kill reached its poison bit at R+%0d, past R+%0d, for the %s", latency, kill_bound,
                            describe(read)));
      end
    end else begin
      passes_total++;
      consumed_passes += consumed;
      count(pass_histogram, latency);
      if (latency > worst_pass) begin
        worst_pass = int'(latency);
        worst_pass_text = describe(read);
      end
      if (poison) begin
        violation({"pass poisoned the position of the ", describe(read)});
      end
    end
  endfunction

  function automatic void apply_verdicts(input longint edge_index);
    sector_read read;
    logic [63:0] risen;
    int arrived;
    int position;
    for (int queue = 0; queue < 4; queue++) begin
      arrived = $countones(queue_verdicts[4*queue +: 4]);
      arrivals[arrived]++;

      // Take verdicts whose checked bit rose at this edge
      risen = checked[64*queue +: 64] & ~last_checked[queue];
      last_checked[queue] = checked[64*queue +: 64];
      for (position = 0; risen != 0 && position < 64; position++) begin
        if (!risen[position]) begin
          continue;
        end
        if (unapplied[queue][position].size() == 0) begin
          placeholders++;
          continue;
        end
        read = unapplied[queue][position].pop_front();
        finish_verdict(read, edge_index, poisoned[64*queue + position], 1'b0);
      end

      // Take a verdict that the pop-time check releases at the next edge
      if (release_head[queue] === 1'b1 && head_checked[queue] !== 1'b1 && verdict_at_head[4*queue +: 4] != 0) begin
        position = int'(pop_pointer[6*queue +: 6]);
        if (unapplied[queue][position].size() == 0) begin
          violation($sformatf("pop-time check of queue %0d released position %0d on a verdict that no channel sent",
                              queue, position));
          continue;
        end
        read = unapplied[queue][position].pop_front();
        finish_verdict(read, edge_index + 1, head_kill[queue], 1'b1);
        consumed_by_channel[read.channel]++;
        if (arrived > 1) begin
          consumed_with_others++;
        end
      end
    end
  endfunction

  initial begin : monitor
    longint edge_index;
    wait (bench.clocks_ready);
    forever begin
      // Sample a quarter period after the falling edge, once the bench has driven its inputs
      @(negedge bench.core_clk);
      #(bench.core_period / 4.0);
      edge_index = bench.cycle;
      if (bench.dut.reset !== 1'b0) begin
        clear_tracking();
        continue;
      end
      record_reads(edge_index);
      match_writes(edge_index + 1);
      match_verdicts();
      apply_verdicts(edge_index);
      if (edge_index % PROGRESS_CYCLES == 0) begin
        $display("[%0d] drift: %0d sector reads, worst queue write R+%0d, worst kill R+%0d, %0d violations",
                 edge_index, reads_total, worst_data, worst_kill, violations);
      end
    end
  end

  // PHY pin monitor

  function automatic void pair_pins(input int channel);
    real dqa;
    real dqb;
    real later;
    real lag;
    while (half_launch[0][channel].size() != 0 && half_launch[1][channel].size() != 0) begin
      dqa = half_launch[0][channel].pop_front();
      dqb = half_launch[1][channel].pop_front();
      later = (dqa > dqb) ? dqa : dqb;
      if (later - dqa > widest_half_gap) begin
        widest_half_gap = later - dqa;
      end
      if (later - dqb > widest_half_gap) begin
        widest_half_gap = later - dqb;
      end
      sector_later[channel].push_back(later);
      sectors_at_pins++;
    end
    while (crc_launch[channel].size() != 0 && sector_later[channel].size() != 0) begin
      lag = crc_launch[channel].pop_front() - sector_later[channel].pop_front();
      if (lag < earliest_crc) begin
        earliest_crc = lag;
      end
      if (lag > latest_crc) begin
        latest_crc = lag;
      end
    end
  endfunction

  // Record each word's launch at the falling edge before the rising edge that writes it
  for (genvar channel = 0; channel < 4; channel++) begin : g_pins
    real dqa_fall = 0.0;
    real dqb_fall = 0.0;
    real edc_fall = 0.0;

    always @(negedge bench.phy_clock[0][channel]) dqa_fall = $realtime;
    always @(negedge bench.phy_clock[1][channel]) dqb_fall = $realtime;
    always @(negedge bench.phy_clock[2][channel]) edc_fall = $realtime;

    always @(posedge bench.phy_clock[0][channel]) begin
      if (bench.dqa_valid[channel] === 1'b1) begin
        half_launch[0][channel].push_back(dqa_fall);
        pair_pins(channel);
      end
    end

    always @(posedge bench.phy_clock[1][channel]) begin
      if (bench.dqb_valid[channel] === 1'b1) begin
        half_launch[1][channel].push_back(dqb_fall);
        pair_pins(channel);
      end
    end

    always @(posedge bench.phy_clock[2][channel]) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (bench.edc_valid[channel][slot] === 1'b1) begin
          crc_launch[channel].push_back(edc_fall);
        end
      end
      pair_pins(channel);
    end
  end

  // Summary

  function automatic void show_histogram(input string title, ref int histogram [HISTOGRAM_SIZE]);
    int total;
    total = 0;
    for (int slot = 0; slot < HISTOGRAM_SIZE; slot++) begin
      total += histogram[slot];
    end
    $display("drift: %s, %0d sectors", title, total);
    for (int slot = 0; slot < HISTOGRAM_SIZE; slot++) begin
      if (histogram[slot] != 0) begin
        $display("drift:   R+%0d%s %8d", slot, (slot == HISTOGRAM_SIZE - 1) ? " or later" : "", histogram[slot]);
      end
    end
  endfunction

  function automatic void count_lost();
    for (int queue = 0; queue < 4; queue++) begin
      for (int position = 0; position < 64; position++) begin
        foreach (unwritten[queue][position][index]) begin
          lost++;
          violation({"no queue write for the ", describe(unwritten[queue][position][index])});
        end
        foreach (unapplied[queue][position][index]) begin
          lost++;
          violation($sformatf("%s never reached the position bits for the %s",
                              unapplied[queue][position][index].kill ? "kill" : "pass",
                              describe(unapplied[queue][position][index])));
        end
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      foreach (verdict_order[channel][index]) begin
        lost++;
        violation({"no verdict for the ", describe(verdict_order[channel][index])});
      end
    end
  endfunction

  final begin
    bit bench_passed;
    count_lost();
    bench_passed = bench.error_count == 0 && !(bench.cycle_limit > 0 && bench.cycle > bench.cycle_limit);
    $display("drift: %0d core cycles, %0d sector reads, %0d sectors at the PHY pins", bench.cycle, reads_total,
             sectors_at_pins);
    show_histogram($sformatf("queue write after edge R (bound R+%0d)", data_bound), data_histogram);
    $display("drift: worst queue write R+%0d, %s", worst_data, worst_data_text);
    show_histogram($sformatf("kill to poison bit after edge R (bound R+%0d)", kill_bound), kill_histogram);
    $display("drift: worst kill R+%0d, %s", worst_kill, worst_kill_text);
    show_histogram("pass to checked bit after edge R (no bound)", pass_histogram);
    $display("drift: worst pass R+%0d, %s", worst_pass, worst_pass_text);
    $display("drift: pop-time check took %0d kills and %0d passes (channels %0d %0d %0d %0d), %0d with other verdicts for the same queue",
             consumed_kills, consumed_passes, consumed_by_channel[0], consumed_by_channel[1], consumed_by_channel[2],
             consumed_by_channel[3], consumed_with_others);
    $display("drift: queue cycles with 1, 2, 3 and 4 verdicts arriving: %0d %0d %0d %0d", arrivals[1], arrivals[2],
             arrivals[3], arrivals[4]);
    $display("drift: PHY pins, halves up to %0.3f ns apart, CRC from %0.3f to %0.3f ns of the later half",
             widest_half_gap, earliest_crc, latest_crc);
    $display("drift: %0d lost, %0d misaligned, %0d verdicts out of order, %0d writes with no read, %0d placeholders",
             lost, misaligned, misordered, stray_writes, placeholders);
    $display("drift: sign-off bench %s with %0d errors", bench_passed ? "passed" : "failed", bench.error_count);
    if (violations > REPORT_LIMIT) begin
      $display("drift: %0d violations in all, the first %0d shown", violations, REPORT_LIMIT);
    end
    if (violations == 0 && bench_passed && reads_total > 0) begin
      $display("DRIFT PASS");
    end else begin
      $display("DRIFT FAIL");
    end
  end

endmodule
