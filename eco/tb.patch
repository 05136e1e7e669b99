--- a/tb/forktail_tb.sv
+++ b/tb/forktail_tb.sv
@@ -198,6 +198,7 @@
 
   // Run settings
   string test_name = "";
+  string test_names [$];
   int seed = 1;
   real core_period = 1.0;
   int read_latency = 40;
@@ -305,6 +306,7 @@
   bit response_hold = 1'b0;
   int response_stall = 0;
   int response_stall_per_mille = 0;
+  longint response_open_cycle = -1;
 
   // Monitor state
   int diagnosis_channel = -1;
@@ -329,7 +331,10 @@
   int pops_total = 0;
   longint last_activity = 0;
   int responses_total = 0;
+  longint last_response_cycle = -1;
   longint reset_ready_delay = 0;
+  longint status_clear_cycle [4] = '{default: -1};
+  request_item reset_reads [4];
 
   // Queue meet state, by channel
   bit meet_calibrating = 1'b0;
@@ -1229,6 +1234,9 @@
           REGISTER_CONTROL: model.set_check_enable(item.config_value[0]);
           REGISTER_RETRY_LIMIT: model.set_retry_limit(item.config_value & 7);
           REGISTER_FLUSH_QUIET: flush_quiet = ((item.config_value & 'hFF) < 64) ? 64 : item.config_value & 'hFF;
+          // A write that finds its skid empty leaves it at the next edge, and the registered clear acts one edge later
+          REGISTER_CHANNEL_STATUS, REGISTER_CHANNEL_STATUS + 1, REGISTER_CHANNEL_STATUS + 2,
+          REGISTER_CHANNEL_STATUS + 3: status_clear_cycle[item.config_index - REGISTER_CHANNEL_STATUS] = cycle + 2;
           default: ;
         endcase
         item.config_done = 1'b1;
@@ -1267,7 +1275,8 @@
     end else if (port_random.below(1000) < response_stall_per_mille) begin
       response_stall = port_random.range(10, 40);
     end
-    sched_rsp_ready = !response_hold && response_stall == 0 && port_random.percent(response_percent);
+    sched_rsp_ready = (!response_hold && response_stall == 0 && port_random.percent(response_percent)) ||
+        cycle + 1 == response_open_cycle;
   endfunction
 
   // A kill that no CRC error or flush of the bench explains is reported with the channel status, which
@@ -1382,6 +1391,8 @@
       return;
     end
     responses_total++;
+    last_response_cycle = cycle;
+    model.response_taken(int'(sched_rsp_kind), int'(sched_rsp_channel));
     if (sched_rsp_kind == 2'd2) begin
       handle_config_response();
       return;
@@ -1438,6 +1449,11 @@
     // Take handshakes only once the first core reset has reached the ports. Until then a
     // netlist started from random register values can show a pop or a response that no read made.
     if (clocks_ready && checks_armed) begin
+      for (int channel = 0; channel < 4; channel++) begin
+        if (cycle == status_clear_cycle[channel]) begin
+          model.clear_unrecovered(channel);
+        end
+      end
       for (int lane = 0; lane < 4; lane++) begin
         if (sched_req_valid[lane] === 1'b1 && sched_req_ready[lane] === 1'b1 && lane_offer[lane] != null) begin
           accept_request(lane, lane_offer[lane]);
@@ -1711,6 +1727,13 @@
     end
   endtask
 
+  // Compare every channel's count with the model
+  task automatic expect_unrecovered_counts(input int lane = 0);
+    for (int channel = 0; channel < 4; channel++) begin
+      expect_register(REGISTER_UNRECOVERED + channel, model.unrecovered[channel], 'hFFFF, lane);
+    end
+  endtask
+
   // Clock and reset setup
 
   function automatic void set_clocks(input bit drift, input int drift_kind);
@@ -1777,8 +1800,9 @@
     end
   endtask
 
-  // Core reset in mid-traffic, with reads offered from the first cycle after it
-  task automatic core_reset_pulse(input int length);
+  // Core reset in mid-traffic, with reads offered from the first cycle after it. With first_read set, each lane
+  // offers a read of register first_read + lane ahead of its read.
+  task automatic core_reset_pulse(input int length, input int first_read = -1);
     longint release_cycle;
     int waited;
     @(negedge core_clk);
@@ -1798,6 +1822,7 @@
       bad_run[lane] = 0;
       clean_needed[lane] = 1'b0;
       flush_armed[lane] = 1'b0;
+      status_clear_cycle[lane] = -1;
     end
     deferred_reissues.delete();
     drive_requests();
@@ -1807,6 +1832,9 @@
     watch_launches();
     edc_words = '{default: 0};
     for (int lane = 0; lane < 4; lane++) begin
+      if (first_read >= 0) begin
+        reset_reads[lane] = send_config(lane, 1'b0, first_read + lane, 0);
+      end
       void'(queue_read(lane, lane, INJECT_GOOD));
     end
     drive_requests();
@@ -2012,6 +2040,7 @@
       expect_register(REGISTER_CHANNEL_STATUS + channel, 0, 'hFF);
     end
     expect_register(REGISTER_ERROR, 0, 'hFF);
+    expect_unrecovered_counts();
   endtask
 
   task automatic run_kill_burst();
@@ -2101,6 +2130,7 @@
     drain("four kills");
     kill_run_tail(2);
     crc_backlog(3);
+    expect_unrecovered_counts();
   endtask
 
   // The count of mismatch kills is a flush cause until the flush clears it, one edge after the flush starts. A pass
@@ -3248,9 +3278,10 @@
       expect_register(REGISTER_CHANNEL_STATUS + channel, 0);
       expect_register(REGISTER_CRC_ERRORS + channel, 0);
       expect_register(REGISTER_DROPPED + channel, 0);
+      expect_register(REGISTER_UNRECOVERED + channel, 0);
     end
     expect_register('h05, 0);
-    expect_register('h14, 0);
+    expect_register('h18, 0);
     expect_register('hFF, 0);
 
     // Write and read back
@@ -3354,6 +3385,7 @@
     lane_pending[0].push_back(new_read(tag, 1, 0, INJECT_BAD));
     wait_cycles(200);
     drain("retry limit 0");
+    expect_unrecovered_counts();
     write_register(REGISTER_RETRY_LIMIT, 3);
 
     // Fill one queue from four lanes
@@ -3435,6 +3467,345 @@
     drain("test mode");
   endtask
 
+  // CH_UNRECOVERED
+
+  // Wait at falling edges until a lane has taken the packet
+  task automatic wait_taken(input int lane, input request_item item);
+    int waited;
+    waited = 0;
+    while (item.accept_cycle < 0 && waited < 500) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (item.accept_cycle < 0) begin
+      fail($sformatf("lane %0d never took the configuration packet for register %02h", lane, item.config_index));
+    end
+  endtask
+
+  // Let the held response port hand over its output at one edge. Called at a falling edge, after which the cycle
+  // processes may already have driven ready for the coming edge.
+  function automatic void open_response_at(input longint edge_number);
+    response_open_cycle = edge_number;
+    if (edge_number == cycle + 1) begin
+      sched_rsp_ready = 1'b1;
+    end
+  endfunction
+
+  // Queue one read whose CRC fails, then wait until its retry-limit response stands at the held response port.
+  // RETRY_LIMIT must be 0.
+  task automatic offer_limit_response(input int channel);
+    int waited;
+    void'(queue_read(channel, channel, INJECT_BAD));
+    waited = 0;
+    while (!(sched_rsp_valid === 1'b1 && sched_rsp_kind === 2'd1 && sched_rsp_channel === 2'(channel)) &&
+           waited < 500) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (waited >= 500) begin
+      fail($sformatf("no retry-limit response of channel %0d reached the response port", channel));
+    end
+  endtask
+
+  // Reads whose first attempt fails and whose reissue passes, one per lane at a time
+  task automatic fail_once_each_lane(input int count);
+    for (int round = 0; round < count; round++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        void'(queue_read(lane, lane, INJECT_BAD));
+      end
+      wait_settled(400);
+    end
+  endtask
+
+  // Reads of lane c that fail on every attempt, c + 1 of them, each followed by a passing read so that no
+  // channel sees four mismatches in a row
+  task automatic fail_to_limit_by_lane();
+    int tag;
+    for (int round = 0; round < 4; round++) begin
+      for (int lane = round; lane < 4; lane++) begin
+        tag = model.allocate_tag();
+        always_bad_tag[tag] = 1'b1;
+        lane_pending[lane].push_back(new_read(tag, lane, 0, INJECT_BAD));
+      end
+      wait_settled(400);
+      for (int lane = 0; lane < 4; lane++) begin
+        void'(queue_read(lane, lane, INJECT_GOOD));
+      end
+      wait_settled(400);
+    end
+  endtask
+
+  // Full-rate reads of one channel, the given number of them with failing CRCs. A passing read comes first and
+  // after every third failure, so that no run of four kills flushes the channel.
+  task automatic fail_reads(input int channel, input int count);
+    inject_pattern[channel].delete();
+    inject_pattern[channel].push_back(INJECT_GOOD);
+    for (int index = 0; index < count; index++) begin
+      inject_pattern[channel].push_back(INJECT_BAD);
+      if (index % 3 == 2 || index == count - 1) begin
+        inject_pattern[channel].push_back(INJECT_GOOD);
+      end
+    end
+    start_traffic(channel, 100, channel, inject_pattern[channel].size());
+    wait_accepted(channel);
+    drain($sformatf("%0d failing reads of channel %0d", count, channel));
+  endtask
+
+  // Four mismatch kills in a row at full rate flush the channel. With RETRY_LIMIT at 0, every read that the flush
+  // walk kills behind them ends in a retry-limit response too.
+  task automatic flush_by_kills(input int channel);
+    int start_count;
+    start_count = model.unrecovered[channel];
+    start_traffic(channel, 100, channel, -1);
+    wait_cycles(read_latency + 20);
+    allow_kill_run = 1'b1;
+    for (int count = 0; count < 4; count++) begin
+      inject_pattern[channel].push_back(INJECT_BAD);
+    end
+    while (inject_pattern[channel].size() != 0) begin
+      @(posedge core_clk);
+    end
+    wait_cycles(3);
+    allow_kill_run = 1'b0;
+    disturb_channel(channel, "four kills in a row with RETRY_LIMIT 0");
+    wait_flush_over(channel);
+    drain($sformatf("flush of channel %0d", channel));
+    note($sformatf("unrecovered: the flush of channel %0d ended %0d reads at the limit", channel,
+                   model.unrecovered[channel] - start_count));
+    if (model.unrecovered[channel] - start_count <= 4) begin
+      fail($sformatf("the flush of channel %0d killed no read behind its four mismatches", channel));
+    end
+    expect_register(REGISTER_UNRECOVERED + channel, model.unrecovered[channel]);
+  endtask
+
+  // A CH_STATUS write on lane 0 clears the channel's three counters two edges after the lane takes it. Every lane
+  // reads a counter, lane 0 right behind the write, taken offset edges after it, so that the reads leave their
+  // skids at the clear's edge (offset 1) or one edge after it (offset 2).
+  task automatic clear_edge_reads(input int channel, input int offset, input int expected [3]);
+    int indices [4];
+    int counter [4];
+    string names [3];
+    request_item write;
+    request_item reads [4];
+    indices = '{REGISTER_UNRECOVERED, REGISTER_UNRECOVERED, REGISTER_CRC_ERRORS, REGISTER_DROPPED};
+    counter = '{0, 0, 1, 2};
+    names = '{"CH_UNRECOVERED", "CH_CRC_ERRORS", "CH_DROPPED"};
+    @(negedge core_clk);
+    write = send_config(0, 1'b1, REGISTER_CHANNEL_STATUS + channel, 0);
+    drive_requests();
+    wait_taken(0, write);
+    repeat (offset - 1) @(negedge core_clk);
+    for (int lane = 0; lane < 4; lane++) begin
+      reads[lane] = send_config(lane, 1'b0, indices[lane] + channel, 0);
+    end
+    drive_requests();
+    for (int lane = 0; lane < 4; lane++) begin
+      wait_config(lane, reads[lane]);
+      if (reads[lane].accept_cycle != write.accept_cycle + offset) begin
+        fail($sformatf("bench could not place the %s read of lane %0d %0d edges after the CH_STATUS write: %s %0d",
+                       names[counter[lane]], lane, offset, "taken after",
+                       reads[lane].accept_cycle - write.accept_cycle));
+      end else if (reads[lane].config_value != expected[counter[lane]]) begin
+        fail($sformatf("%s of channel %0d read on lane %0d %0d edges after a CH_STATUS write returned %0d, %s %0d",
+                       names[counter[lane]], channel, lane, offset, reads[lane].config_value, "expected",
+                       expected[counter[lane]]));
+      end
+    end
+    wait_cycles(4);
+  endtask
+
+  // The count of every channel but one stays as it was
+  task automatic expect_others_kept(input int cleared, input int counts [4]);
+    for (int channel = 0; channel < 4; channel++) begin
+      expect_register(REGISTER_UNRECOVERED + channel, (channel == cleared) ? 0 : counts[channel]);
+    end
+  endtask
+
+  task automatic run_unrecovered();
+    int value;
+    int counts [4];
+    int old_values [3];
+    request_item held;
+    request_item write;
+    request_item first;
+    request_item second;
+    ports_always_ready();
+    for (int lane = 0; lane < 4; lane++) begin
+      crc_policy[lane] = CRC_POLICY_NORMAL;
+    end
+
+    // Start from cleared counts
+    note("unrecovered: counts cleared, reissues and configuration reads not counted");
+    for (int channel = 0; channel < 4; channel++) begin
+      write_register(REGISTER_CHANNEL_STATUS + channel, 0, channel);
+    end
+    for (int channel = 0; channel < 4; channel++) begin
+      expect_register(REGISTER_UNRECOVERED + channel, 0);
+    end
+
+    // Count only retry-limit responses
+    write_register(REGISTER_RETRY_LIMIT, 1);
+    fail_once_each_lane(2);
+    for (int channel = 0; channel < 4; channel++) begin
+      expect_register(REGISTER_UNRECOVERED + channel, 0, 'hFFFF, channel);
+    end
+    fail_to_limit_by_lane();
+    drain("reads to the limit on each lane");
+    for (int round = 0; round < 3; round++) begin
+      for (int channel = 0; channel < 4; channel++) begin
+        expect_register(REGISTER_UNRECOVERED + channel, channel + 1, 'hFFFF, channel);
+      end
+    end
+    note($sformatf("unrecovered: %0d reissues, %0d retry limits so far", model.reissues, model.limit_responses));
+
+    // Ignore writes
+    for (int channel = 0; channel < 4; channel++) begin
+      write_register(REGISTER_UNRECOVERED + channel, 'hFFFF, channel);
+      expect_register(REGISTER_UNRECOVERED + channel, channel + 1);
+    end
+
+    // Hold a retry-limit response at the port
+    note("unrecovered: a retry-limit response held at the port counts once it is taken");
+    write_register(REGISTER_RETRY_LIMIT, 0);
+    response_hold = 1'b1;
+    offer_limit_response(0);
+    wait_cycles(20);
+    held = send_config(1, 1'b0, REGISTER_UNRECOVERED + 0, 0);
+    wait_taken(1, held);
+    wait_cycles(4);
+    response_hold = 1'b0;
+    wait_config(1, held);
+    if (held.config_value != 1) begin
+      fail($sformatf("CH_UNRECOVERED of channel 0 read while a retry-limit response was held returned %0d, expected 1",
+                     held.config_value));
+    end
+    wait_settled(200);
+    expect_register(REGISTER_UNRECOVERED + 0, 2);
+
+    // Take a response at the edge at which a read leaves its skid
+    note("unrecovered: a response taken as a read leaves its skid is in the read one edge later");
+    response_hold = 1'b1;
+    offer_limit_response(3);
+    @(negedge core_clk);
+    first = send_config(0, 1'b0, REGISTER_UNRECOVERED + 3, 0);
+    drive_requests();
+    wait_taken(0, first);
+    second = send_config(1, 1'b0, REGISTER_UNRECOVERED + 3, 0);
+    drive_requests();
+    open_response_at(first.accept_cycle + 1);
+    wait_cycles(4);
+    if (last_response_cycle != first.accept_cycle + 1 || second.accept_cycle != first.accept_cycle + 1) begin
+      fail($sformatf("bench could not place the reads: response at %0d, reads taken at %0d and %0d",
+                     last_response_cycle, first.accept_cycle, second.accept_cycle));
+    end
+    response_hold = 1'b0;
+    wait_config(0, first);
+    wait_config(1, second);
+    if (first.config_value != 4 || second.config_value != 5) begin
+      fail($sformatf("CH_UNRECOVERED of channel 3 read %0d and %0d around a response, expected 4 and 5",
+                     first.config_value, second.config_value));
+    end
+    wait_settled(200);
+    expect_register(REGISTER_UNRECOVERED + 3, 5);
+
+    // Clear and count at one edge
+    note("unrecovered: a CH_STATUS write and a response at the clear's edge leave 1");
+    for (int offset = 2; offset > 0; offset--) begin
+      response_hold = 1'b1;
+      offer_limit_response(1);
+      @(negedge core_clk);
+      write = send_config(2, 1'b1, REGISTER_CHANNEL_STATUS + 1, 0);
+      drive_requests();
+      wait_taken(2, write);
+      open_response_at(write.accept_cycle + offset);
+      wait_cycles(4);
+      if (last_response_cycle != write.accept_cycle + offset) begin
+        fail($sformatf("bench could not place the response %0d edges after the CH_STATUS write", offset));
+      end
+      response_hold = 1'b0;
+      wait_settled(200);
+      expect_register(REGISTER_UNRECOVERED + 1, (offset == 2) ? 1 : 0);
+    end
+
+    // Count through a flush and clear at the partition counters' edge
+    note("unrecovered: flush kills counted, cleared with the channel's other counters");
+    for (int trial = 1; trial <= 2; trial++) begin
+      flush_by_kills(2);
+      expect_unrecovered_counts();
+      counts = model.unrecovered;
+      old_values[0] = counts[2];
+      read_register(REGISTER_CRC_ERRORS + 2, old_values[1]);
+      read_register(REGISTER_DROPPED + 2, old_values[2]);
+      note($sformatf("unrecovered: channel 2 holds %0d unrecovered, %0d CRC errors, %0d dropped", old_values[0],
+                     old_values[1], old_values[2]));
+      if (old_values[1] == 0 || old_values[2] == 0) begin
+        fail("the flush of channel 2 left a counter at 0, so its clear shows nothing");
+      end
+      if (trial == 2) begin
+        old_values = '{0, 0, 0};
+      end
+      clear_edge_reads(2, trial, old_values);
+      expect_others_kept(2, counts);
+      expect_register(REGISTER_CRC_ERRORS + 2, 0);
+      expect_register(REGISTER_DROPPED + 2, 0);
+    end
+
+    // Saturate
+    note("unrecovered: channel 3 saturates at 255");
+    read_register(REGISTER_UNRECOVERED + 3, value);
+    fail_reads(3, 254 - value);
+    expect_register(REGISTER_UNRECOVERED + 3, 254);
+    fail_reads(3, 1);
+    expect_register(REGISTER_UNRECOVERED + 3, 255);
+    fail_reads(3, 6);
+    expect_register(REGISTER_UNRECOVERED + 3, 255);
+    expect_unrecovered_counts();
+
+    // Core reset in mid-traffic
+    note("unrecovered: core reset in traffic, counts read in the first packets after it");
+    for (int lane = 0; lane < 4; lane++) begin
+      bad_percent[lane] = 20;
+      start_traffic(lane, 80, lane, 150);
+    end
+    wait_cycles(200);
+    drain("failing reads on every channel");
+    expect_unrecovered_counts();
+    for (int lane = 0; lane < 4; lane++) begin
+      if (model.unrecovered[lane] == 0) begin
+        fail($sformatf("channel %0d counted nothing before the core reset", lane));
+      end
+      bad_percent[lane] = 20;
+      start_traffic(lane, 80, lane, -1);
+    end
+    wait_cycles(200);
+    core_reset_pulse(5, REGISTER_UNRECOVERED);
+    for (int lane = 0; lane < 4; lane++) begin
+      wait_config(lane, reset_reads[lane]);
+      if (reset_reads[lane].config_value != 0) begin
+        fail($sformatf("CH_UNRECOVERED of channel %0d read %0d in the first packet after a core reset", lane,
+                       reset_reads[lane].config_value));
+      end
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      start_traffic(lane, 80, lane, 100);
+    end
+    wait_cycles(200);
+    drain("after the core reset");
+    expect_unrecovered_counts();
+  endtask
+
+  // Split the test list at its commas
+  function automatic void split_tests(input string list);
+    int start;
+    start = 0;
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list[index] == ",") begin
+        test_names.push_back(list.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+  endfunction
+
   // Run selection
 
   initial begin : main
@@ -3468,15 +3839,16 @@
       duplicate_anchor[lane] = null;
     end
     cycle_limit = (run_cycles > 0) ? run_cycles + 20000 : 30000;
+    split_tests(test_name);
 
     // Take the core cycle from scan_clk, which every clock root uses in test mode
-    if (test_name == "test_mode") begin
+    if (test_names[0] == "test_mode") begin
       scan_clocking = 1'b1;
       test_mode = 1'b1;
       core_period = 10.0;
     end
-    set_clocks(test_name == "random", seed % 2);
-    if (test_name == "queue_meet") begin
+    set_clocks(test_names[0] == "random", seed % 2);
+    if (test_names[0] == "queue_meet") begin
       place_channel_clocks(0, 0.25);
       place_channel_clocks(1, 0.75);
     end
@@ -3492,21 +3864,24 @@
     reset_all();
     ports_always_ready();
 
-    case (test_name)
-      "workload": run_workload();
-      "random": run_random();
-      "kill_burst": run_kill_burst();
-      "crossing": run_crossing();
-      "queue_meet": run_queue_meet();
-      "core_reset": run_core_reset();
-      "phy_reset": run_phy_reset();
-      "flush_grant": run_flush_grant();
-      "overflow": run_overflow();
-      "alignment": run_alignment();
-      "config": run_config();
-      "test_mode": run_test_mode();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_names[index]) begin
+      case (test_names[index])
+        "workload": run_workload();
+        "random": run_random();
+        "kill_burst": run_kill_burst();
+        "crossing": run_crossing();
+        "queue_meet": run_queue_meet();
+        "core_reset": run_core_reset();
+        "phy_reset": run_phy_reset();
+        "flush_grant": run_flush_grant();
+        "overflow": run_overflow();
+        "alignment": run_alignment();
+        "config": run_config();
+        "test_mode": run_test_mode();
+        "unrecovered": run_unrecovered();
+        default: fail($sformatf("unknown test %s", test_names[index]));
+      endcase
+    end
     finish_run();
   end
 
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -19,6 +19,9 @@
   localparam int REGISTER_CHANNEL_STATUS = 'h08;
   localparam int REGISTER_CRC_ERRORS = 'h0C;
   localparam int REGISTER_DROPPED = 'h10;
+  localparam int REGISTER_UNRECOVERED = 'h14;
+
+  localparam int UNRECOVERED_MAXIMUM = 255;
 
   localparam int TAG_COUNT = 1024;
 
@@ -144,6 +147,7 @@
     int reissues;
     int limit_responses;
     int skid_flushes;
+    int unrecovered[4];
     int unresolved_count;
     bit last_problem_unexplained;
 
@@ -181,6 +185,9 @@
       end
       retry_limit = 3;
       check_enable = 1;
+      for (int channel = 0; channel < 4; channel++) begin
+        unrecovered[channel] = 0;
+      end
     endfunction
 
     function int allocate_tag();
@@ -494,6 +501,18 @@
       return "";
     endfunction
 
+    // Count every retry-limit response that the scheduler takes, whichever read it answers
+    function void response_taken(input int kind, input int channel);
+      if (kind == RESPONSE_RETRY_LIMIT && unrecovered[channel] < UNRECOVERED_MAXIMUM) begin
+        unrecovered[channel]++;
+      end
+    endfunction
+
+    // A CH_STATUS write clears the count before a response taken at the same edge adds to it
+    function void clear_unrecovered(input int channel);
+      unrecovered[channel] = 0;
+    endfunction
+
     // A tag returns to the pool once its read has reached its last outcome
     function void release_tag(input int tag);
       read_attempt newest;
