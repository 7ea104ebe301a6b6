const
  -- one chain holds both keys in bucket 0; two chains give each key its own bucket and a third entry, so that a
  -- response can wait while the capture register hands a word along
  TWO_CHAINS: false;

  -- three keys in their own buckets, four entries and gets only, so that two other chains can answer by turns
  -- while a successor is parked
  RESPONSE_STREAM: false;

  -- with RESPONSE_STREAM, five entries and nine gets on keys 1 and 2, at most three of them on key 2, and an engine
  -- that presents a response only while south_rsp_ready is high and answers no error, so that a chain on key 1 can
  -- keep the response port closed behind a request on key 2, and can park behind one entry twice while a successor
  -- on key 2 waits
  HOT_KEY: false;

  -- incr takes the place of CAS, so that an atomic answer needs lane 0 of its slot
  INCREMENT: false;

  -- two CAS registers, so that the CAS successor of a CAS head is always short of them at the hand-over
  SHORT_REGISTERS: false;

  ENTRIES: HOT_KEY ? 5 : (RESPONSE_STREAM ? 4 : (TWO_CHAINS ? 3 : 2));
  KEYS: RESPONSE_STREAM ? 3 : 2;
  BUCKETS: KEYS;
  RETRY_LIMIT: 1;
  OPERATIONS: HOT_KEY ? 9 : (TWO_CHAINS ? 4 : 5);
  -- cycles that the oldest eligible entry may lose in a row: a flagged incr head without its early lane read takes
  -- the value read port in both its cycles, and the atomic successor that it hands to takes it for its operands
  WAIT_BOUND: 3;

  -- four as built; three beside three entries, so that a CAS successor can find fewer than two free
  CAS_REGISTERS: SHORT_REGISTERS ? 2 : (TWO_CHAINS ? 3 : 4);

  -- operations whose every table request fails, at most this many in a run
  FAILING_LIMIT: HOT_KEY ? 0 : 1;

  -- key 1 shares bucket 0 with key 0 when true
  SHARED_BUCKET: !TWO_CHAINS & !RESPONSE_STREAM;

  -- rule switches: false gives the rule as first planned
  WHOLE_WORD_TO_ATOMIC: true;
  STATUS_IN_FAST_PATH: true;
  STATION_READ_PRIORITY: true;

  -- false gives the rule as first planned, in which only a completion of the fast path ends a live tail
  CAPTURE_COMPLETION_NOT_LIVE: true;

  -- false gives the rule as specified, in which a resume candidate lowers south_rsp_ready for one cycle at a time
  -- whatever happened to the cycle before; true gives the candidate the turn after a response overtakes it
  RESUME_TURN: true;

  -- false gives the rule as planned, in which the resume candidate is the parked head of lowest index; true starts
  -- the search after the head last resumed and goes round the entries
  RESUME_ROUND_ROBIN: true;

  -- false gives the rule as planned, in which only a waiting response ends a chain; true opens the response port
  -- after CLOSED_LIMIT closed cycles in which a table request is outstanding or a resume candidate is registered
  PORT_OPENING: true;

  -- false gives the rule of the previous freeze, in which a CAS successor short of CAS registers is parked, a resume
  -- takes it once two are free, and an attempt that finds them short keeps the select from starting CAS table reads
  -- until a CAS successor is taken; true wakes a CAS successor that C does not take, so that it reads the table,
  -- and C takes none while a CAS in its read phase is ready and loaded
  CAS_ORDER: true;

  -- 32 in the design; here the smallest limit at which every run makes the owed resume before the port is due
  -- again, as the design's limit does, so that short chains reach it
  CLOSED_LIMIT: 2;

  -- cycles in a row that the port may stay closed while a table request is outstanding: the limit, and the cycles
  -- that C takes to empty once the port is due, one for a get successor, or the three steps of an atomic successor
  -- and the east port's turn
  CLOSED_BOUND: CLOSED_LIMIT + (RESPONSE_STREAM ? 1 : 4);

  -- mutations, false in every passing run
  NO_RETURNED_WORD_WRITE: false;
  NO_UNCHANGED_CAS_WRITE: false;
  NO_EARLY_READ_FLAG: false;
  NO_STALL_FOR_RETURNED_WORD: false;
  NO_RESUME_READY_LOW: false;
  NO_PARKED_HEAD_KEPT: false;

type
  Entry: 0..ENTRIES-1;
  Key: 0..KEYS-1;
  Bucket: 0..BUCKETS-1;
  Retry: 0..RETRY_LIMIT;
  Wait: 0..WAIT_BOUND;
  Count: 0..OPERATIONS;
  Failing: 0..FAILING_LIMIT;
  Holders: 0..ENTRIES;
  Writers: 0..2;
  Overtakes: 0..1;
  Others: 0..3;
  Closed: 0..CLOSED_LIMIT-1;
  ClosedRun: 0..CLOSED_BOUND;
  Phase: 0..1;
  Step: 1..4;

  -- word 0 is what an operand beat leaves in the upper lanes, word 1 the initial word of the present keys, word 2
  -- a set's word
  Word: 0..2;
  Lane: 0..1;
  Value: record
    present: boolean;
    word: Word;
    lane: Lane;
  end;

  Opcode: enum { GET, SET, CAS, INCR };
  EntryState: enum { FREE, NEW, WAITING, READY, READING, WRITING, COMPUTE, DONE };
  Decision: enum { HEAD, LINKED, FORWARDED };

  -- what the capture register or the skid entry holds
  --   plain: an answer whose entry is already released
  --   silent: an error that is retried, which leaves without an answer
  --   flagged: a completed head with forward next, which hands its word on when its answer leaves
  --   atomic: an atomic with a word to compute on, from its table read or from its head
  --   stored atomic: an atomic write without forward next, freed when its answer is formed
  --   successor: a get, or an atomic given a miss, that took its head's word
  Content: enum { PLAIN, SILENT, FLAGGED, ATOMIC, STORED_ATOMIC, SUCCESSOR };

  Operation: record
    opcode: Opcode;
    key: Key;
    data: Value;
    compare: Lane;
    expect: Value;
    failing: boolean;
  end;

  EntryRecord: record
    state: EntryState;
    operation: Operation;
    bucket: Bucket;
    phase: Phase;
    has_next: boolean;
    next: Entry;
    forward_next: boolean;
    retries: Retry;
    parked: boolean;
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

  Response: record
    valid: boolean;
    tag: Entry;
    failed: boolean;
  end;

  -- early and lane belong to an incr write response only: the early lane read was made at its transfer and the
  -- response went straight into C, and lane 0 as the value read port gave it in that cycle
  Capture: record
    valid: boolean;
    content: Content;
    entry: Entry;
    word: Value;
    flag: boolean;
    taken: boolean;
    step: Step;
    early: boolean;
    lane: Lane;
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
  p6_answer: boolean;
  requests: array [Entry] of Request;
  presented: Response;
  rsp_ready: boolean;
  refused: boolean;
  capture: Capture;
  skid: Capture;
  east_turn_p6: boolean;
  candidate_valid: boolean;
  candidate_entry: Entry;
  resume_turn: boolean;
  overtaken: Overtakes;
  closed_count: Closed;
  port_due: boolean;
  resume_owed: boolean;
  closed_run: ClosedRun;
  last_resumed: Entry;
  cas_wait: boolean;
  passed: array [Entry] of array [Entry] of boolean;
  table: array [Key] of Value;
  reference: array [Key] of Value;
  waited: Wait;
  arrived: Count;
  others_arrived: Others;
  answered: Count;
  failing: Failing;

function bucket_of(k: Key): Bucket;
begin
  if SHARED_BUCKET then
    return 0;
  end;
  return k;
end;

function atomic(p: Opcode): boolean;
begin
  return p = CAS | p = INCR;
end;

function allowed(p: Opcode; k: Key): boolean;
begin
  if HOT_KEY & k = 0 then
    return false;
  end;
  if RESPONSE_STREAM then
    return p = GET;
  end;
  if INCREMENT then
    return p != CAS;
  end;
  return p != INCR;
end;

function swaps(o: Operation; v: Value): boolean;
begin
  return v.present & v.lane = o.compare;
end;

-- an atomic after a read hit writes the table: an incr always, a CAS when it swaps
function writes(o: Operation; v: Value): boolean;
begin
  return o.opcode = INCR | swaps(o, v);
end;

-- the word that an atomic leaves after a read hit; incr wraps at the model's lane width
function computed(o: Operation; v: Value): Value;
var r: Value;
begin
  r := v;
  if o.opcode = INCR then
    r.lane := 1 - v.lane;
  elsif swaps(o, v) then
    r.lane := 1 - o.compare;
  end;
  return r;
end;

-- the word that an operation leaves, run alone in arrival order; a failing operation changes nothing
function after(o: Operation): Value;
begin
  if o.failing then
    return o.expect;
  end;
  switch o.opcode
  case GET:
    return o.expect;
  case SET:
    return o.data;
  else
    if o.expect.present then
      return computed(o, o.expect);
    end;
    return o.expect;
  end;
end;

-- a CAS holds its register from the pick for its read to its answer; a write answer is formed in C or the skid
-- entry from the register, and a done CAS elsewhere has answered
function holds_register(i: Entry; r: EntryRecord; c: Capture; s: Capture): boolean;
begin
  if r.state = FREE then
    return false;
  end;
  if r.operation.opcode != CAS then
    return false;
  end;
  if r.state = DONE then
    return (c.valid & (c.content = FLAGGED | c.content = STORED_ATOMIC) & c.entry = i)
           | (s.valid & (s.content = FLAGGED | s.content = STORED_ATOMIC) & s.entry = i);
  end;
  return (r.state = READING & r.phase = 0) | r.state = COMPUTE
         | (r.phase = 1 & (r.state = READY | r.state = WRITING));
end;

function empty_capture(): Capture;
var c: Capture;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function live(r: EntryRecord): boolean;
begin
  return r.state != FREE & r.state != DONE;
end;

procedure clear_entry(e: Entry);
begin
  station[e].state := FREE;
  undefine station[e].operation;
  undefine station[e].bucket;
  undefine station[e].phase;
  undefine station[e].has_next;
  undefine station[e].next;
  undefine station[e].forward_next;
  undefine station[e].retries;
  station[e].parked := false;
  for i: Entry do
    older[e][i] := false;
    older[i][e] := false;
  end;
end;

-- a parked successor that may be the resume candidate, from the flops at the start of the cycle
function eligible(r: EntryRecord; loaded: boolean; held: Holders): boolean;
begin
  return r.state = WAITING & r.parked & loaded
         & !(!CAS_ORDER & r.operation.opcode = CAS & CAS_REGISTERS - held < 2);
end;

-- a CAS that waits for a CAS register: ready in its read phase and loaded, or parked as a successor
function waits_register(r: EntryRecord; loaded: boolean): boolean;
begin
  return r.operation.opcode = CAS
         & ((r.state = READY & r.phase = 0 & loaded) | (r.state = WAITING & r.parked));
end;

-- a completed entry stays done while a forwarded get still reads its slot
procedure release(e: Entry);
begin
  if hold[e] then
    station[e].state := DONE;
    station[e].forward_next := false;
  else
    clear_entry(e);
  end;
end;

procedure clear_request(e: Entry);
begin
  requests[e].valid := false;
  undefine requests[e].write;
  undefine requests[e].key;
  undefine requests[e].data;
end;

-- the successor is found from the status flops at the start of the cycle
procedure wake(r: EntryRecord; var other_key: boolean);
begin
  if r.has_next then
    assert station[r.next].state = WAITING "woken successor not waiting";
    assert !station[r.next].parked "parked successor woken";
    if station[r.next].operation.key != r.operation.key then
      other_key := true;
    end;
    station[r.next].state := READY;
  end;
end;

procedure send(e: Entry; write: boolean; data: Value);
var k: Key;
begin
  k := station[e].operation.key;
  assert !exists i: Entry do i != e & requests[i].valid & requests[i].key = k endexists
    "table request sent while an earlier request on its key is outstanding";
  requests[e].valid := true;
  requests[e].key := k;
  requests[e].write := write;
  if write then
    requests[e].data := data;
    station[e].state := WRITING;
  else
    undefine requests[e].data;
    station[e].state := READING;
  end;
end;

function may_fail(e: Entry): boolean;
begin
  return !STATUS_IN_FAST_PATH | station[e].retries < RETRY_LIMIT | station[e].operation.failing;
end;

-- a failing atomic may still read, and then fails its write
function may_succeed(e: Entry): boolean;
begin
  return !station[e].operation.failing | (atomic(station[e].operation.opcode) & !requests[e].write);
end;

-- the cycle in C in which an atomic write forms its answer: the first, from the CAS register or from the early
-- lane read, or the second for an incr whose slot C reads itself
function answer_step(c: Capture; o: Operation): Step;
begin
  if o.opcode = INCR & !c.early & !NO_EARLY_READ_FLAG then
    return 2;
  end;
  return 1;
end;

startstate
begin
  for e: Entry do
    clear_entry(e);
    clear_request(e);
    hold[e] := false;
    slot[e].present := false;
    slot[e].word := 0;
    slot[e].lane := 0;
  end;
  for b: Bucket do
    bucket_table[b].valid := false;
    undefine bucket_table[b].tail;
  end;

  -- key 0 starts absent and the others present, so that misses and hits are both handed on
  table[0].present := false;
  table[0].word := 0;
  table[0].lane := 0;
  for k: Key do
    if k != 0 then
      table[k].present := true;
      table[k].word := 1;
      table[k].lane := 0;
    end;
    reference[k] := table[k];
  end;

  undefine p2;
  p2.valid := false;
  undefine p3;
  p3.valid := false;
  undefine p4;
  p4.valid := false;
  undefine p5;
  p5.valid := false;
  p6_answer := false;
  undefine presented;
  presented.valid := false;
  rsp_ready := true;
  refused := false;
  capture := empty_capture();
  skid := empty_capture();
  east_turn_p6 := true;
  candidate_valid := false;
  undefine candidate_entry;
  resume_turn := false;
  overtaken := 0;
  closed_count := 0;
  port_due := false;
  resume_owed := false;
  closed_run := 0;
  last_resumed := ENTRIES - 1;
  cas_wait := false;
  for s: Entry do
    for h: Entry do
      passed[s][h] := false;
    end;
  end;
  waited := 0;
  arrived := 0;
  others_arrived := 0;
  answered := 0;
  failing := 0;
end;

-- one clock cycle: an optional west arrival and an optional new south response from the engine
-- attempt 1 stands for a failed resume attempt of a parked CAS short of CAS registers under the rule of the
-- previous freeze, which may fall in any cycle in which C and the skid entry are empty and the port is not due
ruleset arrive: boolean; opcode: Opcode; key: Key; fails: boolean;
        respond: boolean; tag: Entry; failed: boolean; attempt: 0..(CAS_ORDER ? 0 : 1) do
rule "cycle"
  (arrive | (opcode = GET & key = 0 & !fails))
  & (arrive -> (arrived < OPERATIONS & allowed(opcode, key)))
  & (arrive & HOT_KEY & key = 2 -> others_arrived < 3)
  & (fails -> failing < FAILING_LIMIT)
  & (respond -> !presented.valid & requests[tag].valid & (HOT_KEY -> rsp_ready)
                & (failed -> may_fail(tag) & !HOT_KEY) & (!failed -> may_succeed(tag)))
  & (!respond -> (tag = 0 & !failed))
==>
var
  before: array [Entry] of EntryRecord;
  hold_before: array [Entry] of boolean;
  slot_before: array [Entry] of Value;
  slot_written: array [Entry] of boolean;
  start2: Stage2;
  start3: Stage3;
  start4: Stage4;
  start5: Stage5;
  c: Capture;
  skid_before: Capture;
  p6_before: boolean;
  ready_before: boolean;
  registered: boolean;
  due: boolean;
  owed: boolean;
  outstanding: boolean;
  count_before: Closed;
  eligible_before: array [Entry] of boolean;
  waiting_before: array [Entry] of boolean;
  claims: array [Entry] of boolean;
  older_before: array [Entry] of array [Entry] of boolean;
  read_waiting: boolean;
  wait_before: boolean;
  short_woken: boolean;
  cas_taken: boolean;
  waiting_woken: boolean;
  incoming: Capture;
  handed: Capture;
  completing: array [Entry] of boolean;
  capture_completing: array [Entry] of boolean;
  loaded: array [Entry] of boolean;
  held: Holders;
  writers: Writers;
  c_answer: boolean;
  c_silent: boolean;
  c_read: boolean;
  c_write: boolean;
  c_write_result: boolean;
  c_swap: boolean;
  c_taken: boolean;
  p6_taken: boolean;
  c_leaves: boolean;
  c_forms: boolean;
  woken_other: boolean;
  error_forward: boolean;
  transfer: boolean;
  transfer_tag: Entry;
  early: boolean;
  south_port: boolean;
  stall: boolean;
  candidate: boolean;
  chosen: Entry;
  granted: boolean;
  needs_value: boolean;
  key_read: boolean;
  p5_value_read: boolean;
  p5_empties: boolean;
  p6_loads: boolean;
  p4_moves: boolean;
  p3_moves: boolean;
  p2_moves: boolean;
  p4_writes: boolean;
  p4_entry: Entry;
  tail_live: boolean;
  found: boolean;
  take: boolean;
  park: boolean;
  hand_over: boolean;
  resume: boolean;
  resumed_get: boolean;
  resumed_atomic: boolean;
  resumed_behind_get: boolean;
  resumed_behind_cas: boolean;
  answer_first: boolean;
  answer_second: boolean;
  p5_held: boolean;
  p6_meets_c: boolean;
  resumed: Entry;
  resumed_head: Entry;
  parked_head: Entry;
  head: Entry;
  successor: Entry;
  e: Entry;
  v: Value;
  w: Value;
  o: Operation;
  next_p4: Stage4;
  next_p3: Stage3;
begin
  before := station;
  hold_before := hold;
  slot_before := slot;
  start2 := p2;
  start3 := p3;
  start4 := p4;
  start5 := p5;
  c := capture;
  skid_before := skid;
  p6_before := p6_answer;
  ready_before := rsp_ready;
  registered := candidate_valid;
  due := port_due;
  owed := resume_owed;
  count_before := closed_count;
  outstanding := exists i: Entry do requests[i].valid endexists;
  incoming := empty_capture();
  handed := empty_capture();
  south_port := false;
  stall := false;
  held := 0;
  writers := 0;
  resumed_get := false;
  resumed_atomic := false;
  resumed_behind_get := false;
  resumed_behind_cas := false;
  answer_first := false;
  answer_second := false;
  p5_held := false;
  p6_meets_c := false;
  woken_other := false;
  error_forward := false;
  short_woken := false;
  cas_taken := false;
  waiting_woken := false;
  wait_before := cas_wait;
  older_before := older;
  for i: Entry do
    completing[i] := false;
    claims[i] := false;
    slot_written[i] := false;
    loaded[i] := !(p5.valid & p5.decision != FORWARDED & p5.entry = i & !p5.written);
    if holds_register(i, before[i], c, skid_before) then
      held := held + 1;
    end;
  end;

  -- CAS operations that wait for a CAS register, from the flops at the start of the cycle
  read_waiting := false;
  for i: Entry do
    waiting_before[i] := before[i].state != FREE & waits_register(before[i], loaded[i]);
    if waiting_before[i] & before[i].state = READY then
      read_waiting := true;
    end;
  end;

  -- a parked successor keeps its record of passing resumes only while it may be the candidate
  for i: Entry do
    eligible_before[i] := eligible(before[i], loaded[i], held);
    if !eligible_before[i] then
      for j: Entry do
        passed[i][j] := false;
      end;
    end;
  end;

  -- resume of the registered candidate, decided from flops only; none while the port is due to open
  resume := false;
  if registered & !ready_before & !c.valid & !skid_before.valid & !due then
    resumed := candidate_entry;
    assert before[resumed].state = WAITING & before[resumed].parked "resume of an entry that is not parked";
    if CAS_ORDER | !(before[resumed].operation.opcode = CAS & CAS_REGISTERS - held < 2) then
      resume := true;
    end;
  end;

  -- capture register: its port use and its answer in this cycle, from its own flops
  c_answer := false;
  c_silent := false;
  c_read := resume;
  c_write := false;
  c_write_result := false;
  c_swap := false;
  c_forms := false;
  if c.valid then
    switch c.content
    case PLAIN:
      c_answer := true;
    case SILENT:
      c_silent := true;
    case FLAGGED:
      -- the head's slot is read in every cycle, for a get too, where the read is not used
      o := before[c.entry].operation;
      c_read := true;
      c_answer := c.step >= answer_step(c, o);
      c_forms := c.step = answer_step(c, o);
      if o.opcode = GET & c.step = 1 & c.word.present & !NO_RETURNED_WORD_WRITE then
        c_write := true;
      end;
    case STORED_ATOMIC:
      o := before[c.entry].operation;
      c_read := c.step < answer_step(c, o);
      c_answer := c.step = answer_step(c, o);
      c_forms := c_answer;
    case ATOMIC:
      o := before[c.entry].operation;
      c_read := c.step = 1;
      if c.step >= 3 then
        c_swap := writes(o, c.word);
        c_silent := c_swap;
        c_answer := !c_swap;
      end;
      if c.step = 3 then
        c_write_result := c_swap;
        c_write := c_swap | !NO_UNCHANGED_CAS_WRITE;
      end;
    case SUCCESSOR:
      o := before[c.entry].operation;
      c_answer := true;
      if o.opcode = GET & c.step = 1 & c.word.present & !NO_RETURNED_WORD_WRITE then
        c_write := true;
      end;
    end;
  end;
  if c_write then
    writers := writers + 1;
  end;

  -- east answer register: P6 and C by turns when both have an answer
  if p6_answer & c_answer then
    p6_meets_c := true;
    p6_taken := east_turn_p6;
    c_taken := !east_turn_p6;
    east_turn_p6 := !east_turn_p6;
  else
    p6_taken := p6_answer;
    c_taken := c_answer;
  end;
  c_leaves := c.valid & (c_taken | c_silent);

  -- an answer formed in C completes its entry when the east register takes it
  for i: Entry do
    capture_completing[i] := c_taken & (c.content = ATOMIC | c.content = SUCCESSOR) & c.entry = i;
  end;
  if p6_answer & !p6_taken then
    stall := true;
  end;
  if p6_taken then
    assert answered < arrived "answer without an operation";
    answered := answered + 1;
  end;
  if c_taken then
    assert answered < arrived "answer without an operation";
    answered := answered + 1;
  end;

  -- an incr write answers with lane 0 of its slot, the result
  if c_forms & before[c.entry].operation.opcode = INCR then
    o := before[c.entry].operation;
    v := after(o);
    if answer_step(c, o) = 1 then
      answer_first := c.early;
      assert c.lane = v.lane "atomic answer differs from arrival-order value";
    else
      answer_second := true;
      assert slot_before[c.entry].lane = v.lane "atomic answer differs from arrival-order value";
    end;
  end;

  -- engine response, transferred while south_rsp_ready is high
  if respond then
    presented.valid := true;
    presented.tag := tag;
    presented.failed := failed;
  end;
  transfer := presented.valid & rsp_ready;
  if transfer then
    e := presented.tag;
    transfer_tag := e;
    o := station[e].operation;
    incoming.valid := true;
    incoming.step := 1;
    if presented.failed & STATUS_IN_FAST_PATH & station[e].retries < RETRY_LIMIT then
      station[e].retries := station[e].retries + 1;
      station[e].state := READY;
      incoming.content := SILENT;
    elsif presented.failed & STATUS_IN_FAST_PATH then
      -- last attempt: answered engine error, and no word is handed on
      assert o.failing "engine error for an operation that the engine completes";
      error_forward := station[e].forward_next;
      completing[e] := true;
      wake(before[e], woken_other);
      release(e);
      incoming.content := PLAIN;
    elsif presented.failed then
      -- the fast path sees only valid and tag, so the entry is released and the retry is lost
      completing[e] := true;
      wake(before[e], woken_other);
      release(e);
      incoming.content := PLAIN;
    elsif requests[e].write then
      assert table[o.key] = o.expect "write reaches the table out of arrival order";
      assert requests[e].data = after(o) "value written south differs from arrival-order value";
      table[o.key] := requests[e].data;
      completing[e] := true;
      if station[e].forward_next then
        station[e].state := DONE;
        incoming.content := FLAGGED;
        incoming.entry := e;
      elsif atomic(o.opcode) then
        wake(before[e], woken_other);
        station[e].state := DONE;
        incoming.content := STORED_ATOMIC;
        incoming.entry := e;
      else
        wake(before[e], woken_other);
        release(e);
        incoming.content := PLAIN;
      end;
      if o.opcode = INCR then
        incoming.early := false;
        incoming.lane := 0;
      end;
    else
      v := table[o.key];
      if o.opcode = GET then
        assert v = o.expect "get answer differs from arrival-order value";
        completing[e] := true;
        if station[e].forward_next then
          station[e].state := DONE;
          incoming.content := FLAGGED;
          incoming.entry := e;
          incoming.word := v;
        else
          wake(before[e], woken_other);
          release(e);
          incoming.content := PLAIN;
        end;
      elsif !v.present then
        -- an atomic read miss completes and wakes, forward next or not
        assert !o.expect.present "atomic miss differs from arrival-order value";
        completing[e] := true;
        wake(before[e], woken_other);
        release(e);
        incoming.content := PLAIN;
      else
        station[e].state := COMPUTE;
        incoming.content := ATOMIC;
        incoming.entry := e;
        incoming.word := v;
        incoming.flag := station[e].forward_next;
        incoming.taken := false;
      end;
    end;
    clear_request(e);
    presented.valid := false;
    undefine presented.tag;
    undefine presented.failed;
  end;

  -- oldest eligible station entry, from the flops at the start of the cycle
  candidate := false;
  for i: Entry do
    if before[i].state = READY & loaded[i]
       & !(before[i].operation.opcode = CAS & before[i].phase = 0 & (held = CAS_REGISTERS | wait_before)) then
      if !exists j: Entry do
           j != i & before[j].state = READY & loaded[j] & older[j][i]
           & !(before[j].operation.opcode = CAS & before[j].phase = 0 & (held = CAS_REGISTERS | wait_before))
         endexists then
        candidate := true;
        chosen := i;
      end;
    end;
  end;

  -- read-port use of the pipeline in this cycle
  key_read := p3.valid & p3.read.valid;
  p5_value_read := p5.valid & p5.decision = FORWARDED;

  granted := false;
  needs_value := false;
  if candidate then
    granted := true;
    needs_value := before[chosen].operation.opcode = SET | before[chosen].phase = 1;
    if needs_value & c_read then
      -- the capture register wins the value read port and the read stage replays
      granted := false;
    end;
    if granted & key_read then
      if STATION_READ_PRIORITY then
        stall := true;
      else
        granted := false;
      end;
    end;
    if granted & needs_value & p5_value_read then
      if STATION_READ_PRIORITY then
        stall := true;
      else
        granted := false;
      end;
    end;
  end;

  -- the early lane read at the pin tag takes the value read port only when no other user reads
  early := transfer & !c_read & !(granted & needs_value) & !p5_value_read;
  if transfer & incoming.valid & incoming.content != SILENT & incoming.content != PLAIN then
    if station[transfer_tag].operation.opcode = INCR & incoming.content != ATOMIC then
      incoming.early := early;
      if early then
        incoming.lane := slot_before[transfer_tag].lane;
      elsif c_read then
        incoming.lane := slot_before[c.entry].lane;
      elsif granted & needs_value then
        incoming.lane := slot_before[chosen].lane;
      else
        incoming.lane := slot_before[start5.entry].lane;
      end;
    end;
  end;

  if granted then
    e := chosen;
    if before[e].operation.opcode = CAS & before[e].phase = 0 then
      claims[e] := true;
    end;
    send(e, needs_value, slot[e]);
    south_port := true;
  end;

  if candidate & !granted then
    assert waited < WAIT_BOUND "ready station entry starved";
    waited := waited + 1;
  else
    waited := 0;
  end;

  -- p5: memory writes of the new owner in its first cycle, head issue, forwarded read
  if c_read & p5_value_read then
    stall := true;
  end;
  p5_empties := !p5.valid;
  p6_loads := false;
  if p5.valid & p5.decision = FORWARDED then
    if !stall then
      e := p5.entry;
      v := slot[e];
      if station[e].state != FREE & station[e].operation.opcode = SET & station[e].operation.failing then
        -- the listed weakness: the set's value although the set fails on every attempt
        assert v = station[e].operation.data "forwarded get answer differs from the set's value";
      else
        assert v = p5.operation.expect "get answer differs from arrival-order value";
      end;
      hold[e] := false;
      p6_loads := true;
      p5_empties := true;
    end;
  elsif p5.valid then
    if !p5.written then
      if p5.operation.opcode = GET then
        p5.written := true;
      elsif !c_write_result & !(c_write & !NO_STALL_FOR_RETURNED_WORD) then
        if p5.operation.opcode = SET then
          slot[p5.entry] := p5.operation.data;
        else
          slot[p5.entry].present := false;
          slot[p5.entry].word := 0;
          slot[p5.entry].lane := 0;
        end;
        slot_written[p5.entry] := true;
        writers := writers + 1;
        p5.written := true;
      else
        p5_held := true;
      end;
    end;
    if p5.written & !stall then
      p5_empties := true;
      if p5.decision = HEAD then
        e := p5.entry;
        if south_port | atomic(p5.operation.opcode) then
          station[e].state := READY;
        else
          send(e, p5.operation.opcode = SET, p5.operation.data);
        end;
      end;
    end;
  end;
  p6_answer := (p6_answer & !p6_taken) | p6_loads;
  assert writers <= 1 "value write port has two writers in one cycle";

  -- p4: recheck of the tail, reserve, link, bucket table write
  p4_moves := !p4.valid & !stall;
  p4_writes := false;
  if p4.valid & !stall & p5_empties then
    tail_live := p4.has_tail;
    if tail_live then
      tail_live := live(before[p4.tail]) & !completing[p4.tail]
                   & before[p4.tail].bucket = bucket_of(p4.operation.key)
                   & !before[p4.tail].has_next;
    end;
    cover "P4 makes a new head while its tail completes in C"
      RESPONSE_STREAM | (tail_live & capture_completing[p4.tail]);
    if tail_live & capture_completing[p4.tail] & CAPTURE_COMPLETION_NOT_LIVE then
      tail_live := false;
    end;
    if tail_live & p4.same & p4.tail_is_set & p4.operation.opcode = GET
       & transfer & transfer_tag = p4.tail then
      -- no decision while the set's response is transferred
      p4_moves := false;
    elsif tail_live & p4.same & p4.tail_is_set & p4.operation.opcode = GET then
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
        if !found & station[i].state = FREE then
          found := true;
          p4_entry := i;
        end;
      end;
      if found then
        e := p4_entry;
        station[e].operation := p4.operation;
        station[e].bucket := bucket_of(p4.operation.key);
        station[e].phase := 0;
        station[e].has_next := false;
        station[e].forward_next := false;
        station[e].retries := 0;
        station[e].parked := false;
        for i: Entry do
          older[i][e] := station[i].state != FREE & i != e;
          older[e][i] := false;
        end;
        p5.valid := true;
        p5.operation := p4.operation;
        p5.entry := e;
        p5.written := false;
        if tail_live then
          station[p4.tail].has_next := true;
          station[p4.tail].next := e;
          if p4.same & p4.operation.opcode != SET then
            station[p4.tail].forward_next := true;
          end;
          station[e].state := WAITING;
          p5.decision := LINKED;
        else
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
  if p5_empties & !(p4.valid & p4_moves) then
    undefine p5;
    p5.valid := false;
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
          & live(before[p3.read.tail])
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
    undefine p4;
    p4.valid := false;
  end;

  -- p2: bucket table read, written through by this cycle's p4 write
  p2_moves := !p2.valid | p3_moves;
  if p2.valid & p3_moves then
    next_p3.valid := true;
    next_p3.operation := p2.operation;
    next_p3.read := bucket_table[bucket_of(p2.operation.key)];
    p3 := next_p3;
  elsif p3_moves then
    undefine p3;
    p3.valid := false;
  end;

  -- west arrival into p2, with its arrival-order value
  if arrive & p2_moves then
    p2.valid := true;
    p2.operation.opcode := opcode;
    p2.operation.key := key;
    undefine p2.operation.data;
    undefine p2.operation.compare;
    if opcode = SET then
      p2.operation.data.present := true;
      p2.operation.data.word := 2;
      p2.operation.data.lane := 1;
    elsif opcode = CAS then
      p2.operation.compare := 0;
    end;
    p2.operation.failing := fails;
    if fails then
      failing := failing + 1;
    end;
    p2.operation.expect := reference[key];
    arrived := arrived + 1;
    if HOT_KEY & key = 2 then
      others_arrived := others_arrived + 1;
    end;
    reference[key] := after(p2.operation);
  elsif p2_moves then
    undefine p2;
    p2.valid := false;
  end;

  -- capture register: returned word of a get into its slot in its first cycle in C
  if c_write & (c.content = FLAGGED | c.content = SUCCESSOR) then
    slot[c.entry] := c.word;
    slot_written[c.entry] := true;
  end;

  -- capture register: compute steps of an atomic; the slot takes the result word, or the word unchanged
  if c.valid & c.content = ATOMIC & c.step = 3 then
    e := c.entry;
    o := before[e].operation;
    assert c.word = o.expect "atomic computes on a word that differs from arrival-order value";
    if c_write then
      slot[e] := computed(o, c.word);
      slot_written[e] := true;
    end;
    if c_swap then
      station[e].phase := 1;
      station[e].retries := 0;
      station[e].state := READY;
    end;
  end;
  if c.valid & c.content = STORED_ATOMIC & c_forms then
    clear_entry(c.entry);
  end;

  -- capture register: completion and hand-over when the answer leaves
  hand_over := false;
  take := false;
  park := false;
  if c_leaves & c_answer then
    switch c.content
    case FLAGGED:
      head := c.entry;
      hand_over := true;
      if before[head].operation.opcode = GET then
        w := c.word;
      else
        assert !slot_written[head] "head slot read in the cycle it is written";
        w := slot_before[head];
      end;
    case ATOMIC:
      head := c.entry;
      w := c.word;
      if c.taken then
        hand_over := before[head].forward_next;
      else
        hand_over := c.flag;
      end;
      if !hand_over then
        wake(before[head], woken_other);
        clear_entry(head);
      end;
    case SUCCESSOR:
      head := c.entry;
      w := c.word;
      hand_over := before[head].forward_next;
      if !hand_over then
        wake(before[head], woken_other);
        clear_entry(head);
      end;
    else
    end;
  end;

  if hand_over then
    assert before[head].has_next "forward flag without a successor";
    successor := before[head].next;
    assert station[successor].state = WAITING "successor not waiting at the hand-over";
    assert !station[successor].parked "parked successor at a hand-over";
    o := station[successor].operation;
    take := !ready_before & !refused & !due & !owed & loaded[successor]
            & (o.opcode = CAS -> CAS_REGISTERS - held >= 2 & !(CAS_ORDER & w.present & read_waiting));
    park := !take & w.present & !(CAS_ORDER & o.opcode = CAS);
    if take & o.opcode = CAS then
      cas_taken := true;
      claims[successor] := w.present;
    end;
    short_woken := !take & !park & w.present & o.opcode = CAS & CAS_REGISTERS - held < 2
                   & !ready_before & !refused & !due & !owed & loaded[successor];
    waiting_woken := !take & !park & w.present & o.opcode = CAS & CAS_REGISTERS - held >= 2 & read_waiting
                     & !ready_before & !refused & !due & !owed & loaded[successor];

    -- paths of the hand-over; those that need two chains hold trivially with one
    cover "a get successor takes a word" take & o.opcode = GET & w.present;
    cover "a get successor takes a miss" RESPONSE_STREAM | (take & o.opcode = GET & !w.present);
    cover "an atomic successor takes a word" RESPONSE_STREAM | (take & atomic(o.opcode) & w.present);
    cover "an atomic successor takes a miss" RESPONSE_STREAM | (take & atomic(o.opcode) & !w.present);
    cover "an atomic write head hands on its result word"
      RESPONSE_STREAM | (c.content = FLAGGED & atomic(before[head].operation.opcode));
    cover "the successor of an atomic write head is taken in the head's first cycle in C"
      RESPONSE_STREAM | (take & c.content = FLAGGED & atomic(before[head].operation.opcode) & c.step = 1);
    cover "a CAS head that does not swap hands on its word" RESPONSE_STREAM | INCREMENT | (c.content = ATOMIC & !c.taken);
    cover "a successor that C took hands its word on"
      (INCREMENT & SHARED_BUCKET) | c.content = SUCCESSOR | (c.content = ATOMIC & c.taken);
    cover "a successor not loaded at the hand-over is parked"
      RESPONSE_STREAM | (INCREMENT & SHARED_BUCKET) | (park & !loaded[successor]);
    cover "a successor at a hand-over after a refused response is parked" SHARED_BUCKET | HOT_KEY | (park & refused);
    cover "a CAS successor short of CAS registers is woken and reads the table"
      !CAS_ORDER | RESPONSE_STREAM | INCREMENT | (!SHORT_REGISTERS & SHARED_BUCKET) | short_woken;
    cover "a CAS successor is woken while a CAS in its read phase waits"
      !CAS_ORDER | RESPONSE_STREAM | INCREMENT | SHARED_BUCKET | waiting_woken;
    cover "the successor of a head that missed is woken at a failed hand-over"
      SHARED_BUCKET | RESPONSE_STREAM | (!take & !w.present);
    cover "a successor is parked while the port is due to open" !PORT_OPENING | SHARED_BUCKET | INCREMENT | (park & due);
    cover "a successor is parked while a resume is owed" !PORT_OPENING | !HOT_KEY | (park & owed & !due);
    if take then
      assert !skid.valid & !transfer "a response enters at a hand-over";
      station[head].forward_next := false;
      if atomic(before[head].operation.opcode) then
        clear_entry(head);
      else
        station[head].state := DONE;
      end;
      station[successor].state := COMPUTE;
      handed.valid := true;
      handed.entry := successor;
      handed.step := 1;
      if atomic(o.opcode) & w.present then
        v := w;
        if !WHOLE_WORD_TO_ATOMIC then
          v.word := slot[successor].word;
        end;
        handed.content := ATOMIC;
        handed.word := v;
        handed.flag := false;
        handed.taken := true;
      else
        if o.opcode = GET then
          assert w = o.expect "get answer differs from arrival-order value";
        else
          assert !o.expect.present "atomic miss differs from arrival-order value";
        end;
        handed.content := SUCCESSOR;
        handed.word := w;
      end;
    elsif park then
      -- the successor waits with its word in the head's slot, and the head stays done with forward next
      station[successor].parked := true;
      if NO_PARKED_HEAD_KEPT then
        station[head].forward_next := false;
        if atomic(before[head].operation.opcode) then
          clear_entry(head);
        else
          station[head].state := DONE;
        end;
      else
        station[head].state := DONE;
      end;
    else
      station[head].forward_next := false;
      if atomic(before[head].operation.opcode) then
        clear_entry(head);
      else
        station[head].state := DONE;
      end;
      station[successor].state := READY;
    end;
  end;

  -- resume: C loads the candidate as a taken successor with the word read from its head's slot
  if resume then
    found := false;
    for i: Entry do
      if before[i].state = DONE & before[i].has_next & before[i].next = resumed & before[i].forward_next then
        found := true;
        resumed_head := i;
      end;
    end;
    assert found "parked successor has no done head with forward next";
    assert !slot_written[resumed_head] "head slot read in the cycle it is written";

    -- every parked successor that may be the candidate is resumed before a second resume behind any one head
    for i: Entry do
      if i != resumed & eligible_before[i] then
        assert !passed[i][resumed_head] "parked successor passed over twice behind one head";
        passed[i][resumed_head] := true;
      end;
    end;
    if RESUME_ROUND_ROBIN then
      last_resumed := resumed_head;
    end;
    w := slot[resumed_head];
    o := before[resumed].operation;
    assert w = o.expect "resumed successor takes a word that differs from arrival order";
    resumed_get := o.opcode = GET;
    resumed_atomic := atomic(o.opcode);
    resumed_behind_get := before[resumed_head].operation.opcode = GET;
    resumed_behind_cas := before[resumed_head].operation.opcode = CAS & before[resumed_head].phase = 0;
    if o.opcode = CAS then
      cas_taken := true;
      claims[resumed] := true;
    end;
    station[resumed].parked := false;
    station[resumed].state := COMPUTE;
    station[resumed_head].forward_next := false;
    if atomic(before[resumed_head].operation.opcode) then
      clear_entry(resumed_head);
    end;
    handed.valid := true;
    handed.entry := resumed;
    handed.step := 1;
    handed.word := w;
    if atomic(o.opcode) then
      handed.content := ATOMIC;
      handed.flag := false;
      handed.taken := true;
    else
      handed.content := SUCCESSOR;
    end;
  end;

  -- the hold-back of CAS table reads under the rule of the previous freeze
  if !CAS_ORDER then
    if cas_taken then
      cas_wait := false;
    elsif attempt = 1 & !resume & !c.valid & !skid_before.valid & !due
          & exists i: Entry do
            before[i].state = WAITING & before[i].parked & loaded[i] & before[i].operation.opcode = CAS
            & CAS_REGISTERS - held < 2
          endexists then
      cas_wait := true;
    end;
  end;

  -- no CAS accepted after a CAS that waits for a CAS register claims one before it
  for x: Entry do
    if claims[x] then
      assert !exists i: Entry do waiting_before[i] & older_before[i][x] & !claims[i] endexists
        "later CAS claims a CAS register before a waiting CAS";
    end;
  end;

  -- capture register and skid entry for the next cycle
  if resume then
    assert !c.valid & !skid.valid & !incoming.valid "resume while C is busy";
    capture := handed;
  elsif c_leaves then
    if take then
      capture := handed;
    elsif skid.valid then
      capture := skid;
      capture.step := 1;
      skid := empty_capture();
      assert !incoming.valid "response transferred while the skid entry is full";
    elsif incoming.valid then
      capture := incoming;
    else
      capture := empty_capture();
    end;
  elsif c.valid then
    if c.content = STORED_ATOMIC & c_forms then
      -- the entry is free once its answer is formed, and the answer waits for the east register
      capture.content := PLAIN;
      capture.step := 1;
      undefine capture.entry;
      undefine capture.early;
      undefine capture.lane;
    end;
    if capture.content = ATOMIC then
      if capture.step < 4 then
        capture.step := capture.step + 1;
      end;
    elsif capture.content != PLAIN & capture.step < 2 then
      capture.step := capture.step + 1;
    end;
    if incoming.valid then
      assert !skid.valid "response transferred while the skid entry is full";
      skid := incoming;
      if skid.content = FLAGGED | skid.content = STORED_ATOMIC then
        if station[skid.entry].operation.opcode = INCR then
          -- the port output of the transfer cycle is gone when the response reaches C
          skid.early := false;
        end;
      end;
    end;
  else
    assert !skid.valid "skid entry full behind an empty capture register";
    if incoming.valid then
      capture := incoming;
    end;
  end;

  -- paths of the new rules; those that a run cannot reach hold trivially there
  cover "an incr write answers in its first cycle from the early lane read" !INCREMENT | answer_first;
  cover "an incr write answers in its second cycle" !INCREMENT | answer_second;
  cover "an incr write response waits in the skid entry"
    !INCREMENT | SHARED_BUCKET | (skid.valid & (skid.content = FLAGGED | skid.content = STORED_ATOMIC));
  cover "P6 and C offer answers in the same cycle" RESPONSE_STREAM | p6_meets_c;
  cover "a write of C holds a value beat in P5" RESPONSE_STREAM | p5_held;
  cover "a parked get successor is resumed" (INCREMENT & SHARED_BUCKET) | resumed_get;
  cover "a parked atomic successor is resumed"
    RESPONSE_STREAM | (INCREMENT & SHARED_BUCKET) | (CAS_ORDER & !INCREMENT) | resumed_atomic;
  cover "a successor is resumed behind a get" SHARED_BUCKET | resumed_behind_get;
  cover "a successor is resumed behind a CAS that did not swap" RESPONSE_STREAM | INCREMENT | resumed_behind_cas;
  cover "a response overtakes a registered resume candidate" SHARED_BUCKET | (registered & transfer & !resume);
  cover "a head with forward next ends with engine error" RESPONSE_STREAM | error_forward;
  cover "a successor on another key is woken" !SHARED_BUCKET | woken_other;

  -- done entries without forward next, a forwarded read or an atomic answer to form are freed one cycle later
  for i: Entry do
    if before[i].state = DONE & station[i].state = DONE & !before[i].forward_next & !hold_before[i]
       & !(c.valid & c.content = STORED_ATOMIC & c.entry = i)
       & !(skid_before.valid & skid_before.content = STORED_ATOMIC & skid_before.entry = i) then
      clear_entry(i);
    end;
  end;

  -- no write may fall on the edge of a read whose word is used
  if early then
    assert !slot_written[transfer_tag] "early lane read of a slot written in the same cycle";
  end;

  -- resume candidate and its turn, registered for the next cycle; a port due to open ends the turn
  if registered & transfer & !resume & !due then
    assert overtaken = 0 "resume candidate overtaken by two responses";
    overtaken := overtaken + 1;
  end;
  if !registered | resume | due then
    overtaken := 0;
  end;
  resume_turn := RESUME_TURN & registered & !resume & !due & (resume_turn | transfer);
  candidate_valid := false;
  undefine candidate_entry;
  if !resume then
    for offset := 0 to ENTRIES - 1 do
      if RESUME_ROUND_ROBIN then
        parked_head := (last_resumed + 1 + offset) % ENTRIES;
      else
        parked_head := offset;
      end;
      if !candidate_valid & before[parked_head].state = DONE & before[parked_head].forward_next
         & before[parked_head].has_next then
        if eligible_before[before[parked_head].next] then
          candidate_valid := true;
          candidate_entry := before[parked_head].next;
        end;
      end;
    end;
  end;

  -- port opening: closed cycles with a table request outstanding or a candidate registered, counted from the last
  -- open cycle; a candidate that waits through a due port is owed the next resume
  if PORT_OPENING then
    if ready_before then
      closed_count := 0;
      port_due := false;
    elsif (outstanding | registered) & !due then
      if count_before = CLOSED_LIMIT - 1 then
        closed_count := 0;
        port_due := true;
      else
        closed_count := count_before + 1;
      end;
    end;
    if resume | !registered then
      resume_owed := false;
    elsif due then
      resume_owed := true;
    end;
    if port_due & !due then
      assert !resume_owed "resume candidate still owed its resume when the port is due again";
    end;
  end;

  -- bound on the cycles in a row with the port closed while a table request is outstanding
  if ready_before then
    closed_run := 0;
  elsif outstanding then
    assert closed_run < CLOSED_BOUND "response port closed past its bound while a table request is outstanding";
    closed_run := closed_run + 1;
  end;

  -- south_rsp_ready and the refused response, registered for the next cycle
  refused := presented.valid;
  rsp_ready := !skid.valid
               & !(capture.valid
                   & (capture.content = FLAGGED | capture.content = SUCCESSOR
                      | (capture.content = ATOMIC & (capture.flag | capture.taken))))
               & !(registered & !due & (resume_turn | !refused) & !NO_RESUME_READY_LOW);

  cover "a response waits in the skid entry" SHARED_BUCKET | RESPONSE_STREAM | skid.valid;

  for i: Entry do
    if !(station[i].state = WAITING & station[i].parked) then
      for j: Entry do
        passed[i][j] := false;
      end;
    end;
  end;

  held := 0;
  for i: Entry do
    if holds_register(i, station[i], capture, skid) then
      held := held + 1;
    end;
  end;
  assert held <= CAS_REGISTERS "more CAS registers held than exist";

  -- work left, no response that can be transferred, and nothing changed is a deadlock; a candidate that is
  -- registered or lowers south_rsp_ready is a change
  if (p2.valid | p3.valid | p4.valid | p5.valid | p6_answer | capture.valid
      | exists i: Entry do station[i].state != FREE endexists)
     & (!ready_before | !exists i: Entry do requests[i].valid endexists)
     & station = before & p2 = start2 & p3 = start3 & p4 = start4 & p5 = start5
     & p6_answer = p6_before & capture = c & skid = skid_before
     & rsp_ready = ready_before & candidate_valid = registered
     & closed_count = count_before & port_due = due & resume_owed = owed then
    assert false "deadlock: work left and no progress";
  end;
end;
end;

invariant "parked successor has no done head with forward next"
  forall s: Entry do
    station[s].state = WAITING & station[s].parked
      -> exists h: Entry do
           station[h].state = DONE & station[h].has_next & station[h].next = s & station[h].forward_next
         endexists
  endforall;

invariant "every live entry without a successor is the tail of its bucket"
  forall e: Entry do
    live(station[e]) & !station[e].has_next
      -> bucket_table[station[e].bucket].valid & bucket_table[station[e].bucket].tail = e
  endforall;

invariant "waiting entry has a reserved predecessor"
  forall s: Entry do
    station[s].state = WAITING
      -> exists h: Entry do
           station[h].state != FREE & station[h].has_next & station[h].next = s
         endexists
  endforall;
