const
  ENTRIES: 2;
  KEYS: 2;
  RETRY_LIMIT: 3;
  WINDOW: 3;
  DRAIN: 3;

  -- when true the engine may send a duplicate while its tag is outstanding again
  DUPLICATE_TO_OUTSTANDING: false;

type
  Entry: 0..ENTRIES-1;
  Key: 0..KEYS-1;
  Value: 0..2;
  Age: 1..WINDOW;
  Retry: 0..RETRY_LIMIT;
  DrainCount: 0..DRAIN;
  Opcode: enum { GET, SET };
  Status: enum { HIT, MISS, STORED, FAILED };
  EntryState: enum { FREE, WAITING, READY, OUTSTANDING, FORWARD };

  EntryRecord: record
    state: EntryState;
    opcode: Opcode;
    key: Key;
    value: Value;
    retries: Retry;
    has_next: boolean;
    next: Entry;
    same: boolean;
  end;

  -- a request held by the engine, under its tag
  FlightRecord: record
    valid: boolean;
    opcode: Opcode;
    key: Key;
    value: Value;
    age: Age;
  end;
  Epoch: enum { CURRENT, OLD };

  DuplicateRecord: record
    valid: boolean;
    tag: Entry;
    status: Status;
    value: Value;
  end;

var
  station: array [Entry] of EntryRecord;
  older: array [Entry] of array [Entry] of boolean;
  -- requests of the present owners, and requests issued before the last reset
  flights: array [Epoch] of array [Entry] of FlightRecord;
  duplicate: DuplicateRecord;
  table: array [Key] of Value;
  drain: DrainCount;
  issued: boolean;

  -- arrival-order reference of every key, unknown during a drain window
  reference: array [Key] of Value;
  reference_known: boolean;

function oldest_on_key(e: Entry): boolean;
begin
  for i: Entry do
    if i != e & station[i].state != FREE & station[i].key = station[e].key & older[i][e] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_flight(p: Epoch; e: Entry);
begin
  flights[p][e].valid := false;
  undefine flights[p][e].opcode;
  undefine flights[p][e].key;
  undefine flights[p][e].value;
  undefine flights[p][e].age;
end;

procedure release(e: Entry);
begin
  station[e].state := FREE;
  undefine station[e].opcode;
  undefine station[e].key;
  undefine station[e].value;
  undefine station[e].retries;
  undefine station[e].has_next;
  undefine station[e].next;
  undefine station[e].same;
  for i: Entry do
    older[e][i] := false;
    older[i][e] := false;
  end;
end;

procedure answer_east(e: Entry; status: Status; value: Value);
begin
  assert reference_known "answer while the reference is unknown";
  assert oldest_on_key(e) "answer out of arrival order on its key";
  if station[e].opcode = GET & status != FAILED then
    assert value = reference[station[e].key] "get answer differs from arrival-order value";
    assert (status = HIT) = (value != 0) "hit and miss disagree with the value";
  end;
end;

-- wake the successor; a get takes the forwarded value, a set goes south
procedure wake(e: Entry; forward: boolean; value: Value);
var s: Entry;
begin
  if station[e].has_next then
    s := station[e].next;
    assert station[s].state = WAITING "successor not waiting";
    if forward & station[s].same & station[s].opcode = GET then
      station[s].state := FORWARD;
      station[s].value := value;
    else
      station[s].state := READY;
    end;
  end;
end;

procedure accept(tag: Entry; status: Status; value: Value; stale: boolean);
begin
  if drain > 0 then
    return;
  end;

  if station[tag].state != OUTSTANDING then
    return;
  end;

  assert !stale "response accepted by an entry that does not own the request";

  switch status
  case HIT, MISS:
    assert station[tag].opcode = GET "hit or miss to a set";
    answer_east(tag, status, value);
    wake(tag, true, value);
    release(tag);
  case STORED:
    assert station[tag].opcode = SET "stored to a get";
    reference[station[tag].key] := station[tag].value;
    answer_east(tag, status, value);
    wake(tag, true, station[tag].value);
    release(tag);
  case FAILED:
    if station[tag].retries < RETRY_LIMIT then
      station[tag].retries := station[tag].retries + 1;
      station[tag].state := READY;
    else
      answer_east(tag, FAILED, 0);
      wake(tag, false, 0);
      release(tag);
    end;
  end;
end;

startstate
begin
  for e: Entry do
    station[e].state := FREE;
    undefine station[e].opcode;
    undefine station[e].key;
    undefine station[e].value;
    undefine station[e].retries;
    undefine station[e].has_next;
    undefine station[e].next;
    undefine station[e].same;
    for i: Entry do
      older[e][i] := false;
    end;
  end;
  for p: Epoch do
    for e: Entry do
      clear_flight(p, e);
    end;
  end;
  duplicate.valid := false;
  undefine duplicate.tag;
  undefine duplicate.status;
  undefine duplicate.value;
  for k: Key do
    table[k] := 0;
    reference[k] := 0;
  end;
  reference_known := true;
  drain := 0;
  issued := false;
end;

-- west arrival, linked behind the youngest live entry of its key
ruleset k: Key; o: Opcode; v: 1..2 do
  rule "arrive"
    exists e: Entry do station[e].state = FREE endexists
    & (o = SET | v = 1)
  ==>
  var e: Entry;
  var found: boolean;
  var tail: Entry;
  begin
    found := false;
    for i: Entry do
      if !found & station[i].state = FREE then
        e := i;
        found := true;
      end;
    end;

    found := false;
    for i: Entry do
      if station[i].state != FREE & station[i].key = k & !station[i].has_next then
        tail := i;
        found := true;
      end;
    end;

    station[e].opcode := o;
    station[e].key := k;
    station[e].retries := 0;
    station[e].has_next := false;
    if o = SET then
      station[e].value := v;
    end;
    for i: Entry do
      older[i][e] := station[i].state != FREE;
    end;
    if found then
      station[tail].has_next := true;
      station[tail].next := e;
      station[e].same := true;
      station[e].state := WAITING;
    else
      station[e].same := false;
      station[e].state := READY;
    end;
  end;
end;

-- one south request a cycle, none during the drain window
ruleset e: Entry do
  rule "issue"
    station[e].state = READY & drain = 0 & !issued
  ==>
  begin
    assert !flights[CURRENT][e].valid "second request under one tag";
    flights[CURRENT][e].valid := true;
    flights[CURRENT][e].opcode := station[e].opcode;
    flights[CURRENT][e].key := station[e].key;
    if station[e].opcode = SET then
      flights[CURRENT][e].value := station[e].value;
    end;
    flights[CURRENT][e].age := 1;
    station[e].state := OUTSTANDING;
    issued := true;
  end;
end;

-- a woken get answers east from its forwarded value
ruleset e: Entry do
  rule "answer forwarded get"
    station[e].state = FORWARD
  ==>
  begin
    answer_east(e, station[e].value = 0 ? MISS : HIT, station[e].value);
    wake(e, true, station[e].value);
    release(e);
  end;
end;

-- engine answer in any order, at least one cycle after the request
ruleset p: Epoch; f: Entry; fail: boolean; keep: boolean do
  rule "respond"
    flights[p][f].valid & flights[p][f].age >= 2
    & (!keep | !duplicate.valid)
  ==>
  var status: Status;
  var value: Value;
  var k: Key;
  begin
    k := flights[p][f].key;
    value := 0;
    if fail then
      status := FAILED;
    elsif flights[p][f].opcode = GET then
      value := table[k];
      status := value = 0 ? MISS : HIT;
    else
      if p = CURRENT then
        assert oldest_on_key(f) "set applied out of arrival order";
      end;
      table[k] := flights[p][f].value;
      status := STORED;
    end;

    if keep then
      duplicate.valid := true;
      duplicate.tag := f;
      duplicate.status := status;
      duplicate.value := value;
    end;

    clear_flight(p, f);
    accept(f, status, value, p = OLD);
  end;
end;

rule "duplicate"
  duplicate.valid
  & (DUPLICATE_TO_OUTSTANDING | drain > 0 | station[duplicate.tag].state != OUTSTANDING)
==>
begin
  -- a kept copy is always a second answer, so it never owns the entry
  accept(duplicate.tag, duplicate.status, duplicate.value, true);
  duplicate.valid := false;
  undefine duplicate.tag;
  undefine duplicate.status;
  undefine duplicate.value;
end;

-- reset of this block alone, between cycles
rule "reset"
  !issued
==>
begin
  for e: Entry do
    release(e);
    if flights[CURRENT][e].valid then
      assert !flights[OLD][e].valid "engine holds two requests from before a reset under one tag";
      flights[OLD][e] := flights[CURRENT][e];
      clear_flight(CURRENT, e);
    end;
  end;
  reference_known := false;
  drain := DRAIN;
end;

-- one clock cycle; an engine answer is due within WINDOW cycles
rule "cycle"
  (drain > 0 | exists p: Epoch do exists e: Entry do flights[p][e].valid endexists endexists)
  & forall p: Epoch do forall e: Entry do !flights[p][e].valid | flights[p][e].age < WINDOW endforall endforall
==>
begin
  for p: Epoch do
    for e: Entry do
      if flights[p][e].valid then
        flights[p][e].age := flights[p][e].age + 1;
      end;
    end;
  end;
  issued := false;
  if drain > 0 then
    drain := drain - 1;
    if drain = 0 then
      assert forall e: Entry do !flights[OLD][e].valid endforall
        "request from before the reset still outstanding after the drain window";
      for k: Key do
        reference[k] := table[k];
      end;
      reference_known := true;
    end;
  end;
end;

invariant "table follows arrival order"
  reference_known -> forall k: Key do table[k] = reference[k] endforall;

invariant "successor waits behind a live entry"
  forall e: Entry do
    station[e].state != FREE & station[e].has_next
      -> station[station[e].next].state = WAITING
  endforall;

liveness "station drains"
  forall e: Entry do station[e].state = FREE endforall;
