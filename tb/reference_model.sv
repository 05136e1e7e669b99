// Forktail reference model
`timescale 1ns / 1ps
`ifndef FORKTAIL_REFERENCE_MODEL_SV
`define FORKTAIL_REFERENCE_MODEL_SV

package forktail_reference;

  // Response kinds
  localparam int RESPONSE_REISSUE = 0;
  localparam int RESPONSE_RETRY_LIMIT = 1;
  localparam int RESPONSE_CONFIG = 2;

  // Register indices
  localparam int REGISTER_CONTROL = 'h00;
  localparam int REGISTER_RETRY_LIMIT = 'h01;
  localparam int REGISTER_FLUSH_QUIET = 'h02;
  localparam int REGISTER_ERROR = 'h03;
  localparam int REGISTER_FLUSH = 'h04;
  localparam int REGISTER_CHANNEL_STATUS = 'h08;
  localparam int REGISTER_CRC_ERRORS = 'h0C;
  localparam int REGISTER_DROPPED = 'h10;

  localparam int TAG_COUNT = 1024;

  // CRC-16/IBM-3740 over the 32 sector bytes, byte 0 first and each byte MSB first
  function automatic logic [15:0] sector_crc(input logic [255:0] data);
    logic [15:0] crc;
    logic [7:0] value;
    logic feedback;
    crc = 16'hFFFF;
    for (int index = 0; index < 32; index++) begin
      value = data[8*index +: 8];
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ value[bit_index];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // Derive the sector from its request, so that a misaligned half or CRC shows up
  function automatic logic [255:0] sector_data(input int channel, input int tag, input logic [31:0] address,
                                               input int retry);
    logic [63:0] key;
    logic [255:0] data;
    key = {address, 13'd0, retry[2:0], 4'd0, channel[1:0], tag[9:0]};
    for (int word = 0; word < 4; word++) begin
      data[64*word +: 64] = mix64(key ^ (64'(word) << 60));
    end
    return data;
  endfunction

  class random_source;
    logic [63:0] state;

    function new(input int seed);
      state = mix64(64'(seed) ^ 64'h5DEE_CE66_D1CE_4E5B);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(input int chance);
      return below(100) < chance;
    endfunction

    function real fraction();
      logic [63:0] value;
      value = next();
      return real'(value[62:31]) / 4294967296.0;
    endfunction
  endclass

  // One acceptance of a read on the request interface
  class read_attempt;
    int serial;
    int lane;
    int lane_serial;
    int tag;
    logic [31:0] address;
    int queue;
    int retry;
    longint accept_cycle;
    bit bad_crc;
    bit check_enable;
    bit check_uncertain;
    bit affected;
    bit expect_skid_flush;
    bit sector_in_flush;
    bit responded;
    int response_kind;
    bit popped;
    bit pop_poison;
    bit skipped;
    logic [255:0] data;
  endclass

  class reference_model;
    read_attempt pending_pops[4][4][$];
    read_attempt chains[TAG_COUNT][$];
    read_attempt attempts[$];
    read_attempt last_match;
    bit tag_busy[TAG_COUNT];
    int next_tag;
    int serial;
    int lane_serial[4];
    int last_killed_serial[4];
    bit flush_pending[4];
    int retry_limit;
    bit check_enable;
    int pops;
    int poisoned_pops;
    int reissues;
    int limit_responses;
    int skid_flushes;
    int unresolved_count;
    bit last_problem_unexplained;

    function new();
      reset();
      pops = 0;
      poisoned_pops = 0;
      reissues = 0;
      limit_responses = 0;
      skid_flushes = 0;
      serial = 0;
      next_tag = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_serial[lane] = 0;
      end
    endfunction

    // Forget everything owed, as a core reset does
    function void reset();
      for (int queue = 0; queue < 4; queue++) begin
        for (int lane = 0; lane < 4; lane++) begin
          pending_pops[queue][lane].delete();
        end
      end
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        chains[tag].delete();
        tag_busy[tag] = 0;
      end
      attempts.delete();
      last_match = null;
      unresolved_count = 0;
      for (int lane = 0; lane < 4; lane++) begin
        flush_pending[lane] = 0;
        last_killed_serial[lane] = -1;
      end
      retry_limit = 3;
      check_enable = 1;
    endfunction

    function int allocate_tag();
      for (int step = 0; step < TAG_COUNT; step++) begin
        int tag;
        tag = (next_tag + step) % TAG_COUNT;
        if (!tag_busy[tag]) begin
          tag_busy[tag] = 1;
          next_tag = (tag + 1) % TAG_COUNT;
          return tag;
        end
      end
      return -1;
    endfunction

    function read_attempt accept(input int lane, input int tag, input logic [31:0] address, input int queue,
                                 input int retry, input bit bad_crc, input longint cycle);
      read_attempt attempt;
      attempt = new();
      attempt.serial = serial;
      attempt.lane = lane;
      attempt.lane_serial = lane_serial[lane];
      attempt.tag = tag;
      attempt.address = address;
      attempt.queue = queue;
      attempt.retry = retry;
      attempt.accept_cycle = cycle;
      attempt.bad_crc = bad_crc;
      attempt.check_enable = check_enable;
      attempt.check_uncertain = 0;
      attempt.affected = flush_pending[lane];
      attempt.expect_skid_flush = 0;
      attempt.sector_in_flush = 0;
      attempt.responded = 0;
      attempt.response_kind = -1;
      attempt.popped = 0;
      attempt.pop_poison = 0;
      attempt.skipped = 0;
      attempt.data = sector_data(lane, tag, address, retry);
      serial++;
      lane_serial[lane]++;
      tag_busy[tag] = 1;
      pending_pops[queue][lane].push_back(attempt);
      chains[tag].push_back(attempt);
      attempts.push_back(attempt);
      unresolved_count++;
      return attempt;
    endfunction

    // Expected poison of an attempt, or 2 when either value is allowed
    function int expected_poison(input read_attempt attempt);
      if (attempt.sector_in_flush) begin
        return 1;
      end
      if (attempt.affected) begin
        return 2;
      end
      if (!attempt.bad_crc) begin
        return 0;
      end
      if (attempt.check_uncertain) begin
        return 2;
      end
      return int'(attempt.check_enable);
    endfunction

    function int expected_response_kind(input read_attempt attempt);
      return (attempt.retry < retry_limit) ? RESPONSE_REISSUE : RESPONSE_RETRY_LIMIT;
    endfunction

    function int expected_response_retry(input read_attempt attempt);
      return (attempt.retry < retry_limit) ? attempt.retry + 1 : attempt.retry;
    endfunction

    // Every live attempt of the channel may now be killed, flushed from the skid or pass
    function void disturb(input int channel);
      foreach (attempts[index]) begin
        if (attempts[index].lane == channel && !(attempts[index].popped && !attempts[index].pop_poison)) begin
          attempts[index].affected = 1;
        end
      end
      flush_pending[channel] = 1;
    endfunction

    // The reads of a lane from this one on wait in its skid, so a flush must answer them without a pop
    function void expect_skid_flush(input int lane, input int first_serial);
      foreach (attempts[index]) begin
        if (attempts[index].lane == lane && attempts[index].lane_serial >= first_serial) begin
          attempts[index].affected = 1;
          attempts[index].expect_skid_flush = 1;
        end
      end
    endfunction

    // The sector of an attempt reaches its channel during a flush, which drops it, so the read must not end in
    // a clean pop
    function void sector_dropped(input read_attempt attempt);
      attempt.affected = 1;
      attempt.sector_in_flush = 1;
    endfunction

    function void flush_finished(input int channel);
      flush_pending[channel] = 0;
    endfunction

    // Sectors in flight at a change of check_enable may use either value
    function void set_check_enable(input bit value);
      foreach (attempts[index]) begin
        if (!attempts[index].popped) begin
          attempts[index].check_uncertain = 1;
        end
      end
      check_enable = value;
    endfunction

    function void set_retry_limit(input int value);
      retry_limit = value;
    endfunction

    function string pop(input int queue, input int tag, input logic [255:0] data, input bit poison,
                        input longint cycle);
      int found_lane;
      int found_index;
      read_attempt attempt;
      last_match = null;
      last_problem_unexplained = 0;
      found_lane = -1;
      found_index = -1;

      // Find the tag
      for (int lane = 0; lane < 4 && found_lane < 0; lane++) begin
        for (int index = 0; index < pending_pops[queue][lane].size(); index++) begin
          if (pending_pops[queue][lane][index].tag == tag) begin
            found_lane = lane;
            found_index = index;
            break;
          end
        end
      end
      if (found_lane < 0) begin
        return $sformatf("queue %0d popped tag %0d, which no accepted read in that queue is waiting for", queue,
                         tag);
      end

      // Give a good sector to the unanswered attempt
      if (!poison && pending_pops[queue][found_lane][found_index].responded &&
          pending_pops[queue][found_lane][found_index].affected) begin
        for (int index = found_index + 1; index < pending_pops[queue][found_lane].size(); index++) begin
          if (pending_pops[queue][found_lane][index].tag == tag && !pending_pops[queue][found_lane][index].responded)
          begin
            found_index = index;
            break;
          end
        end
      end

      // Check skipped and poisoned attempts
      attempt = pending_pops[queue][found_lane][found_index];
      for (int index = 0; index < found_index; index++) begin
        read_attempt skipped;
        skipped = pending_pops[queue][found_lane][index];
        if (!skipped.affected && earlier_pop_of(skipped) == null) begin
          last_match = skipped;
          last_problem_unexplained = 1;
          return $sformatf(
              "queue %0d popped tag %0d (lane %0d read %0d) ahead of tag %0d (read %0d), against acceptance order",
              queue, tag, found_lane, attempt.lane_serial, skipped.tag, skipped.lane_serial);
        end
      end
      if (poison && expected_poison(attempt) == 0) begin
        last_match = attempt;
        last_problem_unexplained = 1;
        return $sformatf("queue %0d popped tag %0d (lane %0d read %0d) poisoned with no CRC error or flush", queue,
                         tag, attempt.lane, attempt.lane_serial);
      end

      // Skip attempts flushed from the skid
      for (int index = 0; index < found_index; index++) begin
        read_attempt skipped;
        read_attempt earlier;
        skipped = pending_pops[queue][found_lane][index];
        earlier = skipped.affected ? null : earlier_pop_of(skipped);
        if (earlier != null) begin
          earlier.popped = 0;
          earlier.pop_poison = 0;
          earlier.skipped = 1;
          skipped.popped = 1;
          skipped.pop_poison = 1;
        end else begin
          skipped.skipped = 1;
        end
        skid_flushes++;
      end
      for (int index = 0; index <= found_index; index++) begin
        void'(pending_pops[queue][found_lane].pop_front());
      end
      attempt.popped = 1;
      attempt.pop_poison = poison;
      last_match = attempt;
      if (!poison && !attempt.responded) begin
        unresolved_count--;
      end
      pops++;
      if (poison) begin
        poisoned_pops++;
      end

      // Compare with the prediction
      if (!poison) begin
        if (attempt.responded) begin
          return $sformatf("queue %0d popped tag %0d unpoisoned after its read was answered with kind %0d", queue,
                           tag, attempt.response_kind);
        end
        if (attempt.sector_in_flush) begin
          return $sformatf("queue %0d popped tag %0d (lane %0d read %0d) unpoisoned, but its sector came in a flush",
                           queue, tag, attempt.lane, attempt.lane_serial);
        end
        if (data !== attempt.data) begin
          return $sformatf("queue %0d popped tag %0d (lane %0d read %0d) with wrong data: %h, expected %h", queue,
                           tag, attempt.lane, attempt.lane_serial, data, attempt.data);
        end
        if (expected_poison(attempt) == 1) begin
          return $sformatf("queue %0d popped tag %0d unpoisoned although its CRC was bad and checking was on",
                           queue, tag);
        end
        if (attempt.expect_skid_flush) begin
          return $sformatf("queue %0d popped tag %0d, which waited in the skid at a flush", queue, tag);
        end
      end else begin
        if (attempt.expect_skid_flush) begin
          return $sformatf("queue %0d popped tag %0d, which waited in the skid at a flush", queue, tag);
        end
      end
      release_tag(tag);
      return "";
    endfunction

    // A poisoned pop given to an older attempt of the same tag that a flush may have taken from the skid.
    // When a later pop shows that the younger attempt cannot have been skipped, the pop was the younger one's.
    function read_attempt earlier_pop_of(input read_attempt younger);
      if (expected_poison(younger) == 0) begin
        return null;
      end
      for (int index = 0; index < chains[younger.tag].size(); index++) begin
        read_attempt older;
        older = chains[younger.tag][index];
        if (older.serial < younger.serial && older.lane == younger.lane && older.queue == younger.queue &&
            older.popped && older.pop_poison && older.affected && older.responded && !older.skipped) begin
          return older;
        end
      end
      return null;
    endfunction

    function string response(input int kind, input int channel, input int tag, input logic [31:0] address,
                             input int queue, input int retry, input longint cycle);
      read_attempt attempt;
      last_match = null;
      last_problem_unexplained = 0;
      if (tag < 0 || tag >= TAG_COUNT) begin
        return $sformatf("response with tag %0d", tag);
      end
      for (int index = 0; index < chains[tag].size(); index++) begin
        if (!chains[tag][index].responded) begin
          attempt = chains[tag][index];
        end
      end
      if (attempt == null) begin
        return $sformatf("response kind %0d for tag %0d on channel %0d, which no killed read is waiting for",
                         kind, tag, channel);
      end
      last_match = attempt;
      if (expected_poison(attempt) == 0) begin
        last_problem_unexplained = 1;
        return $sformatf("tag %0d (lane %0d read %0d) was killed with no CRC error or flush", tag, attempt.lane,
                         attempt.lane_serial);
      end
      attempt.responded = 1;
      unresolved_count--;
      attempt.response_kind = kind;

      // Compare the fields
      if (channel != attempt.lane || address != attempt.address || queue != attempt.queue) begin
        return $sformatf(
            "response for tag %0d carries channel %0d address %h queue %0d, expected channel %0d address %h queue %0d",
            tag, channel, address, queue, attempt.lane, attempt.address, attempt.queue);
      end
      if (kind != expected_response_kind(attempt) || retry != expected_response_retry(attempt)) begin
        return $sformatf("response for tag %0d is kind %0d retry %0d, expected kind %0d retry %0d (limit %0d)",
                         tag, kind, retry, expected_response_kind(attempt), expected_response_retry(attempt),
                         retry_limit);
      end
      if (attempt.popped && !attempt.pop_poison) begin
        return $sformatf("tag %0d was answered with kind %0d after it popped unpoisoned", tag, kind);
      end

      // Check the kill order
      if (!attempt.affected) begin
        if (attempt.lane_serial <= last_killed_serial[channel]) begin
          return $sformatf("channel %0d answered read %0d after read %0d, against kill order", channel,
                           attempt.lane_serial, last_killed_serial[channel]);
        end
        last_killed_serial[channel] = attempt.lane_serial;
      end
      if (kind == RESPONSE_REISSUE) begin
        reissues++;
      end else begin
        limit_responses++;
      end
      release_tag(tag);
      return "";
    endfunction

    // A tag returns to the pool once its read has reached its last outcome
    function void release_tag(input int tag);
      read_attempt newest;
      if (chains[tag].size() == 0) begin
        return;
      end
      for (int index = 0; index < chains[tag].size(); index++) begin
        read_attempt attempt;
        attempt = chains[tag][index];
        if (attempt.popped && attempt.pop_poison && !attempt.responded) begin
          return;
        end
        if (!attempt.popped && !attempt.skipped) begin
          return;
        end
      end
      newest = chains[tag][chains[tag].size() - 1];
      if (newest.responded && newest.response_kind == RESPONSE_REISSUE) begin
        return;
      end
      chains[tag].delete();
      tag_busy[tag] = 0;
    endfunction

    // Judge every attempt once traffic has stopped and the queues have drained
    function string drain();
      string problem;
      problem = "";
      foreach (attempts[index]) begin
        read_attempt attempt;
        attempt = attempts[index];
        if (!attempt.popped && !attempt.responded) begin
          problem = $sformatf("tag %0d (lane %0d read %0d, queue %0d) was never popped or answered", attempt.tag,
                              attempt.lane, attempt.lane_serial, attempt.queue);
        end else if (attempt.popped && attempt.pop_poison && !attempt.responded) begin
          problem = $sformatf("tag %0d (lane %0d read %0d) popped poisoned but was never answered", attempt.tag,
                              attempt.lane, attempt.lane_serial);
        end else if (attempt.responded && !attempt.popped && !attempt.affected) begin
          problem = $sformatf("tag %0d (lane %0d read %0d) was answered but never popped, with no flush", attempt.tag,
                              attempt.lane, attempt.lane_serial);
        end else if (attempt.expect_skid_flush && (attempt.popped || !attempt.responded)) begin
          problem = $sformatf("tag %0d waited in the skid at a flush but was not answered alone", attempt.tag);
        end
        if (problem != "") begin
          break;
        end
        if (attempt.responded && !attempt.popped && !attempt.skipped) begin
          attempt.skipped = 1;
          skid_flushes++;
        end
      end
      for (int queue = 0; queue < 4; queue++) begin
        for (int lane = 0; lane < 4; lane++) begin
          pending_pops[queue][lane].delete();
        end
      end
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        chains[tag].delete();
        tag_busy[tag] = 0;
      end
      attempts.delete();
      unresolved_count = 0;
      return problem;
    endfunction
  endclass

endpackage

`endif
