--- a/tb/forktail_tb.sv
+++ b/tb/forktail_tb.sv
@@ -336,6 +336,23 @@
   longint status_clear_cycle [4] = '{default: -1};
   request_item reset_reads [4];
 
+  // Core reset edges, counted from edge E at which the synchronizer first samples the pin low
+  logic reset_pin_before = 1'b0;
+  longint reset_edge = -1;
+  logic [8:0] last_transfer_ports;
+  int resets_watched = 0;
+  int resets_ready_at_last = 0;
+  int resets_valid_at_last = 0;
+
+  // Buffer pointers, by channel and buffer (dqa, dqb, edc), as sampled one cycle of their own clock before
+  logic [4:0] write_code_before [4][3];
+  logic writer_cleared_before [4][3];
+  logic [4:0] read_code_before [4][3];
+  logic [4:0] write_seen_before [4][3];
+  logic reader_cleared_before [4][3];
+  logic flush_before [4][3];
+  int flush_start_lag [4][3] = '{default: '{default: -1}};
+
   // Queue meet state, by channel
   bit meet_calibrating = 1'b0;
   bit meet_watch = 1'b0;
@@ -1441,6 +1458,7 @@
     cycle++;
     if (clocks_ready) begin
       monitor_ports();
+      watch_reset_edges();
     end
     if (meet_watch) begin
       watch_meet();
@@ -1547,6 +1565,153 @@
     end
   endfunction
 
+  // Check quiet ports from E + 4
+  // E + 3 is the last edge that can take a transfer. The quiet-port check of monitor_ports takes over at E + 7.
+  function automatic void watch_reset_edges();
+    logic [8:0] ports;
+    ports = {sched_req_ready, sched_rsp_valid, cons_valid};
+    if (checks_armed && core_rst_n === 1'b0 && reset_pin_before === 1'b1) begin
+      reset_edge = cycle;
+    end
+    reset_pin_before = core_rst_n;
+    if (reset_edge < 0) begin
+      return;
+    end
+    case (cycle - reset_edge)
+      3: begin
+        last_transfer_ports = ports;
+        resets_watched++;
+        if (sched_req_ready !== 4'b0000) begin
+          resets_ready_at_last++;
+        end
+        if (sched_rsp_valid !== 1'b0 || cons_valid !== 4'b0000) begin
+          resets_valid_at_last++;
+        end
+      end
+      4: begin
+        note($sformatf("core reset sampled at %0d: ready %b response %b consumer %b at E + 3, %b %b %b at E + 4",
+                       reset_edge, last_transfer_ports[8:5], last_transfer_ports[4], last_transfer_ports[3:0],
+                       sched_req_ready, sched_rsp_valid, cons_valid));
+      end
+      default: ;
+    endcase
+    if (cycle - reset_edge >= 4 && ports !== 9'd0) begin
+      fail($sformatf("port active at E + %0d of the core reset sampled at %0d: ready %b response %b consumer %b",
+                     cycle - reset_edge, reset_edge, sched_req_ready, sched_rsp_valid, cons_valid));
+    end
+    if (cycle - reset_edge >= 6) begin
+      reset_edge = -1;
+    end
+  endfunction
+
+  function automatic string buffer_name(input int buffer);
+    return choose(buffer == 0, "dqa", choose(buffer == 1, "dqb", "edc"));
+  endfunction
+
+  // Place of a code in the 24-code pointer sequence of the buffers, or -1
+  function automatic int code_index(input logic [4:0] code);
+    int origin;
+    int position;
+    origin = 16 - BUFFER_DEPTH;
+    for (int index = 0; index < 2 * BUFFER_DEPTH; index++) begin
+      position = index + origin;
+      if (5'(position ^ (position >> 1) ^ origin ^ (origin >> 1)) === code) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Steps from one code to another along the sequence, or -1
+  function automatic int code_distance(input logic [4:0] from, input logic [4:0] to);
+    int first;
+    int last;
+    first = code_index(from);
+    last = code_index(to);
+    if (first < 0 || last < 0) begin
+      return -1;
+    end
+    return (last - first + 2 * BUFFER_DEPTH) % (2 * BUFFER_DEPTH);
+  endfunction
+
+  // A pointer moves at most one code a cycle, or to index 0 when its reset was high
+  function automatic void check_pointer_step(input int channel, input int buffer, input string side,
+                                             input logic [4:0] previous, input logic [4:0] current,
+                                             input logic cleared);
+    int steps;
+    if (!checks_armed || $isunknown({previous, current, cleared}) || (cleared && current == 5'd0)) begin
+      return;
+    end
+    steps = code_distance(previous, current);
+    if (steps != 0 && steps != 1) begin
+      fail($sformatf("channel %0d %s %s pointer went from index %0d to %0d at one edge (%b to %b)", channel,
+                     buffer_name(buffer), side, code_index(previous), code_index(current), previous, current));
+    end
+  endfunction
+
+  function automatic void watch_writer(input int channel, input int buffer, input logic [4:0] code,
+                                       input logic cleared);
+    check_pointer_step(channel, buffer, "write", write_code_before[channel][buffer], code,
+                       writer_cleared_before[channel][buffer]);
+    write_code_before[channel][buffer] = code;
+    writer_cleared_before[channel][buffer] = cleared;
+  endfunction
+
+  function automatic void watch_reader(input int channel, input int buffer, input logic [4:0] code,
+                                       input logic [4:0] write_seen, input logic cleared, input logic flush);
+    check_pointer_step(channel, buffer, "read", read_code_before[channel][buffer], code,
+                       reader_cleared_before[channel][buffer]);
+
+    // Check that the reader caught up before its flush ended
+    if (checks_armed && flush_before[channel][buffer] === 1'b1 && flush === 1'b0 &&
+        read_code_before[channel][buffer] !== write_seen_before[channel][buffer]) begin
+      fail($sformatf("channel %0d flush ended with the %s reader at index %0d and its write pointer at %0d", channel,
+                     buffer_name(buffer), code_index(read_code_before[channel][buffer]),
+                     code_index(write_seen_before[channel][buffer])));
+    end
+
+    // Note how far the reader lags as a flush starts
+    if (flush_before[channel][buffer] === 1'b0 && flush === 1'b1) begin
+      flush_start_lag[channel][buffer] = code_distance(code, write_seen);
+    end
+    read_code_before[channel][buffer] = code;
+    write_seen_before[channel][buffer] = write_seen;
+    reader_cleared_before[channel][buffer] = cleared;
+    flush_before[channel][buffer] = flush;
+  endfunction
+
+`ifdef FORKTAIL_PORTS_ONLY
+  localparam bit POINTER_PROBES = 1'b0;
+`else
+  localparam bit POINTER_PROBES = 1'b1;
+
+  // Pointer probes
+  // A netlist has none of these names, so a build of the bench around one defines FORKTAIL_PORTS_ONLY. Each
+  // pointer is sampled at the falling edge of its own clock, when it is stable.
+`define FORKTAIL_WATCH_BUFFER(CHANNEL, BUFFER, CHANNEL_PATH, BUFFER_PART) \
+  always @(negedge CHANNEL_PATH.BUFFER_PART.write_clk) begin \
+    watch_writer(CHANNEL, BUFFER, CHANNEL_PATH.BUFFER_PART.write_code, CHANNEL_PATH.BUFFER_PART.core_reset_seen); \
+  end \
+  always @(negedge CHANNEL_PATH.BUFFER_PART.read_clk) begin \
+    watch_reader(CHANNEL, BUFFER, CHANNEL_PATH.BUFFER_PART.read_code, CHANNEL_PATH.BUFFER_PART.write_code_seen, \
+                 CHANNEL_PATH.BUFFER_PART.read_reset, CHANNEL_PATH.flush_active); \
+  end
+
+  `FORKTAIL_WATCH_BUFFER(0, 0, dut.u_channel0, u_buffer_a)
+  `FORKTAIL_WATCH_BUFFER(0, 1, dut.u_channel0, u_buffer_b)
+  `FORKTAIL_WATCH_BUFFER(0, 2, dut.u_channel0, u_buffer_edc)
+  `FORKTAIL_WATCH_BUFFER(1, 0, dut.u_channel1, u_buffer_a)
+  `FORKTAIL_WATCH_BUFFER(1, 1, dut.u_channel1, u_buffer_b)
+  `FORKTAIL_WATCH_BUFFER(1, 2, dut.u_channel1, u_buffer_edc)
+  `FORKTAIL_WATCH_BUFFER(2, 0, dut.u_channel2, u_buffer_a)
+  `FORKTAIL_WATCH_BUFFER(2, 1, dut.u_channel2, u_buffer_b)
+  `FORKTAIL_WATCH_BUFFER(2, 2, dut.u_channel2, u_buffer_edc)
+  `FORKTAIL_WATCH_BUFFER(3, 0, dut.u_channel3, u_buffer_a)
+  `FORKTAIL_WATCH_BUFFER(3, 1, dut.u_channel3, u_buffer_b)
+  `FORKTAIL_WATCH_BUFFER(3, 2, dut.u_channel3, u_buffer_edc)
+`undef FORKTAIL_WATCH_BUFFER
+`endif
+
   // Run steps
 
   function automatic void finish_flush(input int channel);
@@ -1801,11 +1966,17 @@
   endtask
 
   // Core reset in mid-traffic, with reads offered from the first cycle after it. With first_read set, each lane
-  // offers a read of register first_read + lane ahead of its read.
-  task automatic core_reset_pulse(input int length, input int first_read = -1);
+  // offers a read of register first_read + lane ahead of its read. With fall_offset from 0 to 1 the pin falls that
+  // share of a cycle after a core edge and stays low for length cycles, while every lane goes on offering reads.
+  task automatic core_reset_pulse(input int length, input int first_read = -1, input real fall_offset = -1.0);
     longint release_cycle;
     int waited;
-    @(negedge core_clk);
+    if (fall_offset < 0.0) begin
+      @(negedge core_clk);
+    end else begin
+      @(posedge core_clk);
+      #(fall_offset * core_period);
+    end
     core_rst_n = 1'b0;
     ignore_outputs_until = cycle + 7;
     note($sformatf("core reset asserted for %0d cycles", length));
@@ -1825,8 +1996,17 @@
       status_clear_cycle[lane] = -1;
     end
     deferred_reissues.delete();
+    if (fall_offset >= 0.0) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        start_traffic(lane, 100, lane, -1);
+      end
+    end
     drive_requests();
-    repeat (length) @(negedge core_clk);
+    if (fall_offset < 0.0) begin
+      repeat (length) @(negedge core_clk);
+    end else begin
+      #(real'(length) * core_period);
+    end
     core_rst_n = 1'b1;
     release_cycle = cycle;
     watch_launches();
@@ -2749,6 +2929,50 @@
     drain("after resets with the EDC pointers at the full code");
   endtask
 
+  // Core resets that fall at a random point of the core cycle, in full traffic on every lane, with the consumers and
+  // the response port always ready
+  task automatic run_reset_ports();
+    int rounds;
+    int length;
+    real offset;
+    int watched;
+    int ready;
+    int valid;
+    rounds = 8;
+    watched = resets_watched;
+    ready = resets_ready_at_last;
+    valid = resets_valid_at_last;
+    ports_always_ready();
+    for (int lane = 0; lane < 4; lane++) begin
+      crc_policy[lane] = CRC_POLICY_MIXED;
+      bad_percent[lane] = 10;
+    end
+    note($sformatf("reset ports: %0d core resets in full traffic, each at a random point of the cycle", rounds));
+    for (int round = 0; round < rounds; round++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        start_traffic(lane, 100, lane, -1);
+      end
+      wait_cycles(traffic_random.range(100, 200));
+      length = traffic_random.range(6, 12);
+      offset = 0.05 + 0.9 * traffic_random.fraction();
+      note($sformatf("reset ports: round %0d, pin low %0.3f cycles after an edge for %0d cycles", round, offset,
+                     length));
+      core_reset_pulse(length, -1, offset);
+    end
+    wait_cycles(200);
+    drain("core resets in full traffic");
+
+    // Check that the resets met busy ports
+    note($sformatf("reset ports: %0d of %0d resets found a lane ready at E + 3, %0d a valid output",
+                   resets_ready_at_last - ready, resets_watched - watched, resets_valid_at_last - valid));
+    if (resets_watched - watched != rounds) begin
+      fail($sformatf("the port check saw %0d of the %0d core resets", resets_watched - watched, rounds));
+    end
+    if (resets_ready_at_last == ready) begin
+      fail("no core reset found a lane ready at E + 3, so the port check saw no transfer to stop");
+    end
+  endtask
+
   task automatic run_phy_reset();
     for (int lane = 0; lane < 4; lane++) begin
       start_traffic(lane, 85, -1, -1);
@@ -2872,6 +3096,67 @@
     expect_register(REGISTER_ERROR, 0, 'hFF);
   endtask
 
+  // Readers behind at a flush
+
+  // The response port is held while every other read of the first 22 fails, so that grants stop behind a killed head
+  // while the PHY goes on filling the channel's buffers. A dqb reset then starts a flush with all three readers
+  // several words behind their writers.
+  task automatic lagging_flush(input int channel);
+    int other;
+    int lag;
+    other = (channel + 1) % 4;
+    crc_policy[channel] = CRC_POLICY_LEAD;
+    defer_reissues = 1'b1;
+    response_hold = 1'b1;
+    for (int index = 0; index < 46; index++) begin
+      inject_pattern[channel].push_back((index < 22 && index % 2 == 0) ? INJECT_BAD : INJECT_GOOD);
+    end
+    start_traffic(channel, 100, channel, 46);
+    traffic_period[channel] = 2;
+    wait_accepted(channel);
+    wait_cycles(read_latency + 20);
+
+    // Reset the dqb writer
+    flush_start_lag[channel] = '{-1, -1, -1};
+    wait_phy_edge(1, channel);
+    dqb_rst_n[channel] = 1'b0;
+    disturb_channel(channel, "dqb reset with grants held back");
+    repeat (12) begin
+      wait_phy_edge(1, channel);
+    end
+    dqb_rst_n[channel] = 1'b1;
+    response_hold = 1'b0;
+    wait_flush_over(channel);
+    defer_reissues = 1'b0;
+    crc_policy[channel] = CRC_POLICY_MIXED;
+    drain($sformatf("flush of channel %0d with its readers behind", channel));
+
+    // Expect the readers to have lagged
+    lag = -1;
+    for (int buffer = 0; buffer < 3; buffer++) begin
+      lag = (flush_start_lag[channel][buffer] > lag) ? flush_start_lag[channel][buffer] : lag;
+    end
+    note($sformatf("reader lag: channel %0d readers %0d, %0d and %0d codes behind as the flush started", channel,
+                   flush_start_lag[channel][0], flush_start_lag[channel][1], flush_start_lag[channel][2]));
+    if (lag < 3) begin
+      fail($sformatf("bench left the readers of channel %0d at most %0d codes behind at the flush start", channel,
+                     lag));
+    end
+    write_register(REGISTER_CHANNEL_STATUS + channel, 0, other);
+  endtask
+
+  task automatic run_reader_lag();
+    if (!POINTER_PROBES) begin
+      fail("reader_lag watches the buffer pointers, which FORKTAIL_PORTS_ONLY leaves out of this build");
+      return;
+    end
+    note("reader lag: grants held back on each channel in turn, then a dqb reset starts a flush");
+    for (int channel = 0; channel < 4; channel++) begin
+      lagging_flush(channel);
+    end
+    expect_register(REGISTER_ERROR, 0, 'hFF);
+  endtask
+
   // Hold a channel's dqb words 8 ns behind its dqa words at full rate, four times the skew that the PHY
   // contract allows. The pairing lag then needs more entries than the buffer has, so the dqa buffer overflows
   // while grants and passing verdicts are in flight.
@@ -3132,8 +3417,8 @@
 
     // Send unsolicited sectors
     sent = words_sent[0];
-    device_unsolicited(0, 16);
-    disturb_channel(0, "sixteen sectors with no request");
+    device_unsolicited(0, 32);
+    disturb_channel(0, "thirty-two sectors with no request");
     wait_flush_over(0);
     read_register(REGISTER_ERROR, value, 1);
     if (value[4] !== 1'b1) begin
@@ -3872,8 +4157,10 @@
         "crossing": run_crossing();
         "queue_meet": run_queue_meet();
         "core_reset": run_core_reset();
+        "reset_ports": run_reset_ports();
         "phy_reset": run_phy_reset();
         "flush_grant": run_flush_grant();
+        "reader_lag": run_reader_lag();
         "overflow": run_overflow();
         "alignment": run_alignment();
         "config": run_config();
