-- SIZES

const
  NUM_SLOTS: 2;                 -- epoch window, 4 in the block
  NUM_TAGS: 2;                  -- 256 in the block
  MAX_WRITES: 3;
  MAX_FLUSHES: 3;
  QUEUE_SIZE: 4;                -- port issue queue, 8 in the block
  LIST_SIZE: 6;                 -- MAX_WRITES + MAX_FLUSHES

  LANE_NONE: 0;
  LANE_RELAXED: 1;
  LANE_ORDERED: 2;
  LANE_FLUSH: 3;

type
  slot_t: 0..NUM_SLOTS-1;
  open_t: 1..NUM_SLOTS;
  tag_t: 0..NUM_TAGS-1;
  tag_choice_t: 0..NUM_TAGS;    -- 0 none, else tag + 1
  lane_t: 0..1;
  lane_choice_t: LANE_NONE..LANE_FLUSH;
  write_id_t: 0..MAX_WRITES-1;
  write_total_t: 0..MAX_WRITES;
  flush_total_t: 0..MAX_FLUSHES;
  epoch_t: 0..MAX_FLUSHES;
  count_t: 0..MAX_WRITES;
  list_index_t: 0..LIST_SIZE-1;
  list_length_t: 0..LIST_SIZE;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_length_t: 0..QUEUE_SIZE;
  issue_index_t: 0..2;          -- 0 release, 1 lane 0, 2 lane 1
  issue_count_t: 0..3;
  park_count_t: 0..2;

  -- WRITE RECORD, GHOST
  write_state_t: enum { WRITE_LANE, WRITE_PARKED, WRITE_PROCESSED, WRITE_ISSUED,
                        WRITE_COMPLETED, WRITE_RETIRED, WRITE_LATE, WRITE_LOST,
                        WRITE_HEAD_RETIRED };
  write_t: record
    state: write_state_t;
    relaxed: boolean;
    epoch: epoch_t;             -- flushes taken before it
  end;

  packet_t: record
    valid: boolean;
    flush: boolean;
    write: write_id_t;
  end;

  -- ISSUE SLOT AND QUEUE ENTRY
  entry_t: record
    marker: boolean;
    slot: slot_t;
    epoch: epoch_t;             -- ghost
    write: write_id_t;
  end;

  -- COUNT BANK ROW
  row_t: record
    count: count_t;
    passed: boolean;
    failed: boolean;
    epoch: epoch_t;             -- ghost, undefined while the row is idle
  end;

  log_word_t: record
    slot: slot_t;
    write: write_id_t;          -- ghost
  end;

  flags_t: record
    in_use: boolean;
    retired: boolean;
  end;

  claim_t: record
    valid: boolean;
    sweep: boolean;
    tag: tag_t;
    slot: slot_t;
  end;

  operation_t: enum { OP_INCREMENT, OP_MARKER, OP_HEAD_RETIRE, OP_COMPLETE, OP_RETIRE,
                      OP_LATE };

  update_t: record
    valid: boolean;
    operation: operation_t;
    slot: slot_t;
    tag: tag_t;
    epoch: epoch_t;             -- ghost
    data: row_t;                -- count-bank read data, forwarded where needed
  end;

  event_t: record
    valid: boolean;
    slot: slot_t;
    failed: boolean;
  end;

  engine_state_t: enum { ENGINE_IDLE, ENGINE_READ, ENGINE_OFFER };

var
  -- FABRIC
  writes_taken: write_total_t;
  flushes_taken: flush_total_t;
  writes: array [write_id_t] of write_t;

  -- INGRESS
  lanes: array [lane_t] of packet_t;

  -- ADMISSION
  current: slot_t;
  open: open_t;
  parked: list_length_t;

  issue: array [issue_index_t] of entry_t;
  issue_valid: array [issue_index_t] of boolean;

  -- STEER
  slots: array [issue_index_t] of entry_t;     -- left over, in age order
  slot_count: issue_count_t;

  -- HOLD BUFFER AND RELEASE ENGINE
  list: array [list_index_t] of packet_t;
  list_length: list_length_t;
  mark: boolean;
  recheck: boolean;             -- the last walk ended at a flush
  engine: engine_state_t;
  engine_next: boolean;         -- next-pointer register holds a parked entry

  -- PORT
  queue: array [queue_index_t] of entry_t;
  queue_length: queue_length_t;
  flags: array [tag_t] of flags_t;
  all_retired: boolean;         -- registered AND of the retired flags
  log: array [tag_t] of log_word_t;
  controller: array [tag_t] of boolean;    -- NDR owed by the controller
  rows: array [slot_t] of row_t;
  ndr_in: claim_t;              -- log read this cycle
  claim: claim_t;               -- claim and count-bank read this cycle
  update: update_t;             -- count-bank write this cycle
  drained: event_t;

  -- MERGE AND RESPONSE
  merge_in: event_t;
  pending: array [slot_t] of boolean;
  merge_failed: array [slot_t] of boolean;
  merge_oldest: slot_t;
  answer: event_t;
  response: event_t;            -- on fab_rsp this cycle

  -- GHOST EPOCH COUNTERS
  flushes_of: epoch_t;
  epoch_now: epoch_t;
  answers_left: epoch_t;
  finished: boolean;

-- HELPERS

function next_slot(slot: slot_t): slot_t;
begin
  if slot = NUM_SLOTS - 1 then
    return 0;
  end;
  return slot + 1;
end;

function blocked(packet: packet_t; window: open_t): boolean;
begin
  if packet.flush then
    return window = NUM_SLOTS;
  end;
  return !writes[packet.write].relaxed & window > 1;
end;

function free_tag(): tag_choice_t;
begin
  for t: tag_t do
    if !flags[t].in_use & !flags[t].retired then
      return t + 1;
    end;
  end;
  return 0;
end;

-- steer_room is the registered "slots empty" of the block.
function steer_room(): boolean;
begin
  return slot_count = 0;
end;

-- The registered port room, taken from the fill at the start of the cycle.
function port_room(): boolean;
begin
  return QUEUE_SIZE - queue_length >= 2;
end;

-- Admission of the lanes, as the lanes_advance term. The release has a slot
-- of its own, so only a processed lane packet needs steer_room.
function lanes_advance(): boolean;
var
  window: open_t;
  waiting: list_length_t;
begin
  window := open;
  waiting := parked;

  if engine = ENGINE_OFFER & steer_room() then
    if !blocked(list[0], window) then
      waiting := waiting - 1;
      if list[0].flush then window := window + 1; end;
    end;
  end;

  for i: lane_t do
    if lanes[i].valid then
      if waiting > 0 | blocked(lanes[i], window) then
        waiting := waiting + 1;
      elsif !steer_room() then
        return false;
      elsif lanes[i].flush then
        window := window + 1;
      end;
    end;
  end;
  return true;
end;

function quiet(): boolean;
begin
  return writes_taken = MAX_WRITES & flushes_taken = MAX_FLUSHES
    & parked = 0 & open = 1 & epoch_now = flushes_of
    & !lanes[0].valid & !lanes[1].valid & slot_count = 0 & queue_length = 0
    & (forall i: issue_index_t do !issue_valid[i] end)
    & !response.valid & !answer.valid
    & forall w: write_id_t do
        writes[w].state = WRITE_COMPLETED | writes[w].state = WRITE_LOST
        | writes[w].state = WRITE_HEAD_RETIRED
      end;
end;

-- CLOCK

ruleset lane0: lane_choice_t; lane1: lane_choice_t; ndr: tag_choice_t;
        sweep: tag_choice_t do
  rule "cycle"
    (lane1 = LANE_NONE | lane0 != LANE_NONE)
    & ((lane0 = LANE_NONE & lane1 = LANE_NONE) | lanes_advance())
    & writes_taken + (lane0 = LANE_RELAXED | lane0 = LANE_ORDERED ? 1 : 0)
        + (lane1 = LANE_RELAXED | lane1 = LANE_ORDERED ? 1 : 0) <= MAX_WRITES
    & flushes_taken + (lane0 = LANE_FLUSH ? 1 : 0) + (lane1 = LANE_FLUSH ? 1 : 0)
        <= MAX_FLUSHES
    & (ndr = 0 | controller[ndr - 1])
    & (sweep = 0 | (!ndr_in.valid & flags[sweep - 1].in_use & !flags[sweep - 1].retired))
  ==>
  var
    -- admission
    room: boolean;
    window: open_t;
    waiting: list_length_t;
    advance: boolean;
    release_accept: boolean;
    release_blocked: boolean;
    next_issue: array [issue_index_t] of entry_t;
    next_valid: array [issue_index_t] of boolean;
    parks: array [lane_t] of packet_t;
    park_count: park_count_t;
    lane_current: slot_t;
    lane_epoch: epoch_t;
    new_mark: boolean;
    released_flush: boolean;
    packet: packet_t;
    entry: entry_t;
    choice: lane_choice_t;

    -- port
    forwarded: flags_t;
    next_claim: claim_t;
    next_update: update_t;
    next_drained: event_t;
    row: row_t;
    bank: array [slot_t] of row_t;
    port_pop: boolean;
    tag: tag_choice_t;
    next_all_retired: boolean;

    -- steer
    queue_room: boolean;
    candidates: array [issue_index_t] of entry_t;
    candidate_valid: array [issue_index_t] of boolean;
    pushes: issue_count_t;
    kept: issue_count_t;
    waits: boolean;

    -- merge
    next_answer: event_t;
  begin

    bank := rows;
    queue_room := port_room();

    -- The flag is loaded from the tag flags before this edge's write back.
    -- With the model's stage offsets this is the block's timing: the head
    -- write in the cycle after a late NDR's write back is still retired.
    next_all_retired := forall t: tag_t do flags[t].retired end;

    -- RESPONSE LEAVES
    new_mark := false;
    if response.valid then
      assert answers_left % NUM_SLOTS = response.slot "answers out of order";
      for w: write_id_t do
        if w < writes_taken then
          if writes[w].state != WRITE_COMPLETED & writes[w].state != WRITE_RETIRED
             & writes[w].state != WRITE_LATE & writes[w].state != WRITE_LOST
             & writes[w].state != WRITE_HEAD_RETIRED then
            assert writes[w].epoch > answers_left
              "flush answered with a write of its epoch outstanding";
          end;
          if writes[w].state = WRITE_HEAD_RETIRED then
            if writes[w].epoch = answers_left then
              assert response.failed "head retirement answered without failure";
              undefine writes[w];
              writes[w].state := WRITE_COMPLETED;
            end;
          end;
        end;
      end;
      answers_left := answers_left + 1;
      new_mark := true;
    end;

    -- MERGE
    next_answer.valid := false;
    if merge_in.valid then
      assert !pending[merge_in.slot] "drained twice";
      pending[merge_in.slot] := true;
      merge_failed[merge_in.slot] := merge_failed[merge_in.slot] | merge_in.failed;
    end;
    if pending[merge_oldest] then
      next_answer.valid := true;
      next_answer.slot := merge_oldest;
      next_answer.failed := merge_failed[merge_oldest];
      pending[merge_oldest] := false;
      merge_failed[merge_oldest] := false;
      merge_oldest := next_slot(merge_oldest);
    end;

    -- LOG READ
    next_claim.valid := false;
    if ndr_in.valid then
      next_claim.valid := true;
      next_claim.sweep := false;
      next_claim.tag := ndr_in.tag;
      next_claim.slot := log[ndr_in.tag].slot;
    elsif sweep != 0 then
      next_claim.valid := true;
      next_claim.sweep := true;
      next_claim.tag := sweep - 1;
      next_claim.slot := log[sweep - 1].slot;
    end;

    -- COUNT-BANK WRITE BACK
    next_drained.valid := false;
    if update.valid then
      row := update.data;
      switch update.operation
      case OP_INCREMENT, OP_MARKER, OP_HEAD_RETIRE:
        if isundefined(row.epoch) then
          row.epoch := update.epoch;
        end;
        assert row.epoch = update.epoch "slot used by two epochs";
        assert !row.passed "entry behind the marker of its slot";
        switch update.operation
        case OP_INCREMENT:
          row.count := row.count + 1;
        case OP_MARKER:
          row.passed := true;
        else
          row.failed := true;
        end;
      case OP_COMPLETE, OP_RETIRE:
        assert row.count > 0 "decrement of a zero count";
        row.count := row.count - 1;
        row.failed := row.failed | update.operation = OP_RETIRE;
      case OP_LATE:
      end;
      if row.passed & row.count = 0 then
        next_drained.valid := true;
        next_drained.slot := update.slot;
        next_drained.failed := row.failed;
        row.count := 0;
        row.passed := false;
        row.failed := false;
        undefine row.epoch;
      end;
      if update.operation != OP_LATE then
        rows[update.slot] := row;
      end;
    end;

    -- CLAIM
    -- The tag flags are written back with the count, so the claim in the
    -- update stage is forwarded to this one.
    undefine next_update;
    next_update.valid := false;
    if claim.valid then
      forwarded := flags[claim.tag];
      if update.valid & update.operation != OP_MARKER & update.operation != OP_HEAD_RETIRE
         & update.tag = claim.tag then
        switch update.operation
        case OP_COMPLETE, OP_LATE:
          forwarded.in_use := false;
          forwarded.retired := false;
        case OP_RETIRE:
          forwarded.in_use := false;
          forwarded.retired := true;
        else
        end;
      end;
      next_update.slot := claim.slot;
      next_update.tag := claim.tag;
      if claim.sweep then
        if forwarded.in_use & !forwarded.retired then
          next_update.valid := true;
          next_update.operation := OP_RETIRE;
        end;
      elsif forwarded.in_use then
        next_update.valid := true;
        next_update.operation := OP_COMPLETE;
      elsif forwarded.retired then
        next_update.valid := true;
        next_update.operation := OP_LATE;
      else
        error "NDR for a free tag";
      end;
    end;

    -- ISSUE AND MARKERS
    -- Completions own the log and the count-bank read port, and a sweep read
    -- takes the log from an issue.
    port_pop := false;
    if queue_length > 0 & !claim.valid then
      entry := queue[0];
      if entry.marker then
        next_update.valid := true;
        next_update.operation := OP_MARKER;
        next_update.slot := entry.slot;
        next_update.epoch := entry.epoch;
        undefine next_update.tag;
        port_pop := true;
      elsif !ndr_in.valid & sweep = 0 & all_retired then
        -- retirement at the head, with no tag or log word
        alias w: writes[entry.write] do
          assert w.state = WRITE_PROCESSED "write issued twice";
          w.state := WRITE_HEAD_RETIRED;
        end;
        next_update.valid := true;
        next_update.operation := OP_HEAD_RETIRE;
        next_update.slot := entry.slot;
        next_update.epoch := entry.epoch;
        undefine next_update.tag;
        port_pop := true;
      elsif !ndr_in.valid & sweep = 0 & free_tag() != 0 then
        tag := free_tag() - 1;
        alias w: writes[entry.write] do
          assert w.state = WRITE_PROCESSED "write issued twice";
          assert w.relaxed | answers_left >= w.epoch
            "ordered write issued before an older answer left";
          w.state := WRITE_ISSUED;
        end;
        flags[tag].in_use := true;
        log[tag].slot := entry.slot;
        log[tag].write := entry.write;
        controller[tag] := true;
        next_update.valid := true;
        next_update.operation := OP_INCREMENT;
        next_update.slot := entry.slot;
        next_update.epoch := entry.epoch;
        next_update.tag := tag;
        port_pop := true;
      end;
    end;

    -- count-bank read
    -- The bank returns the row as it was before this cycle's write, so a
    -- back-to-back update of one row takes the value being written.
    if next_update.valid then
      if update.valid & update.operation != OP_LATE & update.slot = next_update.slot then
        next_update.data := row;
      else
        next_update.data := bank[next_update.slot];
      end;
    end;

    -- tag flags written back
    if update.valid then
      switch update.operation
      case OP_COMPLETE:
        assert writes[log[update.tag].write].state = WRITE_ISSUED "write completed twice";
        writes[log[update.tag].write].state := WRITE_COMPLETED;
        flags[update.tag].in_use := false;
        undefine log[update.tag];
      case OP_RETIRE:
        assert writes[log[update.tag].write].state = WRITE_ISSUED "write retired twice";
        writes[log[update.tag].write].state := WRITE_RETIRED;
        flags[update.tag].in_use := false;
        flags[update.tag].retired := true;
      case OP_LATE:
        assert writes[log[update.tag].write].state = WRITE_RETIRED "late NDR for a write not retired";
        writes[log[update.tag].write].state := WRITE_LATE;
        flags[update.tag].retired := false;
        undefine log[update.tag];
      else
      end;
    end;

    -- NDR INPUT REGISTER
    if ndr != 0 then
      controller[ndr - 1] := false;
      ndr_in.valid := true;
      ndr_in.tag := ndr - 1;
    else
      ndr_in.valid := false;
      undefine ndr_in.tag;
    end;

    -- ADMISSION
    advance := lanes_advance();
    room := steer_room();
    undefine next_issue;
    for i: issue_index_t do
      next_valid[i] := false;
    end;
    park_count := 0;
    release_accept := false;
    release_blocked := false;
    released_flush := false;

    if engine = ENGINE_OFFER then
      packet := list[0];
      if blocked(packet, open) then
        release_blocked := true;
      elsif room then
        release_accept := true;
        parked := parked - 1;
        if packet.flush then
          released_flush := true;
          entry.marker := true;
          undefine entry.write;
          entry.slot := current;
          entry.epoch := epoch_now;
          current := next_slot(current);
          open := open + 1;
          epoch_now := epoch_now + 1;
        else
          alias w: writes[packet.write] do
            assert w.state = WRITE_PARKED "released write not parked";
            assert w.epoch = epoch_now "write takes the wrong epoch";
            w.state := WRITE_PROCESSED;
          end;
          entry.marker := false;
          entry.write := packet.write;
          entry.slot := current;
          entry.epoch := epoch_now;
        end;
        next_issue[0] := entry;
        next_valid[0] := true;
      end;
    end;

    -- Both lanes are decided on a copy of the stream state and committed
    -- only when both can be taken.
    window := open;
    waiting := parked;
    lane_current := current;
    lane_epoch := epoch_now;
    if advance then
      for i: lane_t do
        if lanes[i].valid then
          packet := lanes[i];
          if waiting > 0 | blocked(packet, window) then
            if waiting = 0 then
              new_mark := true;
            end;
            waiting := waiting + 1;
            parks[park_count] := packet;
            park_count := park_count + 1;
            if !packet.flush then
              writes[packet.write].state := WRITE_PARKED;
            end;
          else
            assert room "lane processed without an issue slot";
            if packet.flush then
              entry.marker := true;
              undefine entry.write;
              entry.slot := lane_current;
              entry.epoch := lane_epoch;
              lane_current := next_slot(lane_current);
              window := window + 1;
              lane_epoch := lane_epoch + 1;
            else
              alias w: writes[packet.write] do
                assert w.state = WRITE_LANE "lane write processed twice";
                assert w.epoch = lane_epoch "write takes the wrong epoch";
                assert w.relaxed | window = 1 "ordered write processed early";
                w.state := WRITE_PROCESSED;
              end;
              entry.marker := false;
              entry.write := packet.write;
              entry.slot := lane_current;
              entry.epoch := lane_epoch;
            end;
            next_issue[i + 1] := entry;
            next_valid[i + 1] := true;
          end;
        end;
      end;
      open := window;
      parked := waiting;
      current := lane_current;
      epoch_now := lane_epoch;
    end;
    if response.valid then
      assert open > 1 "answer with no closed epoch";
      open := open - 1;
    end;

    -- PORT QUEUE
    if port_pop then
      for i: queue_index_t do
        if i < queue_length - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_length := queue_length - 1;
      undefine queue[queue_length];
    end;

    -- STEER
    -- The issue registers are the candidates while steer_room is high, and
    -- the slots otherwise. Every entry goes to the one queue, which takes
    -- two a cycle, so the third of three candidates waits.
    undefine candidates;
    for i: issue_index_t do
      if room then
        candidate_valid[i] := issue_valid[i];
        if issue_valid[i] then candidates[i] := issue[i]; end;
      else
        candidate_valid[i] := i < slot_count;
        if i < slot_count then candidates[i] := slots[i]; end;
      end;
    end;

    undefine slots;
    pushes := 0;
    kept := 0;
    waits := false;
    for i: issue_index_t do
      if candidate_valid[i] then
        if !waits & queue_room & pushes < 2 then
          assert queue_length < QUEUE_SIZE "issue queue overflow";
          queue[queue_length] := candidates[i];
          queue_length := queue_length + 1;
          pushes := pushes + 1;
        else
          waits := true;
          slots[kept] := candidates[i];
          kept := kept + 1;
        end;
      end;
    end;
    slot_count := kept;

    -- ISSUE REGISTERS
    -- held while steer_room is low
    if room then
      issue := next_issue;
      issue_valid := next_valid;
    else
      assert forall i: issue_index_t do !next_valid[i] end "issue register overwritten";
    end;

    -- RELEASE ENGINE
    -- A park behind the entry under release goes into the next-pointer
    -- register, because the engine has already read a link that said the
    -- list ended there.
    if release_accept then
      for i: list_index_t do
        if i < list_length - 1 then
          list[i] := list[i + 1];
        end;
      end;
      list_length := list_length - 1;
      undefine list[list_length];
    end;

    switch engine
    case ENGINE_IDLE:
      if mark then
        mark := false;
        if list_length > 0 then
          recheck := false;
          engine := ENGINE_READ;
        end;
      elsif recheck & list_length > 0 then
        recheck := false;
        engine := ENGINE_READ;
      end;
    case ENGINE_READ:
      engine := ENGINE_OFFER;
      engine_next := list_length > 1;
    case ENGINE_OFFER:
      if release_blocked then
        engine := ENGINE_IDLE;
        recheck := false;
        undefine engine_next;
      elsif released_flush then
        engine := ENGINE_IDLE;
        recheck := true;
        undefine engine_next;
      elsif release_accept then
        if engine_next & list_length > 0 then
          engine_next := list_length > 1;
        elsif park_count > 0 then
          engine := ENGINE_READ;
          undefine engine_next;
        else
          engine := ENGINE_IDLE;
          undefine engine_next;
        end;
      end;
    end;
    if park_count > 0 & engine = ENGINE_OFFER then
      engine_next := true;
    end;

    -- HOLD BUFFER PARKS
    for i: lane_t do
      if i < park_count then
        assert list_length < LIST_SIZE "hold list overflow";
        list[list_length] := parks[i];
        list_length := list_length + 1;
      end;
    end;
    mark := mark | new_mark;

    -- INGRESS
    if advance then
      for i: lane_t do
        if i = 0 then choice := lane0; else choice := lane1; end;
        undefine lanes[i];
        lanes[i].valid := choice != LANE_NONE;
        if choice = LANE_FLUSH then
          lanes[i].flush := true;
          flushes_taken := flushes_taken + 1;
          flushes_of := flushes_of + 1;
        elsif choice != LANE_NONE then
          lanes[i].flush := false;
          lanes[i].write := writes_taken;
          writes[writes_taken].state := WRITE_LANE;
          writes[writes_taken].relaxed := choice = LANE_RELAXED;
          writes[writes_taken].epoch := flushes_of;
          writes_taken := writes_taken + 1;
        end;
      end;
    end;

    -- PIPELINE REGISTERS
    response := answer;
    answer := next_answer;
    merge_in := drained;
    drained := next_drained;
    update := next_update;
    claim := next_claim;
    all_retired := next_all_retired;
    if !response.valid then undefine response.slot; undefine response.failed; end;
    if !answer.valid then undefine answer.slot; undefine answer.failed; end;
    if !merge_in.valid then undefine merge_in.slot; undefine merge_in.failed; end;
    if !drained.valid then undefine drained.slot; undefine drained.failed; end;
    if !claim.valid then undefine claim.sweep; undefine claim.tag; undefine claim.slot; end;
    if !update.valid then
      undefine update;
      update.valid := false;
    end;
    for w: write_id_t do
      if w < writes_taken then
        if writes[w].state = WRITE_COMPLETED | writes[w].state = WRITE_LATE then
          undefine writes[w];
          writes[w].state := WRITE_COMPLETED;
        end;
      end;
    end;
  end;
end;

-- LOST NDRS

-- The controller may never return the NDR of a retired write. The tag then
-- stays retired until reset.
ruleset t: tag_t do
  rule "NDR lost"
    controller[t] & flags[t].retired
  ==>
  begin
    assert writes[log[t].write].state = WRITE_RETIRED "lost NDR for a write not retired";
    undefine writes[log[t].write];
    writes[log[t].write].state := WRITE_LOST;
    controller[t] := false;
    undefine log[t];
  end;
end;

-- END OF TRAFFIC

rule "traffic finished"
  quiet()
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
  for i: lane_t do
    undefine lanes[i];
    lanes[i].valid := false;
  end;
  current := 0;
  open := 1;
  parked := 0;
  undefine issue;
  for i: issue_index_t do
    issue_valid[i] := false;
  end;
  undefine slots;
  slot_count := 0;
  undefine list;
  list_length := 0;
  mark := false;
  recheck := false;
  engine := ENGINE_IDLE;
  undefine engine_next;
  undefine queue;
  queue_length := 0;
  undefine log;
  for t: tag_t do
    flags[t].in_use := false;
    flags[t].retired := false;
    controller[t] := false;
  end;
  all_retired := false;
  for slot: slot_t do
    rows[slot].count := 0;
    rows[slot].passed := false;
    rows[slot].failed := false;
    undefine rows[slot].epoch;
    pending[slot] := false;
    merge_failed[slot] := false;
  end;
  undefine ndr_in;
  ndr_in.valid := false;
  undefine claim;
  claim.valid := false;
  undefine update;
  update.valid := false;
  undefine drained;
  drained.valid := false;
  undefine merge_in;
  merge_in.valid := false;
  merge_oldest := 0;
  undefine answer;
  answer.valid := false;
  undefine response;
  response.valid := false;
  flushes_of := 0;
  epoch_now := 0;
  answers_left := 0;
  finished := false;
end;

-- PROPERTIES

invariant "window of open epochs"
  open = 1 + epoch_now - answers_left;

invariant "parked count matches the list"
  parked = list_length;
