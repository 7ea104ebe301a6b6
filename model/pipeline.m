const
  ENTRIES: 2;
  KEYS: 2;
  BUCKETS: 2;
  RETRY_LIMIT: 1;
  OPERATIONS: 5;
  WAIT_BOUND: 2;

  -- key 1 shares bucket 0 with key 0 when true
  SHARED_BUCKET: true;

  -- rule switches: false gives the rule as first planned
  WHOLE_WORD_TO_ATOMIC: true;
  STATUS_IN_FAST_PATH: true;
  STATION_READ_PRIORITY: true;

type
  Entry: 0..ENTRIES-1;
  Key: 0..KEYS-1;
  Bucket: 0..BUCKETS-1;
  Retry: 0..RETRY_LIMIT;
  Wait: 0..WAIT_BOUND;
  Count: 0..OPERATIONS;

  -- word 0 is what an operand beat leaves in the upper lanes, word 1 the initial table word
  Word: 0..2;
  Lane: 0..1;
  Value: record
    word: Word;
    lane: Lane;
  end;

  Opcode: enum { GET, SET, CAS };
  EntryState: enum { FREE, NEW, WAITING, READY, COMPUTE, ANSWER, READING, WRITING };
  Decision: enum { HEAD, LINKED, FORWARDED };

  Operation: record
    opcode: Opcode;
    key: Key;
    data: Value;
    compare: Lane;
    expect: Value;
  end;

  EntryRecord: record
    state: EntryState;
    operation: Operation;
    bucket: Bucket;
    has_next: boolean;
    next: Entry;
    same: boolean;
    retries: Retry;
  end;

  BucketRecord: record
    valid: boolean;
    tail: Entry;
  end;

  Stage2: record
    valid: boolean;
    operation: Operation;
  end;

  Stage3: record
    valid: boolean;
    operation: Operation;
    read: BucketRecord;
  end;

  Stage4: record
    valid: boolean;
    operation: Operation;
    has_tail: boolean;
    tail: Entry;
    same: boolean;
    tail_is_set: boolean;
  end;

  Stage5: record
    valid: boolean;
    operation: Operation;
    decision: Decision;
    entry: Entry;
    written: boolean;
  end;

  Request: record
    valid: boolean;
    write: boolean;
    key: Key;
    data: Value;
  end;

var
  station: array [Entry] of EntryRecord;
  older: array [Entry] of array [Entry] of boolean;
  hold: array [Entry] of boolean;
  slot: array [Entry] of Value;
  bucket_table: array [Bucket] of BucketRecord;
  p2: Stage2;
  p3: Stage3;
  p4: Stage4;
  p5: Stage5;
  requests: array [Entry] of Request;
  table: array [Key] of Value;
  reference: array [Key] of Value;
  waited: Wait;
  arrived: Count;

function bucket_of(k: Key): Bucket;
begin
  if SHARED_BUCKET then
    return 0;
  end;
  return k;
end;

function after(o: Operation): Value;
var v: Value;
begin
  switch o.opcode
  case GET:
    return o.expect;
  case SET:
    return o.data;
  case CAS:
    v := o.expect;
    if v.lane = o.compare then
      v.lane := 1 - o.compare;
    end;
    return v;
  end;
end;

procedure clear_entry(e: Entry);
begin
  station[e].state := FREE;
  undefine station[e].operation;
  undefine station[e].bucket;
  undefine station[e].has_next;
  undefine station[e].next;
  undefine station[e].same;
  undefine station[e].retries;
  for i: Entry do
    older[e][i] := false;
    older[i][e] := false;
  end;
end;

procedure clear_request(e: Entry);
begin
  requests[e].valid := false;
  undefine requests[e].write;
  undefine requests[e].key;
  undefine requests[e].data;
end;

procedure check_answer(o: Operation; v: Value);
begin
  if o.opcode = GET then
    assert v = o.expect "get answer differs from arrival-order value";
  end;
end;

-- forward copy into the successor's own slot; p5 may not have written it yet
procedure forward_copy(s: Entry; v: Value);
var merged: Value;
begin
  if station[s].operation.opcode = CAS & !WHOLE_WORD_TO_ATOMIC then
    if p5.valid & p5.entry = s & !p5.written then
      merged.word := 0;
    else
      merged.word := slot[s].word;
    end;
    merged.lane := v.lane;
    slot[s] := merged;
  else
    slot[s] := v;
  end;
  if p5.valid & p5.entry = s then
    p5.written := true;
  end;
end;

-- returns true when the completion writes a successor's slot
function wake(e: Entry; forward: Value): boolean;
var s: Entry;
begin
  if !station[e].has_next then
    return false;
  end;
  s := station[e].next;
  assert station[s].state = WAITING | station[s].state = NEW "successor not waiting";
  if station[s].same & station[s].operation.opcode = GET then
    forward_copy(s, forward);
    station[s].state := ANSWER;
    return true;
  elsif station[s].same & station[s].operation.opcode = CAS then
    forward_copy(s, forward);
    station[s].state := COMPUTE;
    return true;
  else
    station[s].state := READY;
    return false;
  end;
end;

function ready(e: Entry; state: EntryState): boolean;
begin
  return (state = READY | state = COMPUTE | state = ANSWER)
         & !(p5.valid & p5.decision != FORWARDED & p5.entry = e);
end;

startstate
begin
  for e: Entry do
    clear_entry(e);
    clear_request(e);
    hold[e] := false;
    slot[e].word := 0;
    slot[e].lane := 0;
  end;
  for b: Bucket do
    bucket_table[b].valid := false;
    undefine bucket_table[b].tail;
  end;
  for k: Key do
    table[k].word := 1;
    table[k].lane := 0;
    reference[k] := table[k];
  end;
  p2.valid := false;
  undefine p2.operation;
  p3.valid := false;
  undefine p3.operation;
  undefine p3.read;
  p4.valid := false;
  undefine p4.operation;
  undefine p4.has_tail;
  undefine p4.tail;
  undefine p4.same;
  undefine p4.tail_is_set;
  p5.valid := false;
  undefine p5.operation;
  undefine p5.decision;
  undefine p5.entry;
  undefine p5.written;
  waited := 0;
  arrived := 0;
end;

-- one clock cycle: an optional west arrival and an optional south response
ruleset arrive: boolean; opcode: Opcode; key: Key;
        respond: boolean; tag: Entry; fail: boolean do
rule "cycle"
  (arrive | (opcode = GET & key = 0))
  & (arrive -> arrived < OPERATIONS)
  & (respond -> requests[tag].valid & (!fail | station[tag].retries < RETRY_LIMIT | !STATUS_IN_FAST_PATH))
  & (!respond -> (tag = 0 & !fail))
==>
var
  before: array [Entry] of EntryRecord;
  start2: Stage2;
  start3: Stage3;
  start4: Stage4;
  start5: Stage5;
  completing: array [Entry] of boolean;
  write_port: boolean;
  header_port: boolean;
  south_port: boolean;
  stall: boolean;
  candidate: boolean;
  chosen: Entry;
  granted: boolean;
  key_read: boolean;
  value_read: boolean;
  p5_moves: boolean;
  p4_moves: boolean;
  p3_moves: boolean;
  p2_moves: boolean;
  p4_writes: boolean;
  p4_entry: Entry;
  live: boolean;
  found: boolean;
  e: Entry;
  v: Value;
  o: Operation;
  returned: Value;
  next_p4: Stage4;
  next_p3: Stage3;
begin
  before := station;
  start2 := p2;
  start3 := p3;
  start4 := p4;
  start5 := p5;
  for i: Entry do
    completing[i] := false;
  end;
  write_port := false;
  header_port := false;
  south_port := false;

  -- south response, with the fast path
  if respond then
    e := tag;
    returned := table[requests[tag].key];
    if fail & STATUS_IN_FAST_PATH then
      station[e].retries := station[e].retries + 1;
      station[e].state := READY;
    elsif fail then
      -- the fast path sees only valid and tag, so the entry is released and the retry is lost
      header_port := true;
      write_port := wake(e, slot[e]);
      completing[e] := true;
      clear_entry(e);
    elsif requests[e].write then
      assert table[requests[e].key] = station[e].operation.expect "write reaches the table out of arrival order";
      assert requests[e].data = after(station[e].operation) "value written south differs from arrival-order value";
      table[requests[e].key] := requests[e].data;
      header_port := true;
      write_port := wake(e, requests[e].data);
      completing[e] := true;
      clear_entry(e);
    elsif station[e].operation.opcode = GET then
      check_answer(station[e].operation, returned);
      header_port := true;
      write_port := wake(e, returned);
      completing[e] := true;
      clear_entry(e);
    else
      -- atomic head read: the returned word lands in its own slot
      slot[e] := returned;
      write_port := true;
      station[e].state := COMPUTE;
    end;
    clear_request(tag);
  end;

  -- oldest station entry that was ready at the start of the cycle
  candidate := false;
  for i: Entry do
    if ready(i, before[i].state) then
      if !exists j: Entry do j != i & ready(j, before[j].state) & older[j][i] endexists then
        candidate := true;
        chosen := i;
      end;
    end;
  end;

  -- pipeline read-port use this cycle
  key_read := p3.valid & p3.read.valid;
  value_read := p5.valid & p5.decision = FORWARDED;

  granted := false;
  stall := false;
  if candidate then
    granted := true;
    if station[chosen].state = ANSWER then
      granted := !header_port & !(write_port & station[chosen].has_next);
    elsif station[chosen].state = COMPUTE then
      granted := !write_port;
    end;
    if granted & station[chosen].state != ANSWER & key_read then
      if STATION_READ_PRIORITY then
        stall := true;
      else
        granted := false;
      end;
    end;
    if granted & (station[chosen].state != READY | station[chosen].operation.opcode != GET) & value_read then
      if STATION_READ_PRIORITY then
        stall := true;
      else
        granted := false;
      end;
    end;
  end;

  if granted then
    e := chosen;
    switch station[e].state
    case ANSWER:
      check_answer(station[e].operation, slot[e]);
      if wake(e, slot[e]) then
        write_port := true;
      end;
      completing[e] := true;
      clear_entry(e);
    case COMPUTE:
      o := station[e].operation;
      assert slot[e].lane = o.expect.lane "atomic old value differs from arrival-order value";
      v := slot[e];
      if v.lane = o.compare then
        v.lane := 1 - o.compare;
      end;
      slot[e] := v;
      write_port := true;
      requests[e].valid := true;
      requests[e].write := true;
      requests[e].key := o.key;
      requests[e].data := v;
      station[e].state := WRITING;
      south_port := true;
    case READY:
      requests[e].valid := true;
      requests[e].key := station[e].operation.key;
      if station[e].operation.opcode = SET then
        requests[e].write := true;
        requests[e].data := slot[e];
        station[e].state := WRITING;
      else
        requests[e].write := false;
        station[e].state := READING;
      end;
      south_port := true;
    end;
  end;

  if candidate & !granted then
    assert waited < WAIT_BOUND "ready station entry starved";
    waited := waited + 1;
  else
    waited := 0;
  end;

  -- p5: memory writes of the new owner, head issue, forwarded read
  p5_moves := !p5.valid & !stall;
  if p5.valid & !stall then
    if (p5.operation.opcode = SET | p5.operation.opcode = CAS) & p5.decision != FORWARDED & !p5.written then
      if !write_port then
        write_port := true;
        if p5.operation.opcode = SET then
          slot[p5.entry] := p5.operation.data;
        else
          slot[p5.entry].word := 0;
          slot[p5.entry].lane := 0;
        end;
        p5.written := true;
      end;
    end;
    if p5.decision = FORWARDED then
      check_answer(p5.operation, slot[p5.entry]);
      hold[p5.entry] := false;
      p5_moves := true;
    elsif p5.written | p5.operation.opcode = GET then
      p5_moves := true;
      if p5.decision = HEAD then
        e := p5.entry;
        if south_port then
          station[e].state := READY;
        else
          requests[e].valid := true;
          requests[e].key := p5.operation.key;
          if p5.operation.opcode = SET then
            requests[e].write := true;
            requests[e].data := p5.operation.data;
            station[e].state := WRITING;
          else
            requests[e].write := false;
            station[e].state := READING;
          end;
        end;
      end;
    end;
  end;

  -- p4: recheck of the tail, reserve, link, bucket table write
  p4_moves := !p4.valid & !stall;
  p4_writes := false;
  if p4.valid & !stall & p5_moves then
    live := p4.has_tail;
    if live then
      live := before[p4.tail].state != FREE & !completing[p4.tail]
              & before[p4.tail].bucket = bucket_of(p4.operation.key)
              & !before[p4.tail].has_next;
    end;
    if live & p4.same & p4.tail_is_set & p4.operation.opcode = GET then
      hold[p4.tail] := true;
      p5.valid := true;
      p5.operation := p4.operation;
      p5.decision := FORWARDED;
      p5.entry := p4.tail;
      undefine p5.written;
      p4_moves := true;
    else
      found := false;
      for i: Entry do
        if !found & station[i].state = FREE & !hold[i] then
          found := true;
          p4_entry := i;
        end;
      end;
      if found then
        e := p4_entry;
        station[e].operation := p4.operation;
        station[e].bucket := bucket_of(p4.operation.key);
        station[e].has_next := false;
        station[e].retries := 0;
        for i: Entry do
          older[i][e] := station[i].state != FREE & i != e;
          older[e][i] := false;
        end;
        p5.valid := true;
        p5.operation := p4.operation;
        p5.entry := e;
        p5.written := false;
        if live then
          station[p4.tail].has_next := true;
          station[p4.tail].next := e;
          station[e].same := p4.same;
          station[e].state := WAITING;
          p5.decision := LINKED;
        else
          station[e].same := false;
          station[e].state := NEW;
          p5.decision := HEAD;
        end;
        bucket_table[bucket_of(p4.operation.key)].valid := true;
        bucket_table[bucket_of(p4.operation.key)].tail := e;
        p4_writes := true;
        p4_moves := true;
      end;
    end;
  end;
  if p5_moves & !(p4.valid & p4_moves) then
    p5.valid := false;
    undefine p5.operation;
    undefine p5.decision;
    undefine p5.entry;
    undefine p5.written;
  end;

  -- p3: tail check against status flops and the bypass of this cycle's p4 write
  p3_moves := !p3.valid | p4_moves;
  if p3.valid & p4_moves then
    next_p4.valid := true;
    next_p4.operation := p3.operation;
    if p4_writes & bucket_of(p4.operation.key) = bucket_of(p3.operation.key) then
      next_p4.has_tail := true;
      next_p4.tail := p4_entry;
      next_p4.same := p4.operation.key = p3.operation.key;
      next_p4.tail_is_set := p4.operation.opcode = SET;
    elsif p3.read.valid
          & before[p3.read.tail].state != FREE
          & before[p3.read.tail].bucket = bucket_of(p3.operation.key)
          & !before[p3.read.tail].has_next then
      next_p4.has_tail := true;
      next_p4.tail := p3.read.tail;
      next_p4.same := before[p3.read.tail].operation.key = p3.operation.key;
      next_p4.tail_is_set := before[p3.read.tail].operation.opcode = SET;
    else
      next_p4.has_tail := false;
      undefine next_p4.tail;
      undefine next_p4.same;
      undefine next_p4.tail_is_set;
    end;
    p4 := next_p4;
  elsif p4_moves then
    p4.valid := false;
    undefine p4.operation;
    undefine p4.has_tail;
    undefine p4.tail;
    undefine p4.same;
    undefine p4.tail_is_set;
  end;

  -- p2: bucket table read, written through by this cycle's p4 write
  p2_moves := !p2.valid | p3_moves;
  if p2.valid & p3_moves then
    next_p3.valid := true;
    next_p3.operation := p2.operation;
    next_p3.read := bucket_table[bucket_of(p2.operation.key)];
    p3 := next_p3;
  elsif p3_moves then
    p3.valid := false;
    undefine p3.operation;
    undefine p3.read;
  end;

  -- west arrival into p2, with its arrival-order value
  if arrive & p2_moves then
    p2.valid := true;
    p2.operation.opcode := opcode;
    p2.operation.key := key;
    undefine p2.operation.data;
    undefine p2.operation.compare;
    if opcode = SET then
      p2.operation.data.word := 2;
      p2.operation.data.lane := 1;
    elsif opcode = CAS then
      p2.operation.compare := 0;
    end;
    p2.operation.expect := reference[key];
    arrived := arrived + 1;
    reference[key] := after(p2.operation);
  elsif p2_moves then
    p2.valid := false;
    undefine p2.operation;
  end;

  -- work left with nothing outstanding south and nothing changed is a deadlock
  if (p2.valid | p3.valid | p4.valid | p5.valid | exists i: Entry do station[i].state != FREE endexists)
     & !exists i: Entry do requests[i].valid endexists
     & station = before & p2 = start2 & p3 = start3 & p4 = start4 & p5 = start5 then
    assert false "deadlock: work left and no progress";
  end;
end;
end;

invariant "tail pointer names a live entry of its bucket"
  forall b: Bucket do
    bucket_table[b].valid & station[bucket_table[b].tail].state != FREE
      & !station[bucket_table[b].tail].has_next
      -> station[bucket_table[b].tail].bucket = b
  endforall;
