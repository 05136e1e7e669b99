-- Consumer queue pipeline

const
  POSITIONS: 4;
  CHANNELS: 4;
  STAGE_ENTRIES: 3;
  FULL_RATE_IN_FLIGHT: 2;
  NO_WRITE: POSITIONS;

type
  position_t: 0..POSITIONS - 1;
  reserved_count_t: 0..POSITIONS;
  channel_t: 0..CHANNELS - 1;
  write_choice_t: 0..POSITIONS;
  slot_t: 0..STAGE_ENTRIES - 1;
  stage_count_t: 0..STAGE_ENTRIES;

  -- The checker fields (position, tag, failed) travel with the sector so
  -- that the consumer can judge what it receives.
  sector_t: record
    position: position_t;
    tag: boolean;
    data: boolean;
    poison: boolean;
    failed: boolean;
  end;

  verdict_t: record
    valid: boolean;
    position: position_t;
    kill: boolean;
  end;

var
  -- position bits
  reserved: array [position_t] of boolean;
  filled: array [position_t] of boolean;
  checked: array [position_t] of boolean;
  poison: array [position_t] of boolean;
  tag: array [position_t] of boolean;
  reserve_pointer: position_t;
  reserve_lap: boolean;
  pop_pointer: position_t;
  occupancy: reserved_count_t;

  -- register file
  memory: array [position_t] of boolean;

  -- crossbar output register
  write_valid: boolean;
  write_position: position_t;
  write_data: boolean;

  -- channel verdict outputs and the top verdict register
  offered: array [position_t] of boolean;
  verdict: array [channel_t] of verdict_t;

  -- register-file read and output stage
  read_valid: boolean;
  read_sector: sector_t;
  stage: array [slot_t] of sector_t;
  stage_count: stage_count_t;

  -- checker state
  failed: array [position_t] of boolean;
  judged: array [position_t] of boolean;
  consumer_tag: array [position_t] of boolean;
  expected_position: position_t;
  ready_dropped: boolean;

function next_position(p: position_t): position_t;
begin
  return (p + 1) % POSITIONS;
end;

function awaiting_data(p: position_t): boolean;
begin
  return reserved[p] & !filled[p] & !(write_valid & write_position = p);
end;

procedure deliver_to_consumer();
var
  head: sector_t;
begin
  head := stage[0];
  assert head.position = expected_position "pop out of position order";
  assert head.tag != consumer_tag[head.position] "position popped twice in one lap";
  assert head.poison | head.data = head.tag "sector data belongs to another lap";
  assert !(head.failed & !head.poison) "failed sector popped unpoisoned";
  assert !(head.poison & !head.failed) "good sector popped poisoned";
  consumer_tag[head.position] := head.tag;
  expected_position := next_position(expected_position);

  for s: slot_t do
    if s < STAGE_ENTRIES - 1 then
      stage[s] := stage[s + 1];
    end;
  end;
  undefine stage[STAGE_ENTRIES - 1];
  stage_count := stage_count - 1;
end;

startstate "reset"
begin
  for p: position_t do
    reserved[p] := false;
    filled[p] := false;
    checked[p] := false;
    poison[p] := false;
    tag[p] := false;
    consumer_tag[p] := false;
    undefine memory[p];
    undefine failed[p];
    undefine judged[p];
    offered[p] := false;
  end;
  reserve_pointer := 0;
  reserve_lap := true;
  pop_pointer := 0;
  occupancy := 0;
  write_valid := false;
  undefine write_position;
  undefine write_data;
  for c: channel_t do
    verdict[c].valid := false;
    undefine verdict[c].position;
    undefine verdict[c].kill;
  end;
  read_valid := false;
  undefine read_sector;
  undefine stage;
  stage_count := 0;
  expected_position := 0;
  ready_dropped := false;
end;

-- A channel sends a verdict from the cycle after the data write (R+5
-- against R+4). Any set of positions can be offered before one edge, which
-- covers every mix of verdicts that four channels can produce.
ruleset p: position_t do
rule "channel offers verdict"
  filled[p] & !judged[p]
==>
begin
  offered[p] := true;
  judged[p] := true;
end;
end;

-- The flush walk turns a position whose sector was never granted into a
-- poisoned placeholder. No data write or verdict follows for it.
ruleset p: position_t do
rule "flush walk places placeholder"
  awaiting_data(p)
==>
begin
  filled[p] := true;
  checked[p] := true;
  poison[p] := true;
  failed[p] := true;
  judged[p] := true;
end;
end;

-- One firing is one core clock edge. The parameters are the inputs of the
-- cycle that ends here (a reservation from the intake, cons_ready) and the
-- sector that the crossbar loads into its output register.
ruleset reserve: boolean; write: write_choice_t; write_fails: boolean;
        ready: boolean do
rule "clock"
  (ready | stage_count > 0) &
  (!reserve | occupancy < POSITIONS) &
  (write = NO_WRITE ? !write_fails : awaiting_data(write))
==>
var
  pointer: position_t;
  hit: boolean;
  hit_kill: boolean;
  in_flight: stage_count_t;
  ready_to_release: boolean;
  release: boolean;
  slot: 0..CHANNELS;
begin
  -- compare every verdict slot with the pop pointer
  pointer := pop_pointer;
  hit := false;
  hit_kill := false;
  for c: channel_t do
    if verdict[c].valid & verdict[c].position = pointer then
      hit := true;
      hit_kill := verdict[c].kill;
    end;
  end;

  -- release unless the output stage is full
  in_flight := stage_count + (read_valid ? 1 : 0);
  ready_to_release := filled[pointer] & (checked[pointer] | hit);
  release := ready_to_release & in_flight < STAGE_ENTRIES;
  if ready_to_release & !release then
    assert ready_dropped "output stage stalled with the consumer ready";
  end;
  if release then
    assert judged[pointer] "position released before its verdict";
  end;

  -- pop to the consumer
  if ready & stage_count > 0 then
    deliver_to_consumer();
  elsif !ready then
    ready_dropped := true;
  end;
  if read_valid then
    stage[stage_count] := read_sector;
    stage_count := stage_count + 1;
  end;

  -- read the register file
  if release then
    read_valid := true;
    read_sector.position := pointer;
    read_sector.tag := tag[pointer];
    read_sector.poison := poison[pointer] | (hit & hit_kill);
    if read_sector.poison then
      undefine read_sector.data;
    else
      assert !isundefined(memory[pointer]) "sector read before its data write";
      read_sector.data := memory[pointer];
    end;
    read_sector.failed := failed[pointer];
  else
    read_valid := false;
    undefine read_sector;
  end;

  -- apply verdicts that the check did not consume
  for c: channel_t do
    if verdict[c].valid & !(release & verdict[c].position = pointer) then
      alias p: verdict[c].position do
        assert reserved[p] & !checked[p] "verdict for a position that is not reserved and unchecked";
        checked[p] := true;
        poison[p] := verdict[c].kill;
      end;
    end;
  end;

  -- clear the released position
  if release then
    reserved[pointer] := false;
    filled[pointer] := false;
    checked[pointer] := false;
    poison[pointer] := false;
    undefine failed[pointer];
    undefine judged[pointer];
    -- Forget the word as well, so that a read ahead of the next data write
    -- fails the check instead of returning the previous lap's sector.
    undefine memory[pointer];
    pop_pointer := next_position(pointer);
    occupancy := occupancy - 1;
  end;

  -- write data and set filled
  if write_valid then
    assert reserved[write_position] & !filled[write_position] "data write to a position that is not waiting for data";
    memory[write_position] := write_data;
    filled[write_position] := true;
  end;

  -- reserve the next position
  if reserve then
    alias p: reserve_pointer do
      assert !reserved[p] "reservation of a position in use";
      reserved[p] := true;
      tag[p] := reserve_lap;
      filled[p] := false;
      checked[p] := false;
      poison[p] := false;
      p := next_position(p);
      if p = 0 then
        reserve_lap := !reserve_lap;
      end;
    end;
    occupancy := occupancy + 1;
  end;

  -- At full rate one sector is in the read and one in the output stage.
  -- Only a consumer stall can raise that, so clear the stall record here.
  if stage_count + (read_valid ? 1 : 0) <= FULL_RATE_IN_FLIGHT then
    ready_dropped := false;
  end;

  -- load the crossbar output register
  if write = NO_WRITE then
    write_valid := false;
    undefine write_position;
    undefine write_data;
  else
    write_valid := true;
    write_position := write;
    write_data := tag[write];
    failed[write] := write_fails;
    judged[write] := false;
  end;

  -- load the top verdict register
  slot := 0;
  for c: channel_t do
    verdict[c].valid := false;
    undefine verdict[c].position;
    undefine verdict[c].kill;
  end;
  for p: position_t do
    if offered[p] then
      verdict[slot].valid := true;
      verdict[slot].position := p;
      verdict[slot].kill := failed[p];
      offered[p] := false;
      slot := slot + 1;
    end;
  end;
end;
end;

-- event table
invariant "free position has clear bits"
  forall p: position_t do
    !reserved[p] -> (!filled[p] & !checked[p] & !poison[p])
  end;

invariant "checked only after the data write"
  forall p: position_t do
    checked[p] -> filled[p]
  end;

invariant "poison only with checked"
  forall p: position_t do
    poison[p] -> checked[p]
  end;

invariant "reserved positions follow the pop pointer"
  forall p: position_t do
    reserved[p] = ((p + POSITIONS - pop_pointer) % POSITIONS < occupancy)
  end;

invariant "sectors in flight fit the output stage"
  stage_count + (read_valid ? 1 : 0) <= STAGE_ENTRIES;

invariant "sent verdict is never lost"
  forall p: position_t do
    (filled[p] & judged[p]) ->
      (checked[p] | offered[p] | exists c: channel_t do verdict[c].valid & verdict[c].position = p end)
  end;
