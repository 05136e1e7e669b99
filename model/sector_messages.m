-- Sector message protocol

const
  CHANNELS: 2;
  POSITIONS: 2;
  TAGS: 2;
  SECOND_CHANNEL_TAGS: 1;
  RETRY_LIMIT: 1;
  SKID_ENTRIES: 2;
  PHY_FAULTS: 2;
  READS_PER_CHANNEL: TAGS * (RETRY_LIMIT + 1);

type
  channel_t: 0..CHANNELS - 1;
  position_t: 0..POSITIONS - 1;
  position_count_t: 0..POSITIONS;
  tag_t: 0..TAGS - 1;
  retry_t: 0..RETRY_LIMIT;
  skid_index_t: 0..SKID_ENTRIES - 1;
  skid_count_t: 0..SKID_ENTRIES;
  read_index_t: 0..READS_PER_CHANNEL - 1;
  read_count_t: 0..READS_PER_CHANNEL;

  read_t: record
    channel: channel_t;
    tag: tag_t;
    retry: retry_t;
  end;

  crc_t: enum { crc_good, crc_bad, crc_missing };
  source_t: enum { from_device, junk, stray };

  -- The data of a sector is the identity of the read that fetched it.
  sector_t: record
    source: source_t;
    read: read_t;
    crc: crc_t;
  end;

  device_read_t: record
    read: read_t;
    covered: boolean;
  end;

  entry_t: record
    read: read_t;
    position: position_t;
  end;

  grant_stage_t: enum { granted, taken, forwarded };

  grant_t: record
    entry: entry_t;
    stage: grant_stage_t;
    sector: sector_t;
    flush_answer: boolean;
  end;

  top_state_t: enum { top_normal, top_requested, top_flushing };

  position_state_t: record
    reserved: boolean;
    read: read_t;
    filled: boolean;
    checked: boolean;
    poison: boolean;
    sector: sector_t;
  end;

  acceptance_t: record
    live: boolean;
    reserved: boolean;
    popped: boolean;
    poisoned: boolean;
    responded: boolean;
  end;

var
  -- top side
  skid: array [channel_t] of array [skid_index_t] of read_t;
  skid_count: array [channel_t] of skid_count_t;
  entries: array [channel_t] of array [position_t] of entry_t;
  entry_count: array [channel_t] of position_count_t;
  granted_count: array [channel_t] of position_count_t;
  credit: array [channel_t] of read_count_t;
  top_state: array [channel_t] of top_state_t;
  flush_request: array [channel_t] of boolean;
  reissues: array [channel_t] of array [read_index_t] of read_t;
  reissue_count: array [channel_t] of read_count_t;

  -- channel side
  flush_active: array [channel_t] of boolean;
  grants: array [channel_t] of array [position_t] of grant_t;
  grant_count: array [channel_t] of position_count_t;
  buffer: array [channel_t] of array [read_index_t] of sector_t;
  buffer_count: array [channel_t] of read_count_t;

  -- device and scheduler
  device: array [channel_t] of array [read_index_t] of device_read_t;
  device_count: array [channel_t] of read_count_t;
  lane_order: array [channel_t] of array [read_index_t] of read_t;
  lane_order_count: array [channel_t] of read_count_t;
  acceptance: array [channel_t] of array [tag_t] of array [retry_t] of acceptance_t;
  reissue_due: array [channel_t] of array [tag_t] of boolean;
  reissue_retry: array [channel_t] of array [tag_t] of retry_t;

  -- queue
  position: array [position_t] of position_state_t;
  reserve_pointer: position_t;
  pop_pointer: position_t;
  occupancy: position_count_t;
  check_enable: boolean;

  -- what this round still allows
  faults_left: 0..PHY_FAULTS;
  new_read_left: array [channel_t] of array [tag_t] of boolean;

function next_position(p: position_t): position_t;
begin
  return (p + 1) % POSITIONS;
end;

function ungranted(c: channel_t): position_count_t;
begin
  return entry_count[c] - granted_count[c];
end;

-- Reads still in the skid count, so that their sectors wait in the buffer.
function outstanding(c: channel_t): 0..POSITIONS + SKID_ENTRIES;
begin
  return ungranted(c) + skid_count[c];
end;

-- Channel 1 uses fewer tags than channel 0. That keeps two reads of one
-- channel in flight together without the state count of two busy channels.
function tag_used(c: channel_t; t: tag_t): boolean;
begin
  return c = 0 | t < SECOND_CHANNEL_TAGS;
end;

function tag_idle(c: channel_t; t: tag_t): boolean;
begin
  if reissue_due[c][t] then
    return false;
  end;
  for r: retry_t do
    if acceptance[c][t][r].live then
      return false;
    end;
  end;
  return true;
end;

procedure clear_acceptance(var a: acceptance_t);
begin
  a.live := false;
  undefine a.reserved;
  undefine a.popped;
  undefine a.poisoned;
  undefine a.responded;
end;

-- Close an acceptance once it has one of the three outcomes: a good pop, a
-- poisoned pop with a response, or a response alone for a read that never
-- had a position.
procedure settle(read: read_t);
begin
  alias a: acceptance[read.channel][read.tag][read.retry] do
    if a.popped & !a.poisoned then
      assert !a.responded "read popped good and also answered";
      clear_acceptance(a);
    elsif a.popped & a.poisoned & a.responded then
      clear_acceptance(a);
    elsif !a.reserved & a.responded then
      clear_acceptance(a);
    end;
  end;
end;

procedure remove_lane_order(read: read_t);
var
  found: boolean;
begin
  found := false;
  for i: read_index_t do
    if i < lane_order_count[read.channel] then
      if !found & lane_order[read.channel][i] = read then
        found := true;
      end;
      if found & i + 1 < lane_order_count[read.channel] then
        lane_order[read.channel][i] := lane_order[read.channel][i + 1];
      end;
    end;
  end;
  assert found "read missing from its lane order";
  lane_order_count[read.channel] := lane_order_count[read.channel] - 1;
  undefine lane_order[read.channel][lane_order_count[read.channel]];
end;

procedure queue_reissue(c: channel_t; read: read_t);
begin
  reissues[c][reissue_count[c]] := read;
  reissue_count[c] := reissue_count[c] + 1;
end;

-- The scheduler keeps every read's return below FLUSH_QUIET, and the quiet
-- count starts when flush_active rises with a margin for the cut at the top.
-- Every read accepted before the cut is therefore covered by the flush.
procedure cut_at_top(c: channel_t);
begin
  credit[c] := 0;
  for i: read_index_t do
    if i < device_count[c] then
      device[c][i].covered := true;
    end;
  end;
end;

procedure start_flush(c: channel_t);
begin
  flush_active[c] := true;
  buffer_count[c] := 0;
  undefine buffer[c];
end;

procedure count_credit(c: channel_t);
begin
  if top_state[c] = top_normal then
    credit[c] := credit[c] + 1;
    if credit[c] > outstanding(c) then
      flush_request[c] := true;
      top_state[c] := top_requested;
      cut_at_top(c);
    end;
  end;
end;

procedure take_buffer_head(c: channel_t; var sector: sector_t);
begin
  assert buffer_count[c] > 0 "grant with no complete sector in the buffer";
  sector := buffer[c][0];
  for i: read_index_t do
    if i + 1 < buffer_count[c] then
      buffer[c][i] := buffer[c][i + 1];
    end;
  end;
  buffer_count[c] := buffer_count[c] - 1;
  undefine buffer[c][buffer_count[c]];
end;

-- Both settings of the CRC check are explored from reset.
ruleset enable: boolean do
startstate "reset"
begin
  for c: channel_t do
    undefine skid[c];
    undefine entries[c];
    undefine reissues[c];
    undefine grants[c];
    undefine buffer[c];
    undefine device[c];
    undefine lane_order[c];
    undefine reissue_retry[c];
    skid_count[c] := 0;
    entry_count[c] := 0;
    granted_count[c] := 0;
    credit[c] := 0;
    top_state[c] := top_normal;
    flush_request[c] := false;
    reissue_count[c] := 0;
    flush_active[c] := false;
    grant_count[c] := 0;
    buffer_count[c] := 0;
    device_count[c] := 0;
    lane_order_count[c] := 0;
    for t: tag_t do
      for r: retry_t do
        clear_acceptance(acceptance[c][t][r]);
      end;
      reissue_due[c][t] := false;
    end;
  end;
  for p: position_t do
    undefine position[p];
    position[p].reserved := false;
  end;
  reserve_pointer := 0;
  pop_pointer := 0;
  occupancy := 0;
  check_enable := enable;
  faults_left := PHY_FAULTS;
  undefine new_read_left;
  for c: channel_t do
    for t: tag_t do
      new_read_left[c][t] := tag_used(c, t);
    end;
  end;
end;
end;

-- accept a read and issue it to the device
ruleset c: channel_t; t: tag_t do
rule "scheduler sends read"
  skid_count[c] < SKID_ENTRIES &
  top_state[c] = top_normal &
  (reissue_due[c][t] | (tag_idle(c, t) & new_read_left[c][t]))
==>
var
  read: read_t;
begin
  read.channel := c;
  read.tag := t;
  if reissue_due[c][t] then
    read.retry := reissue_retry[c][t];
    reissue_due[c][t] := false;
    undefine reissue_retry[c][t];
  else
    read.retry := 0;
    new_read_left[c][t] := false;
  end;

  alias a: acceptance[c][t][read.retry] do
    assert !a.live "tag accepted twice at one retry count";
    a.live := true;
    a.reserved := false;
    a.popped := false;
    a.poisoned := false;
    a.responded := false;
  end;

  skid[c][skid_count[c]] := read;
  skid_count[c] := skid_count[c] + 1;
  assert device_count[c] < READS_PER_CHANNEL "device reads beyond the model's bound";
  device[c][device_count[c]].read := read;
  device[c][device_count[c]].covered := false;
  device_count[c] := device_count[c] + 1;
  lane_order[c][lane_order_count[c]] := read;
  lane_order_count[c] := lane_order_count[c] + 1;
end;
end;

-- reserve a position and an entry
ruleset c: channel_t do
rule "read reserves position"
  top_state[c] = top_normal &
  skid_count[c] > 0 &
  occupancy < POSITIONS
==>
var
  read: read_t;
begin
  read := skid[c][0];
  for i: skid_index_t do
    if i + 1 < skid_count[c] then
      skid[c][i] := skid[c][i + 1];
    end;
  end;
  skid_count[c] := skid_count[c] - 1;
  undefine skid[c][skid_count[c]];

  alias p: position[reserve_pointer] do
    assert !p.reserved "reservation of a position in use";
    p.reserved := true;
    p.read := read;
    p.filled := false;
    p.checked := false;
    p.poison := false;
  end;
  entries[c][entry_count[c]].read := read;
  entries[c][entry_count[c]].position := reserve_pointer;
  entry_count[c] := entry_count[c] + 1;
  acceptance[c][read.tag][read.retry].reserved := true;
  reserve_pointer := next_position(reserve_pointer);
  occupancy := occupancy + 1;
end;
end;

-- return a complete sector
ruleset c: channel_t; crc: crc_t do
rule "device returns sector"
  device_count[c] > 0 &
  (crc = crc_missing -> faults_left > 0)
==>
var
  returned: device_read_t;
begin
  returned := device[c][0];
  for i: read_index_t do
    if i + 1 < device_count[c] then
      device[c][i] := device[c][i + 1];
    end;
  end;
  device_count[c] := device_count[c] - 1;
  undefine device[c][device_count[c]];

  if crc = crc_missing then
    faults_left := faults_left - 1;
  end;
  if !flush_active[c] then
    assert buffer_count[c] < READS_PER_CHANNEL "buffer beyond the model's bound";
    buffer[c][buffer_count[c]].source := from_device;
    buffer[c][buffer_count[c]].read := returned.read;
    buffer[c][buffer_count[c]].crc := crc;
    buffer_count[c] := buffer_count[c] + 1;
    count_credit(c);
  end;
end;
end;

-- A stray sector is one that completes while the channel owes nothing.
-- One that completes while a read is outstanding cannot be told from that
-- read's data, so the PHY is relied on not to produce it.
ruleset c: channel_t do
rule "PHY delivers stray sector"
  faults_left > 0 &
  !flush_active[c] &
  top_state[c] = top_normal &
  outstanding(c) = 0 &
  device_count[c] = 0 &
  buffer_count[c] < READS_PER_CHANNEL
==>
begin
  faults_left := faults_left - 1;
  buffer[c][buffer_count[c]].source := stray;
  undefine buffer[c][buffer_count[c]].read;
  buffer[c][buffer_count[c]].crc := crc_good;
  buffer_count[c] := buffer_count[c] + 1;
  count_credit(c);
end;
end;

-- A channel fault stands for a PHY-domain reset, an overflow or a watchdog.
ruleset c: channel_t do
rule "channel fault starts flush"
  faults_left > 0 &
  !flush_active[c]
==>
begin
  faults_left := faults_left - 1;
  start_flush(c);
end;
end;

-- start the flush on flush_request
ruleset c: channel_t do
rule "channel takes flush_request"
  flush_request[c]
==>
begin
  flush_request[c] := false;
  if !flush_active[c] then
    start_flush(c);
  end;
end;
end;

-- cut at the top on flush_active
ruleset c: channel_t do
rule "top sees flush_active"
  flush_active[c] &
  top_state[c] != top_flushing
==>
begin
  if top_state[c] = top_normal then
    cut_at_top(c);
  end;
  top_state[c] := top_flushing;
end;
end;

-- walk ungranted entries, then the skid
ruleset c: channel_t do
rule "flush walk reissues read"
  top_state[c] != top_normal &
  (ungranted(c) > 0 | skid_count[c] > 0)
==>
var
  read: read_t;
  index: position_t;
begin
  if ungranted(c) > 0 then
    index := granted_count[c];
    read := entries[c][index].read;
    alias p: position[entries[c][index].position] do
      assert p.reserved & !p.filled & p.read = read "placeholder for a position that is not waiting for data";
      p.filled := true;
      p.checked := true;
      p.poison := true;
      p.sector.source := junk;
      undefine p.sector.read;
      undefine p.sector.crc;
    end;
    for i: position_t do
      if i >= index & i + 1 < entry_count[c] then
        entries[c][i] := entries[c][i + 1];
      end;
    end;
    entry_count[c] := entry_count[c] - 1;
    undefine entries[c][entry_count[c]];
  else
    read := skid[c][0];
    for i: skid_index_t do
      if i + 1 < skid_count[c] then
        skid[c][i] := skid[c][i + 1];
      end;
    end;
    skid_count[c] := skid_count[c] - 1;
    undefine skid[c][skid_count[c]];
    remove_lane_order(read);
  end;
  queue_reissue(c, read);
end;
end;

-- grant the oldest ungranted entry
ruleset c: channel_t do
rule "top grants"
  top_state[c] = top_normal &
  credit[c] > 0 &
  ungranted(c) > 0
==>
begin
  grants[c][grant_count[c]].entry := entries[c][granted_count[c]];
  grants[c][grant_count[c]].stage := granted;
  undefine grants[c][grant_count[c]].sector;
  undefine grants[c][grant_count[c]].flush_answer;
  grant_count[c] := grant_count[c] + 1;
  granted_count[c] := granted_count[c] + 1;
  credit[c] := credit[c] - 1;
end;
end;

-- The channel answers a grant that it receives during a flush with a sector
-- write and a kill, because its buffers no longer hold the granted sector.
ruleset c: channel_t; g: position_t do
rule "channel reads granted sector"
  g < grant_count[c] &
  grants[c][g].stage = granted &
  (g = 0 | grants[c][g - 1].stage != granted)
==>
begin
  alias grant: grants[c][g] do
    if flush_active[c] then
      grant.sector.source := junk;
      undefine grant.sector.read;
      undefine grant.sector.crc;
      grant.flush_answer := true;
    else
      take_buffer_head(c, grant.sector);
      grant.flush_answer := false;
    end;
    grant.stage := taken;
  end;
end;
end;

-- write the sector into the queue
ruleset c: channel_t; g: position_t do
rule "channel forwards sector"
  g < grant_count[c] &
  grants[c][g].stage = taken &
  (g = 0 | grants[c][g - 1].stage = forwarded)
==>
begin
  alias grant: grants[c][g] do
    alias p: position[grant.entry.position] do
      assert p.reserved & !p.filled & p.read = grant.entry.read "sector write to a position that is not waiting for it";
      p.filled := true;
      p.sector := grant.sector;
    end;
    grant.stage := forwarded;
  end;
end;
end;

-- retire the oldest grant with its verdict
ruleset c: channel_t do
rule "channel sends verdict"
  grant_count[c] > 0 &
  grants[c][0].stage = forwarded
==>
var
  grant: grant_t;
  kill: boolean;
begin
  grant := grants[c][0];
  for g: position_t do
    if g + 1 < grant_count[c] then
      grants[c][g] := grants[c][g + 1];
    end;
  end;
  grant_count[c] := grant_count[c] - 1;
  undefine grants[c][grant_count[c]];

  -- The check enable suppresses only CRC mismatch kills.
  if grant.flush_answer then
    kill := true;
  elsif grant.sector.crc = crc_missing then
    kill := true;
    if !flush_active[c] then
      start_flush(c);
    end;
  else
    kill := grant.sector.crc = crc_bad & check_enable;
  end;

  if !kill then
    assert grant.sector.source = from_device & grant.sector.read = grant.entry.read "sector given to the wrong request";
  end;

  assert granted_count[c] > 0 & entries[c][0] = grant.entry "verdict out of grant order";
  for i: position_t do
    if i + 1 < entry_count[c] then
      entries[c][i] := entries[c][i + 1];
    end;
  end;
  entry_count[c] := entry_count[c] - 1;
  granted_count[c] := granted_count[c] - 1;
  undefine entries[c][entry_count[c]];
  if kill then
    queue_reissue(c, grant.entry.read);
  end;

  alias p: position[grant.entry.position] do
    assert p.reserved & p.filled & !p.checked "verdict for a position that is not reserved and unchecked";
    p.checked := true;
    p.poison := kill;
  end;
end;
end;

-- pop the position at the pop pointer
rule "consumer pops"
  position[pop_pointer].reserved &
  position[pop_pointer].filled &
  position[pop_pointer].checked
==>
var
  read: read_t;
begin
  alias p: position[pop_pointer] do
    read := p.read;
    if !p.poison then
      assert p.sector.source = from_device & p.sector.read = read "sector given to the wrong request";
      assert !(check_enable & p.sector.crc = crc_bad) "failed sector popped unpoisoned";
    end;

    assert lane_order_count[read.channel] > 0 & lane_order[read.channel][0] = read "pop out of acceptance order";
    remove_lane_order(read);
    alias a: acceptance[read.channel][read.tag][read.retry] do
      assert a.live & a.reserved & !a.popped "pop for a read that does not expect one";
      a.popped := true;
      a.poisoned := p.poison;
    end;
    settle(read);

    undefine p;
    p.reserved := false;
  end;
  pop_pointer := next_position(pop_pointer);
  occupancy := occupancy - 1;
end;

-- send the oldest response of a channel
ruleset c: channel_t do
rule "response port sends"
  reissue_count[c] > 0
==>
var
  read: read_t;
begin
  read := reissues[c][0];
  for i: read_index_t do
    if i + 1 < reissue_count[c] then
      reissues[c][i] := reissues[c][i + 1];
    end;
  end;
  reissue_count[c] := reissue_count[c] - 1;
  undefine reissues[c][reissue_count[c]];

  alias a: acceptance[c][read.tag][read.retry] do
    assert a.live & !a.responded "response for a read that does not expect one";
    assert !(a.popped & !a.poisoned) "response for a read popped good";
    a.responded := true;
  end;
  if read.retry < RETRY_LIMIT then
    reissue_due[c][read.tag] := true;
    reissue_retry[c][read.tag] := read.retry + 1;
  end;
  settle(read);
end;
end;

-- The quiet time is far longer than the path from a grant to its verdict,
-- so every grant has been answered by the end of the flush.
ruleset c: channel_t do
rule "channel ends flush"
  flush_active[c] &
  top_state[c] = top_flushing &
  !flush_request[c] &
  grant_count[c] = 0 &
  !(exists i: read_index_t do
      i < device_count[c] & device[c][i].covered
    end)
==>
begin
  flush_active[c] := false;
end;
end;

-- The top ends its flush only after it has seen flush_active rise and fall,
-- because a stray sector stays in the buffer until the channel acts on
-- flush_request.
ruleset c: channel_t do
rule "top ends flush"
  top_state[c] = top_flushing &
  !flush_active[c] &
  ungranted(c) = 0 &
  skid_count[c] = 0
==>
begin
  top_state[c] := top_normal;
end;
end;

-- Each tag starts one new read per round, and a round ends only when every
-- read has finished. A read that can never finish therefore ends the search
-- in a deadlock, whatever the other channel does.
rule "round ends"
  forall c: channel_t do
    forall t: tag_t do
      !new_read_left[c][t] & tag_idle(c, t)
    end
  end
==>
begin
  for c: channel_t do
    for t: tag_t do
      new_read_left[c][t] := tag_used(c, t);
    end;
  end;
  faults_left := PHY_FAULTS;
end;

-- position bits and credit
invariant "free position has clear bits"
  forall p: position_t do
    !position[p].reserved -> isundefined(position[p].filled)
  end;

invariant "checked only after the data write"
  forall p: position_t do
    position[p].reserved -> (!position[p].checked | position[p].filled)
  end;

invariant "poison only with checked"
  forall p: position_t do
    position[p].reserved -> (!position[p].poison | position[p].checked)
  end;

invariant "no grant while the top flushes"
  forall c: channel_t do
    top_state[c] != top_normal -> credit[c] = 0
  end;

