-- SIZES

const
  NUM_STREAMS: 2;
  NUM_PORTS: 2;
  NUM_SLOTS: 2;                 -- epoch window, 4 in the block
  NUM_TAGS: 2;                  -- per port, 256 in the block
  MAX_WRITES: 3;
  MAX_FLUSHES: 3;
  QUEUE_SIZE: 3;                -- port issue queue, 8 in the block
  LIST_SIZE: 6;                 -- MAX_WRITES + MAX_FLUSHES
  RESPONSE_SIZE: 4;             -- NUM_STREAMS * NUM_SLOTS

type
  stream_t: scalarset(NUM_STREAMS);
  port_t: scalarset(NUM_PORTS);
  tag_t: scalarset(NUM_TAGS);
  slot_t: 0..NUM_SLOTS-1;
  open_t: 1..NUM_SLOTS;
  write_id_t: 0..MAX_WRITES-1;
  write_total_t: 0..MAX_WRITES;
  flush_total_t: 0..MAX_FLUSHES;
  epoch_t: 0..MAX_FLUSHES;
  count_t: 0..MAX_WRITES;
  list_index_t: 0..LIST_SIZE-1;
  list_length_t: 0..LIST_SIZE;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_length_t: 0..QUEUE_SIZE;
  response_index_t: 0..RESPONSE_SIZE-1;
  response_length_t: 0..RESPONSE_SIZE;

  -- WRITE RECORD, GHOST
  write_state_t: enum { WRITE_PARKED, WRITE_QUEUED, WRITE_ISSUED, WRITE_COMPLETED,
                        WRITE_RETIRED, WRITE_LATE, WRITE_LOST, WRITE_HEAD_RETIRED };
  write_t: record
    state: write_state_t;
    stream: stream_t;
    relaxed: boolean;
    epoch: epoch_t;             -- flushes of its stream taken before it
    port: port_t;
    tag: tag_t;
  end;

  -- PACKET IN THE HOLD BUFFER
  packet_t: record
    flush: boolean;
    write: write_id_t;
  end;

  list_t: record
    entries: array [list_index_t] of packet_t;
    length: list_length_t;
  end;

  -- ISSUE QUEUE ENTRY, WRITE OR MARKER
  entry_t: record
    marker: boolean;
    stream: stream_t;
    slot: slot_t;
    epoch: epoch_t;
    write: write_id_t;
  end;

  -- COUNT BANK ROW
  row_t: record
    count: count_t;
    passed: boolean;
    failed: boolean;
    epoch: epoch_t;             -- ghost, epoch that holds the row
  end;

  log_word_t: record
    stream: stream_t;
    slot: slot_t;
    write: write_id_t;
  end;

  port_state_t: record
    queue: array [queue_index_t] of entry_t;
    queue_length: queue_length_t;
    in_use: array [tag_t] of boolean;
    retired: array [tag_t] of boolean;
    log: array [tag_t] of log_word_t;
    rows: array [stream_t] of array [slot_t] of row_t;
    controller: array [tag_t] of boolean;   -- header held by the controller, NDR owed
  end;

  stream_state_t: record
    current: slot_t;
    open: open_t;
    parked: list_length_t;
  end;

  answer_t: record
    stream: stream_t;
    slot: slot_t;
    failed: boolean;
  end;

var
  -- FABRIC
  writes_taken: write_total_t;
  flushes_taken: flush_total_t;
  writes: array [write_id_t] of write_t;

  -- ADMISSION
  streams: array [stream_t] of stream_state_t;

  -- HOLD BUFFER AND RELEASE ENGINE
  lists: array [stream_t] of list_t;
  marks: array [stream_t] of boolean;
  engine_busy: boolean;
  engine_stream: stream_t;

  -- PORTS
  ports: array [port_t] of port_state_t;

  -- MERGE
  pending: array [stream_t] of array [slot_t] of array [port_t] of boolean;
  merge_error: array [stream_t] of array [slot_t] of boolean;
  merge_oldest: array [stream_t] of slot_t;

  -- RESPONSE QUEUE
  responses: array [response_index_t] of answer_t;
  response_length: response_length_t;

  -- GHOST EPOCH COUNTERS
  flushes_of: array [stream_t] of epoch_t;      -- flushes taken
  epoch_now: array [stream_t] of epoch_t;       -- current epoch at admission
  answers_merged: array [stream_t] of epoch_t;
  answers_left: array [stream_t] of epoch_t;
  finished: boolean;

-- HELPERS

function next_slot(slot: slot_t): slot_t;
begin
  if slot = NUM_SLOTS - 1 then
    return 0;
  end;
  return slot + 1;
end;

function blocked(s: stream_t; packet: packet_t): boolean;
begin
  if packet.flush then
    return streams[s].open = NUM_SLOTS;
  end;
  return !writes[packet.write].relaxed & streams[s].open > 1;
end;

function queues_have_room(packet: packet_t): boolean;
begin
  if packet.flush then
    for p: port_t do
      if ports[p].queue_length = QUEUE_SIZE then
        return false;
      end;
    end;
    return true;
  end;
  return ports[writes[packet.write].port].queue_length < QUEUE_SIZE;
end;

procedure push_entry(p: port_t; entry: entry_t);
begin
  assert ports[p].queue_length < QUEUE_SIZE "issue queue overflow";
  ports[p].queue[ports[p].queue_length] := entry;
  ports[p].queue_length := ports[p].queue_length + 1;
end;

procedure pop_entry(p: port_t);
begin
  for i: queue_index_t do
    if i < ports[p].queue_length - 1 then
      ports[p].queue[i] := ports[p].queue[i + 1];
    end;
  end;
  ports[p].queue_length := ports[p].queue_length - 1;
  undefine ports[p].queue[ports[p].queue_length];
end;

-- Process one packet: a write goes to its port, a flush sends a marker of
-- the epoch it closes to every port.
procedure process(s: stream_t; packet: packet_t);
var
  entry: entry_t;
begin
  if packet.flush then
    assert streams[s].open < NUM_SLOTS "flush processed on a full window";
    entry.marker := true;
    entry.stream := s;
    entry.slot := streams[s].current;
    entry.epoch := epoch_now[s];
    for p: port_t do
      push_entry(p, entry);
    end;
    streams[s].current := next_slot(streams[s].current);
    streams[s].open := streams[s].open + 1;
    epoch_now[s] := epoch_now[s] + 1;
  else
    alias w: writes[packet.write] do
      assert w.state = WRITE_PARKED "write processed twice";
      assert w.epoch = epoch_now[s] "write takes the wrong epoch";
      assert w.relaxed | streams[s].open = 1 "ordered write processed early";
      entry.marker := false;
      entry.stream := s;
      entry.slot := streams[s].current;
      entry.epoch := epoch_now[s];
      entry.write := packet.write;
      push_entry(w.port, entry);
      w.state := WRITE_QUEUED;
    end;
  end;
end;

procedure park(s: stream_t; packet: packet_t);
begin
  assert lists[s].length < LIST_SIZE "hold list overflow";
  if streams[s].parked = 0 then
    marks[s] := true;
  end;
  lists[s].entries[lists[s].length] := packet;
  lists[s].length := lists[s].length + 1;
  streams[s].parked := streams[s].parked + 1;
end;

procedure pop_list(s: stream_t);
begin
  for i: list_index_t do
    if i < lists[s].length - 1 then
      lists[s].entries[i] := lists[s].entries[i + 1];
    end;
  end;
  lists[s].length := lists[s].length - 1;
  undefine lists[s].entries[lists[s].length];
  streams[s].parked := streams[s].parked - 1;
end;

-- A row that reaches a passed marker and a zero count reports drained and
-- is cleared.
procedure check_drained(p: port_t; s: stream_t; slot: slot_t);
begin
  alias row: ports[p].rows[s][slot] do
    if row.passed & row.count = 0 then
      assert !pending[s][slot][p] "drained twice";
      assert row.epoch >= answers_merged[s] & row.epoch < epoch_now[s]
        "drained report for an epoch that is not closed";
      assert row.epoch % NUM_SLOTS = slot "drained report on the wrong slot";
      pending[s][slot][p] := true;
      merge_error[s][slot] := merge_error[s][slot] | row.failed;
      undefine row;
    end;
  end;
end;

procedure use_row(p: port_t; s: stream_t; slot: slot_t; epoch: epoch_t);
begin
  alias row: ports[p].rows[s][slot] do
    if isundefined(row.epoch) then
      row.count := 0;
      row.passed := false;
      row.failed := false;
      row.epoch := epoch;
    end;
    assert row.epoch = epoch "slot used by two epochs at one port";
    assert !row.passed "entry behind the marker of its slot";
  end;
end;

procedure decrement(p: port_t; t: tag_t; timed_out: boolean);
var
  s: stream_t;
  slot: slot_t;
begin
  s := ports[p].log[t].stream;
  slot := ports[p].log[t].slot;
  alias row: ports[p].rows[s][slot] do
    assert !isundefined(row.epoch) "completion for an idle row";
    assert row.count > 0 "decrement of a zero count";
    row.count := row.count - 1;
    row.failed := row.failed | timed_out;
  end;
  check_drained(p, s, slot);
end;

-- FABRIC AND ADMISSION

ruleset s: stream_t; p: port_t; relaxed: boolean do
  rule "write taken"
    writes_taken < MAX_WRITES
  ==>
  var
    packet: packet_t;
  begin
    alias w: writes[writes_taken] do
      w.state := WRITE_PARKED;
      w.stream := s;
      w.relaxed := relaxed;
      w.epoch := flushes_of[s];
      w.port := p;
    end;
    packet.flush := false;
    packet.write := writes_taken;
    writes_taken := writes_taken + 1;

    if streams[s].parked > 0 | blocked(s, packet) then
      park(s, packet);
    elsif queues_have_room(packet) then
      process(s, packet);
    else
      -- the lanes are held and the packet is offered again later
      writes_taken := writes_taken - 1;
      undefine writes[writes_taken];
    end;
  end;
end;

ruleset s: stream_t do
  rule "flush taken"
    flushes_taken < MAX_FLUSHES
  ==>
  var
    packet: packet_t;
  begin
    packet.flush := true;
    undefine packet.write;
    if streams[s].parked > 0 | blocked(s, packet) then
      park(s, packet);
      flushes_taken := flushes_taken + 1;
      flushes_of[s] := flushes_of[s] + 1;
    elsif queues_have_room(packet) then
      process(s, packet);
      flushes_taken := flushes_taken + 1;
      flushes_of[s] := flushes_of[s] + 1;
    end;
  end;
end;

-- RELEASE ENGINE

ruleset s: stream_t do
  rule "engine selects a marked stream"
    !engine_busy & marks[s]
  ==>
  begin
    marks[s] := false;
    if lists[s].length > 0 then
      engine_busy := true;
      engine_stream := s;
    end;
  end;
end;

rule "engine offers the head"
  engine_busy
==>
var
  s: stream_t;
  packet: packet_t;
begin
  s := engine_stream;
  assert lists[s].length > 0 "release from an empty list";
  packet := lists[s].entries[0];
  if blocked(s, packet) then
    engine_busy := false;
    undefine engine_stream;
  elsif queues_have_room(packet) then
    pop_list(s);
    process(s, packet);
    if lists[s].length = 0 then
      engine_busy := false;
      undefine engine_stream;
    end;
  end;
end;

-- PORT ISSUE

ruleset p: port_t; t: tag_t do
  rule "port issues a write"
    ports[p].queue_length > 0 & !ports[p].queue[0].marker
    & !ports[p].in_use[t] & !ports[p].retired[t]
  ==>
  var
    entry: entry_t;
  begin
    entry := ports[p].queue[0];
    alias w: writes[entry.write] do
      assert w.state = WRITE_QUEUED "write issued twice";
      assert w.relaxed | answers_left[entry.stream] >= w.epoch
        "ordered write issued before an older answer left";
      use_row(p, entry.stream, entry.slot, entry.epoch);
      ports[p].rows[entry.stream][entry.slot].count
        := ports[p].rows[entry.stream][entry.slot].count + 1;
      ports[p].in_use[t] := true;
      ports[p].log[t].stream := entry.stream;
      ports[p].log[t].slot := entry.slot;
      ports[p].log[t].write := entry.write;
      ports[p].controller[t] := true;
      w.state := WRITE_ISSUED;
      w.tag := t;
    end;
    pop_entry(p);
  end;
end;

-- A port with every tag retired has no tag to issue with, so the head write
-- is retired there and the markers behind it pass.
ruleset p: port_t do
  rule "port retires the head write"
    ports[p].queue_length > 0 & !ports[p].queue[0].marker
    & forall t: tag_t do ports[p].retired[t] end
  ==>
  var
    entry: entry_t;
  begin
    entry := ports[p].queue[0];
    alias w: writes[entry.write] do
      assert w.state = WRITE_QUEUED "write issued twice";
      use_row(p, entry.stream, entry.slot, entry.epoch);
      ports[p].rows[entry.stream][entry.slot].failed := true;
      w.state := WRITE_HEAD_RETIRED;
    end;
    pop_entry(p);
  end;
end;

ruleset p: port_t do
  rule "marker passes the port"
    ports[p].queue_length > 0 & ports[p].queue[0].marker
  ==>
  var
    entry: entry_t;
  begin
    entry := ports[p].queue[0];
    use_row(p, entry.stream, entry.slot, entry.epoch);
    ports[p].rows[entry.stream][entry.slot].passed := true;
    pop_entry(p);
    check_drained(p, entry.stream, entry.slot);
  end;
end;

-- COMPLETIONS AND TIMEOUTS

ruleset p: port_t; t: tag_t do
  rule "NDR"
    ports[p].controller[t]
  ==>
  var
    id: write_id_t;
  begin
    ports[p].controller[t] := false;
    id := ports[p].log[t].write;
    if ports[p].in_use[t] then
      assert !ports[p].retired[t] "tag both in use and retired";
      assert writes[id].state = WRITE_ISSUED "write completed twice";
      decrement(p, t, false);
      undefine writes[id];
      writes[id].state := WRITE_COMPLETED;
    elsif ports[p].retired[t] then
      assert writes[id].state = WRITE_RETIRED "late NDR for a write not retired";
      writes[id].state := WRITE_LATE;
    else
      error "NDR for a free tag";
    end;
    ports[p].in_use[t] := false;
    ports[p].retired[t] := false;
    undefine ports[p].log[t];
  end;

  rule "sweep retires a write"
    ports[p].in_use[t]
  ==>
  var
    id: write_id_t;
  begin
    id := ports[p].log[t].write;
    assert writes[id].state = WRITE_ISSUED "write retired twice";
    ports[p].in_use[t] := false;
    ports[p].retired[t] := true;
    decrement(p, t, true);
    undefine writes[id];
    writes[id].state := WRITE_RETIRED;
  end;

  -- The tag of a lost NDR stays retired until reset.
  rule "NDR lost"
    ports[p].controller[t] & ports[p].retired[t]
  ==>
  var
    id: write_id_t;
  begin
    id := ports[p].log[t].write;
    assert writes[id].state = WRITE_RETIRED "lost NDR for a write not retired";
    writes[id].state := WRITE_LOST;
    ports[p].controller[t] := false;
    undefine ports[p].log[t];
  end;
end;

-- MERGE AND RESPONSE

ruleset s: stream_t do
  rule "merge answers the oldest epoch"
    forall p: port_t do pending[s][merge_oldest[s]][p] end
  ==>
  var
    slot: slot_t;
  begin
    slot := merge_oldest[s];
    assert response_length < RESPONSE_SIZE "response queue overflow";
    assert answers_merged[s] < epoch_now[s] "answer for an epoch not closed";
    assert answers_merged[s] % NUM_SLOTS = slot "answer on the wrong slot";
    responses[response_length].stream := s;
    responses[response_length].slot := slot;
    responses[response_length].failed := merge_error[s][slot];
    response_length := response_length + 1;
    for p: port_t do
      pending[s][slot][p] := false;
    end;
    merge_error[s][slot] := false;
    merge_oldest[s] := next_slot(slot);
    answers_merged[s] := answers_merged[s] + 1;
  end;
end;

rule "answer leaves"
  response_length > 0
==>
var
  answer: answer_t;
  epoch: epoch_t;
begin
  answer := responses[0];
  for i: response_index_t do
    if i < response_length - 1 then
      responses[i] := responses[i + 1];
    end;
  end;
  response_length := response_length - 1;
  undefine responses[response_length];

  epoch := answers_left[answer.stream];
  assert epoch % NUM_SLOTS = answer.slot "answers out of order";
  for w: write_id_t do
    if w < writes_taken then
      if writes[w].state != WRITE_COMPLETED & writes[w].state != WRITE_RETIRED
         & writes[w].state != WRITE_LATE & writes[w].state != WRITE_LOST
         & writes[w].state != WRITE_HEAD_RETIRED then
        assert writes[w].stream != answer.stream | writes[w].epoch > epoch
          "flush answered with a write of its epoch outstanding";
      end;
      if writes[w].state = WRITE_HEAD_RETIRED then
        if writes[w].stream = answer.stream & writes[w].epoch = epoch then
          assert answer.failed "head retirement answered without failure";
          undefine writes[w];
          writes[w].state := WRITE_COMPLETED;
        end;
      end;
    end;
  end;
  answers_left[answer.stream] := epoch + 1;

  -- free the slot and mark the stream for the release engine
  assert streams[answer.stream].open > 1 "answer with no closed epoch";
  streams[answer.stream].open := streams[answer.stream].open - 1;
  marks[answer.stream] := true;
end;

-- END OF TRAFFIC

-- The rule toggles so that the quiet end state is not taken for a deadlock.
-- Every other state must reach it, because rumur reports any state whose
-- enabled rules all lead back to itself.
rule "traffic finished"
  writes_taken = MAX_WRITES & flushes_taken = MAX_FLUSHES & response_length = 0
  & forall s: stream_t do
      streams[s].parked = 0 & streams[s].open = 1 & epoch_now[s] = flushes_of[s]
    end
  & forall w: write_id_t do
      writes[w].state = WRITE_COMPLETED | writes[w].state = WRITE_LATE
      | writes[w].state = WRITE_LOST | writes[w].state = WRITE_HEAD_RETIRED
    end
==>
begin
  finished := !finished;
end;

-- RESET

startstate
begin
  writes_taken := 0;
  flushes_taken := 0;
  undefine writes;
  for s: stream_t do
    streams[s].current := 0;
    streams[s].open := 1;
    streams[s].parked := 0;
    lists[s].length := 0;
    undefine lists[s].entries;
    marks[s] := false;
    merge_oldest[s] := 0;
    flushes_of[s] := 0;
    epoch_now[s] := 0;
    answers_merged[s] := 0;
    answers_left[s] := 0;
    for slot: slot_t do
      merge_error[s][slot] := false;
      for p: port_t do
        pending[s][slot][p] := false;
      end;
    end;
  end;
  engine_busy := false;
  undefine engine_stream;
  for p: port_t do
    ports[p].queue_length := 0;
    undefine ports[p].queue;
    undefine ports[p].rows;
    undefine ports[p].log;
    for t: tag_t do
      ports[p].in_use[t] := false;
      ports[p].retired[t] := false;
      ports[p].controller[t] := false;
    end;
  end;
  response_length := 0;
  undefine responses;
  finished := false;
end;

-- PROPERTIES

invariant "window of open epochs"
  forall s: stream_t do
    streams[s].open = 1 + epoch_now[s] - answers_left[s]
  end;

invariant "parked count matches the list"
  forall s: stream_t do
    streams[s].parked = lists[s].length
  end;

invariant "every answer leaves after its merge"
  forall s: stream_t do
    answers_left[s] <= answers_merged[s] & answers_merged[s] <= epoch_now[s]
  end;
