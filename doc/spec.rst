kvsched specification
=====================

kvsched is the key-value operation scheduler of one port of a 2x200G SmartNIC key-value offload. It takes one request
beat per cycle from the request parser on the west edge, hashes each key to one of 512 buckets, keeps the operations
of a bucket in a chain in a reservation station of ENTRIES entries, sends table reads and writes to the hash-table
engine on the south edge, and returns one answer for every request to the response builder on the east edge. This
manual describes the design as built. What is seen at the ports is defined in the kvsched interface manual, which
this specification follows in every point.

The design is one flat level, kvsched, on the single clock clk_core at 800 MHz. ENTRIES is a local parameter of the
top, planned at 64 and accepted from 48 to 64, and set to 56 from the first synthesis (see Sizes). Station tags are
always 6 bits wide.

Units
-----

Each unit is one module in its own file. The top holds only instances and wiring.

==============  ===============  =====================================================================================
Unit            Module           Contents
==============  ===============  =====================================================================================
top             kvsched          instances and wiring, the 14 memory wrappers
ingress         kvs_ingress      west skid entry, beat register P0, framing check, decode, the stage registers P1 to
                                 P6, the pipeline advance, the configuration barrier
hash            kvs_hash         seeded Toeplitz hash of the masked key and its length to a 9-bit bucket
bucket          kvs_bucket       bucket table read and write, the bucket word images of P2 to P5, the collision bypass,
                                 the table scrub after reset
link            kvs_link         tail key compare with its corrections, the P4 recheck, allocation and the outcome
station         kvs_station      status flops of every entry, release, wake, retry and reservation
select          kvs_select       age matrix, oldest-ready pick, the read stage and the data stage of a station issue
issue           kvs_issue        south request register, its source arbitration, the CAS registers
response        kvs_response     response fast path, skid and capture register, answer formation, atomic compute
atomic          kvs_atomic       64-bit add, saturating subtract and compare for incr, decr and CAS
egress          kvs_egress       east answer register and its arbitration
control         kvs_csr          reset register chain, seed, enables, counters, counter read, drain window
wrappers        kvs_sram_64x64,  the register-file macro fakeregfile_64x64 and the clock-gate cell
                kvs_clock_gate
==============  ===============  =====================================================================================

The memories are 14 instances of kvs_sram_64x64, each with one write port and one read port on clk_core.

=================  ===================  ==============================================================================
Memory             Instances            Word at index i
=================  ===================  ==============================================================================
bucket table       u_bucket_memory      buckets 8i to 8i + 7, one byte each (parity, valid, 6-bit tail entry)
headers            u_header_memory      answer fields of entry i (tag, flow, opcode)
keys               u_key_memory_0 to 3  256-bit key of entry i, zero at and above its length, 64 bits a macro
values             u_value_memory_0     512-bit value slot of entry i, lane n (bits 64n + 63 to 64n) in macro n
                   to 7
=================  ===================  ==============================================================================

A read of a macro presents the address before a rising edge and gives the word during the next cycle. A read of a
word that is written on the same edge gives no defined result, so the design never uses such a read. Every case is
listed under Memory ports.

Pipeline
--------

A beat transferred on the west port at edge c enters the beat register P0 and moves one stage a cycle while the
pipeline advances. Stages P1 to P6 advance together on one signal, so a value beat stays directly behind its beat
one. P0 and P1 form the front, which can hold while the stages behind it drain.

=====  ==========  ====================================================================================================
Stage  Cycle       Work
=====  ==========  ====================================================================================================
P0     c + 1       beat register behind the skid entry
P1     c + 2       framing check against P0, decode, key mask, hash, bucket table read address, configuration barrier
P2     c + 3       bucket word from the table or the collision bypass, tail entry, key memory read address
P3     c + 4       tail key compare against the key memory and against operations ahead, first tail check
P4     c + 5       recheck of the tail, allocation, link, outcome, direct south request
P5     c + 6       writes of the key, header and bucket table, value slot write of a value beat, forwarded value read
P6     c + 7       answer of an operation that needs no entry (forwarded get, configuration, counter read, error)
P7     c + 8       east answer register, east_valid
=====  ==========  ====================================================================================================

Every stage register of P1 to P6 holds 512 data bits and the decoded control. A beat one uses the low 256 data bits
for its key. A value beat uses all 512 bits. P6 uses its data bits only for a forwarded value that the east register
could not take. A counter read in P6 answers with its counter as it stands in each cycle.

The stage registers are clocked through clock gates. The gates of P1 open when a beat enters P1, and the gates of P2
to P5 and of the bucket images of P3 to P5 open when the pipeline advances. The advance therefore reaches a few gate
enables instead of a hold multiplexer on every bit. P1 tells a beat one from a value beat by the beat type in P0, so
its data input does not wait for the advance.

The clock tree clocks each gate ahead of its registers by the depth of the gate's own branch, so a gate enable has
less time than a register input. The beat register therefore takes a gate for every 72 bits, and P1 and each of P2
to P5 a gate for every 64 bits and one for P1's controls, which keeps each branch small. With a gate for each half,
the enables missed by 44 ps after the tree (runs/forwarding_closure.rst). Only these gates, the gate of the stage controls of P2 to P6 and the gate of
the bucket images depend on the advance, and each of their enables is a term known from flops together with a
second such term and the advance. The other gates open without the advance, on a condition that covers every cycle
in which they must load.

=============================  ====================================================================================
Gate                           Opens
=============================  ====================================================================================
skid entry                     a beat is accepted that the beat register cannot take by a condition known from
                               flops. A load whose beat goes on to the beat register is never read.
P2 bucket image                in the first cycle of an operation in P2, since the next first cycle reads the table
                               again
P6                             a forwarded value is captured because the east register did not take it
south request register         a station issue loads it, or P4 holds a get or set that wants an entry while the
                               register is free. A load that is not sent leaves south_req_valid low.
seed                           a seed write leaves P1, which needs P2 to P6 and the station empty, so that nothing
                               can stop the advance
=============================  ====================================================================================

The pipeline stops for a cycle in these cases, all of which hold P1 to P6 and the feed into P1.

- P4 needs an entry and none is free or released in that cycle. Whether an entry is free comes from the status
  flops, and only a full station waits for the release of the response fast path. The advance takes the release
  and the tail compare of the pins last, each in one term beside a term known from flops.
- P4 holds a get that would forward from a set whose response is transferred in that cycle. The get decides again
  in the next cycle, so whether P4 wants an entry never waits for the pins.
- P6 has an answer and the east register is full and not taken in that cycle, or C has the turn.
- The read stage of a station issue uses the key memory read port while P2 holds a beat one.
- The read stage or the response path uses the value memory read port while P5 holds a forwarded get.
- The response path writes an atomic word or a returned word into the value memory while P5 holds a value beat.

The front also holds while P1 waits for the value beat of a two-beat request and while a configuration write waits at
its barrier. A macro read is issued for the operation in the stage before its consumer in every cycle. The consumer
uses the macro word only in its first cycle in the stage and keeps what it needs (the bucket image, a compare result,
or the forwarded value in P6) in its own register while the pipeline is stopped. Memory writes of P5 happen at the end
of the first cycle of the operation in P5. A value beat whose write loses the value write port to the response path
writes in the next cycle, and the pipeline holds until it has.

Station
-------

The station holds one entry per tag. An entry is reserved in P4 and stays reserved until its operation has
completed. Its status lives in flops.

=============  =====  ================================================================================================
Field          Bits   Meaning
=============  =====  ================================================================================================
state          3      free, waiting, ready, picked, issued, compute, done
opcode         3      get, set, incr, decr, CAS
phase          1      0 for the table read of an atomic, 1 for its table write
loaded         1      the memories hold the entry's key and value, so it may be picked
bucket         9      bucket of the key
length         6      key length in bytes
previous       6      entry of the predecessor in the chain, valid while waiting
has next       1      a successor is linked behind this entry
retries        2      error responses retried so far
holding        1      a forwarded get between P4 and its first cycle in P6 reads this entry's value slot
forward next   1      the successor linked behind this entry is on the same key and is a get, incr, decr or CAS,
                      and forwarding was enabled when it was linked
takes forward  1      the same for this entry as a successor, set when it is reserved, read only while it waits
=============  =====  ================================================================================================

===========  =========================================================================================================
State        Meaning
===========  =========================================================================================================
free         not reserved
waiting      linked behind a predecessor that has not completed, or parked behind a done head
ready        wants the engine, may be picked when loaded
picked       chosen by the select, its memory reads are under way
issued       its table request is in the south request register or was taken, a response is due
compute      in the capture register: an atomic whose table read hit, waiting for its compute, or a successor
             that took its head's word
done         completed, held until a forwarded read of its slot ends, until an atomic's answer is formed, or until
             its parked successor is resumed
===========  =========================================================================================================

An entry is live while it is reserved and not done. The tail of a bucket is the live entry of that bucket with no
successor. At most one such entry exists for each bucket.

Wake and select
---------------

The select unit keeps an age matrix of ENTRIES x (ENTRIES - 1) / 2 bits (2,016 at 64 entries). Bit (i, j) for i < j
says that entry i was reserved before entry j. A reservation of entry e makes every other entry older than e.

In every cycle the select picks the oldest eligible entry. An entry is eligible when it is ready and loaded, and a
CAS in its read phase only while a CAS register is free. The winner's state becomes picked at the end of the cycle.
This pick and the state update form the one-cycle loop of the block. A waiting entry that is woken in this cycle (see
P4 outcomes) is eligible as if it were ready.

The eligibility of a CAS and the hand-over rule of Forwarding, under which C takes no CAS successor while a CAS in
its read phase is ready and loaded, make the waits for CAS registers follow the age order. A CAS that waits for a
register is picked before every CAS reserved after it, and no CAS successor claims a register while it waits.

A pick in cycle s starts a station issue.

- Cycle s + 1, read stage: the key memory and, for a write, the value memory are read at the winner's index. These
  reads have priority over the pipeline, which stops for that cycle if it needs the same port.
- Cycle s + 2, data stage: the key and value words go into the south request register when it is free or taken in
  that cycle. The entry becomes issued.
- Cycle s + 3: south_req_valid is high.

When the data stage cannot load the south request register, or when the response path takes the value read port in
the read stage's cycle, the winner returns to ready with its age unchanged and is picked again.

Ingress and decode
------------------

west_ready comes from a flop and is high while the skid entry is empty and the drain window has ended. A beat
accepted while P0 cannot move is kept in the skid entry. The beat type decides how a beat is taken, as the interface
manual gives under Framing. P1 holds a beat one of a two-beat request until P0 holds the next beat, then checks that
beat.

=================================  ==================================================================================
P0 beat, while P1 waits for value  Result
=================================  ==================================================================================
type 2 with the same tag           both advance together, the value beat directly behind its beat one
type 2 with another tag            the request is answered with framing error and the value beat is consumed
type 1                             the request is answered with framing error and the beat becomes a new beat one
type 0 or 3                        the beat is dropped and the request is answered with framing error
=================================  ==================================================================================

A value beat or a beat of type 0 or 3 at P0 while P1 does not wait is dropped. Each such case counts once in framing
errors. A reserved opcode, or a get, set, incr, decr or CAS with a key length of 0 or above 32, needs no entry and is
answered as the interface manual gives under Framing. A two-beat request with a bad length still takes its value
beat, and when P1's check of that beat fails, the framing error replaces the bad request. P1 sets the key bytes at and
above the length to zero, so every later compare and every south request sees the canonical key.

Hash
----

The hash unit computes in P1 the 9-bit bucket of {length, key} as the interface manual gives. Each bucket bit is an
exclusive OR of up to 262 seed bits selected by the input bits. The top 6 bits of the bucket address the bucket table
word, and the low 3 bits select its byte.

P4 outcomes
-----------

P4 reads the tail T of the operation's bucket from its bucket image and decides. T is live when its byte is valid
with good parity, T is below ENTRIES, the entry is live, holds the same bucket and has no successor, and neither the
response fast path nor the capture register completes it in this cycle. A successor that C took is live and can be
the tail, and it completes in C in the cycle its answer leaves, so that cycle's P4 makes its operation a new chain
head instead of linking it behind the completing entry.

================================  ====================================================================================
Case                              Outcome
================================  ====================================================================================
no live tail                      new chain head: an entry is reserved. The request goes straight into the south
                                  request register at the end of P4 when the register is free or taken, the data
                                  stage does not load it, and the operation is a get or a set. Otherwise the entry is
                                  ready in the station.
live tail, get on the same key,   forwarded get: no entry is reserved. P5 reads T's value slot, and the answer hit
T is a set, forwarding enabled,   with that value leaves from P6. T is marked holding until the read ends.
no response for T in this cycle
the same, with a response for T   no decision: P4 holds for the cycle and decides again
in this cycle
live tail otherwise               the operation reserves an entry with T as its predecessor, T is marked has next,
                                  and the operation waits
================================  ====================================================================================

The link sets T's has next and forward next from a register at the edge after the decision, and every reader of
the two flags in the cycle between (the tail check, the fast path's outcomes, the forward flag of C and of the skid
entry) takes that register's entry into account. The link is decided late, from the pins, and this keeps it off the
flags of every entry. Every outcome that reserves entry e makes e the new tail of the bucket. P5 writes the bucket byte, and the same edge
of the P4 decision corrects the bucket images of the operations in P1 to P3 that share the word. A tail that
completes in the P4 cycle is not live, so its operation becomes a new chain head and can still go straight south. No
operation is ever linked behind a completed entry.

A head completes in the cycle of its response transfer. Each entry compares its predecessor with the pin tag, and
the completion and every compare are registered at the end of that cycle. In the next cycle the waiting entry whose
compare matched is eligible at once, without a next-pointer lookup, and is picked in that cycle when it is the oldest
eligible entry. It becomes ready at the end of the cycle otherwise. The select loop therefore starts from flops only.
A head that completes in the capture register (a CAS whose compare fails, or a successor that C took) sets its
successor ready directly, hands it its word or parks it, and a head with forward next hands its word on from there too. A forwarded get holds the set it reads from until the get's
first cycle in P6, unless the get behind it reads the same set, so a set that completes while such a read is in P5 is
done until then and free in the next cycle.

Forwarding
----------

A value reaches a get without a table access in two ways. The P4 forward answers a get from the slot of a live set
at its bucket's tail. The successor forward hands the word of a completing head to its same-key successor. Both count,
in forwarded gets and in forwarded successors, and both are off while forwarding is disabled.

The P4 forward is taken by a get whose bucket tail is a live set on the same key. It answers from that set's value
slot without a table access, as P4 outcomes gives.

The successor forward is decided at the link. When P4 links an operation behind a tail on the same key and the
operation is a get, incr, decr or CAS, the tail's forward next is set. A set successor takes no word: it is woken
and writes its own value. A successor on another key is woken and goes to the engine. A head with forward next hands
on the word that its own completion leaves, as below.

===================================  ===================  ===========================================================
Head                                 Word handed on       Where the word is held until the hand-over
===================================  ===================  ===========================================================
get, hit                             returned word, hit   the capture register, and the head's slot once the head
                                                          parks its successor
get, miss                            none, miss           the capture register's status
set, stored                          set value, hit       the head's slot
incr or decr, write stored           result word, hit     the head's slot, {V[511:64], result}
CAS, write stored (swapped)          result word, hit     the head's slot, {V[511:64], swap}
CAS, not swapped                     returned word, hit   the capture register and the head's slot
successor get that took a word       the same word        the capture register, and the successor's own slot once it
                                                          parks its own successor
successor atomic that took a miss    none, miss           the capture register's status
any head answered engine error       nothing              the successor is woken and reads the table
===================================  ===================  ===========================================================

The word moves through the capture register C of the response path. A head with forward next is not released at
its response transfer. The fast path makes it done, and the registered wake of that transfer passes over a waiting
entry whose takes forward is set unless the head ended in engine error, so the pins select no new outcome. C reads
the head's forward next from the status flops in the cycle after the transfer (the forward flag), which is exact
then, because a held head keeps it and an entry released by the transfer has had no successor linked since. An atomic
whose table read hit is live in C, so P4 can link a successor behind it there, and C reads its forward next in every
cycle that it holds it. A successor linked by the cycle before its compare closes the response port in time for a
CAS that does not swap to hand its word on when it completes. C
answers the head as usual. It reads the head's whole slot in every cycle in which it holds a response with
the forward flag, so that the word of a set or an atomic write is on the value read port's output in the cycle after
the hand-over. The read is wasted for a get, whose word is in C already, and is made anyway so that the port's users
and the pipeline advance do not wait for the opcode from the header memory.

Every word that a successor can still take is in a slot by the cycle after a hand-over that parks the successor, so
that C can give it to the successor later (see Parked successors). A set value and an atomic result word are there
already. A CAS writes its slot in its third step whether it swaps or not: the result word when it swaps, the
unchanged word it compared against when it does not. A get that parks its successor has its word only in C, and C
writes it into that get's slot in the next cycle from its value register, which holds the word by then even when
the get took it from the read port in its first cycle. Nothing loads C at the parking edge, since the response port
is closed and the skid entry is empty while C holds a get with the forward flag, so the register and the tag are
still the get's in that cycle. A miss needs no word and is not written. Hand-overs that take their successor write
nothing.

The hand-over takes place in the cycle in which the head's answer leaves C (the cycle in which a CAS that does not
swap leaves, for a CAS). In that cycle C clears the head's forward next, which frees a done get or set in the next
cycle unless a P4 forward still holds it, and frees an atomic at once. The head's successor is the waiting entry
whose predecessor is the head. C takes it when all of the following hold.

- south_rsp_ready is low in that cycle, so the header read port is free.
- No table response was presented and refused in the previous cycle.
- The successor is loaded, or P5 loads it at the end of this cycle. A get is loaded by the writes of its header and
  key, and an incr, decr or CAS by the write of its value beat. A get whose header P5 writes in the hand-over cycle
  takes its header from P5, because the header memory's read of that edge gives no defined word. An operand read of
  an atomic comes a cycle later and needs no bypass. An incr, decr or CAS whose value beat the pipeline still holds is
  not loaded.
- For a CAS, at least two of the four CAS registers are free, and no CAS in its read phase is ready and loaded in
  the station. C claims one register for the CAS, and the select can still claim another in the same cycle.

A get, incr or decr successor that is not taken is parked when the head leaves a word. A CAS successor that is not
taken, and any successor that is not taken after a miss, is woken. A woken successor can be selected in the next cycle and goes to
the engine as any woken successor does, so a woken CAS reads the table. Each condition above fails only under
contention for a resource (the response port, the pipeline holding a value beat, or the CAS registers), so without
contention every same-key successor is taken in the cycle after its head completes. A head that completes in C (a
successor that C took, or a CAS whose compare fails) completes in its hand-over cycle.

A taken successor's state becomes compute, and C loads it at the same edge with the head's status and word, a header
read of its own entry issued in that cycle, and, after a set or an atomic write, the word still to come from the
value read port. In its first cycle C keeps the word in its value register.

=====================================  ==============================================================================
Successor in C                         Work
=====================================  ==============================================================================
get                                    answered hit with the whole 512-bit word, or miss. It completes when its
                                       answer leaves C and hands the same word on to its own successor.
incr, decr or CAS, after a hit         the atomic steps of Atomics on the word. The result word
                                       {W[511:64], result} goes into the successor's own slot, and it then writes
                                       the table from the station in phase 1. A CAS whose compare fails is
                                       answered not swapped with W[63:0], completes and hands W on.
incr, decr or CAS, after a miss        answered miss, completes and hands the miss on
=====================================  ==============================================================================

Parked successors
~~~~~~~~~~~~~~~~~

Only a get, incr or decr successor is parked. A parked successor stays waiting, and its head stays done with forward
next set, so the head's slot keeps the word. A head that would have completed in C at that hand-over (a successor
get, a CAS that does not swap) becomes done instead of free. A done head with forward next outside C and the skid
entry is a parked head. The status flops need no flag of their own for it, because a head in C or in the skid entry
leaves them with forward next cleared or parked, and a resume waits for both to be empty.

The resume candidate is the first parked head after the head of the last attempt, in index order and round from the
highest entry to entry 0, and the parked head of lowest index before the first attempt after reset. It is registered
in every cycle, and the register is cleared in the cycle after a resume attempt, which makes the attempted head the
start of the next search. A head that stays parked is therefore attempted within 56 attempts, one for each entry.
Responses and resumes take turns. While a candidate is registered and a table response has been transferred since, or
none is presented, south_rsp_ready stays low until C makes an attempt, or until no candidate is registered. C
attempts a resume in a cycle in which south_rsp_ready is low, C and the skid entry are empty, and C wrote no returned
word in that cycle. The candidate is then the event entry of the station, as a head in C is at its hand-over, so the
station's successor lookup gives its successor. The header read port reads the successor's header and the value read
port reads the head's slot. C takes the successor when it is loaded (or P5 loads it in that cycle), and loads it as
at a hand-over. The head's forward next is then cleared, which frees an atomic head at once and a get or set head in
the next cycle unless a P4 forward still holds it. An attempt that finds the successor not loaded changes nothing,
and the next attempt follows after a response has had its turn. A successor counts once in forwarded successors, when
C takes it at a hand-over or at a resume, and not when it is parked.

These successors read the table although they are on the head's key:

- the successor of a head answered with engine error, since the table keeps the word before the head, which the head
  did not see;
- the successor of a head that missed, when C does not take it at the hand-over, since a miss is held as a status in
  C and not in a slot, and the engine answers miss again under its assumptions;
- a CAS successor that C does not take at the hand-over, since it is never parked, and its head's word is in the
  table once the head has completed;
- every successor while forwarding is disabled.

south_rsp_ready is low in every cycle in which C holds a response with the forward flag or a successor that it took.
C counts the cycles in which south_rsp_ready is low while an entry is issued or a resume candidate is registered, and
a cycle with south_rsp_ready high clears the count. After 32 counted cycles the port is due to open: a hand-over does
not take its successor, which is parked or woken as under Forwarding, C makes no resume attempt and the candidate
does not close the port, so south_rsp_ready rises once C and the skid entry are empty. That takes at most the three
steps of an atomic successor in C and one cycle of the east port's turn, so while an entry is issued south_rsp_ready
is low for at most 36 cycles in a row, not counting east backpressure. A candidate registered while the port is due
is owed the next attempt: no hand-over takes its successor until C has made it. While a candidate is registered, C
therefore attempts at least once in every 50 cycles: the 32 counted cycles, the four that empty C, the two open
cycles, at most two responses that entered in them at four cycles each, a returned-word write and the two cycles in
which the candidate register is cleared and loaded again. A parked head is attempted within 2,800 cycles of its
parking, not counting east backpressure. In the cycle after a response enters C from the pins, when the flag is not
read yet, south_rsp_ready is low if the responding entry has forward next. The pin tag selects that one bit, whatever
the status, for the south_rsp_ready flop alone, so a retried response of such an entry closes the port for one cycle
too. No response is then transferred, so the header read port and the hand-over belong to C. The skid entry is empty
whenever C takes a successor, because the forward flag keeps south_rsp_ready low from the cycle after the flagged
response is transferred.

With east_ready high, a chain of gets on one key behind a head whose response is transferred in cycle t answers one a
cycle. The head's answer is in the east register at edge t + 1, the first successor is loaded into C at edge t + 1
and answered into the east register at edge t + 2, the second at edge t + 3, and so on. An incr, decr or CAS head
answers in its first cycle in C as a get or set head does (see Atomics), so its successor is loaded at edge t + 1
too. A chain stops at a hand-over at which a table response waits. The successor there is parked, the response
enters C, and the chain goes on from the parked successor at its resume without a table read. A CAS successor there
is woken and reads the table, and the chain goes on from its answer.

Atomics
-------

An incr, decr or CAS computes on lane 0 of a whole 512-bit word and writes the whole word back, so the other 448 bits
are exactly those of the word it computed on. The word is the one its head handed on (see Forwarding) or, without
one, the word its table read returns. A set, a mismatching CAS and a get on one key, back to back, run as follows: the
set is written, its answer hands its value to the CAS, the CAS answers not swapped with lane 0 and hands the same
word to the get, and the get answers hit with the set's whole value. Neither the CAS nor the get accesses the table.
Incr and decr behave alike but always write.

================================  ====================================================================================
Step                              Work
================================  ====================================================================================
read                              without a handed-on word, the atomic issues a table read (from the station)
read response, miss               answered miss, completed
read response, hit (cycle t)      state compute. In the capture register the response path reads lanes 0 and 1 of
                                  the slot (the operands) in its first cycle, computes on them in the second and
                                  registers the result, and writes the slot and updates the entry in the third.
compute, incr or decr             the slot becomes {V[511:64], new lane 0}, phase 1, ready
compute, CAS equal                the slot becomes {V[511:64], swap}, its CAS register keeps the old lane 0, phase 1,
                                  ready
compute, CAS not equal            the slot becomes V unchanged, answered not swapped with V[63:0], completed
write response, stored            answered stored in the first cycle in C, with lane 0 of the slot from the early
                                  lane read (incr, decr) or with its CAS register (CAS)
================================  ====================================================================================

The answer of an atomic write needs lane 0 of its slot, the result. The value memory's lane 0 macro therefore reads
at the pin tag in the transfer cycle of every response in which no other user reads the value memory (the early
lane read), and a flop records that it did. When the response enters C from the pins with that flop set, the lane
0 of its slot is on the read port's output in C's first cycle, and an incr or decr write response answers there.
When the port was busy in the transfer cycle, or the response waited in the skid entry, C reads the slot in its
first cycle and the answer is formed in the second, one cycle later. A CAS write response always answers in its
first cycle, from its CAS register. No write to the slot of an issued entry can fall on the transfer edge, because
only the new owner of a free entry, an atomic in compute and C write the value memory.

A successor that took a word in C starts at the step read response, hit, with the word as V, or at read response,
miss, after a miss. Decrement stops at zero and increment wraps at 2^64. Each of four CAS registers holds 64 bits for
one CAS, because the slot cannot hold the whole new word and the old lane 0 together. The select claims the first
free register for a CAS that it picks for its table read. C claims the last free register for a CAS successor that it
takes with a hit at a hand-over, under the conditions of Forwarding, so a pick in the same cycle still finds the
first. A CAS successor that takes a miss claims none. The CAS's station tag owns the register until its answer. Every
other CAS waits in the station as ready in its read phase until a register is free, and these waits follow the age
order (see Wake and select). A CAS gives its register back when its table read is retried or the data stage of its
table read replays, and claims one again when it is picked. In its write phase the register holds its answer and is
kept through retries and replays. No atomic issues straight from P4. The station picks only a loaded entry, so the
read response of an atomic always finds its operands in the slot, even at a round trip of two cycles.

Response path
-------------

The response fast path takes south_rsp_valid and south_rsp_data[7:0] from the pins through buffers only. In the
cycle of the transfer it decodes the tag, looks up the entry's state, opcode and phase, and gives the release, wake,
retry and completion vectors, the P4 completion check and the allocation of a released entry. The same pin tag is the
header memory read address. This path has the 540 ps south window.

For every entry and each of the four statuses, the outcome of a response (retry, final error, atomic compute,
completion, release) is prepared from the status flops before the response arrives. The pins then select in two
levels. The low three tag bits pick one entry in each group of eight, and the high three tag bits, decoded together
with the status bits, pick one group and one outcome. No pin drives a reduction over all the entries, so the
release, the allocation of a released entry and the stall of a full station are a few gate levels behind the pins.

=========================================  ==========================================================================
Response                                   Action in the transfer cycle
=========================================  ==========================================================================
tag not issued, or drain window            dropped and counted, passes C with kind none and no other effect
error, retries left and retry enabled      counted in south errors, retries plus one, entry ready again. No release,
                                           no wake and no P4 completion in this cycle, so a set stays the live tail
error, last attempt                        counted in south errors and engine errors, answered engine error, released
                                           and its successor woken
get or set, or atomic read miss            answered, released (or done while holding), successor woken
atomic read hit                            state compute, no release, no wake
atomic write, not error                    successor woken, state done until the answer is formed
get, set, atomic read miss or atomic       answered, state done, no wake, forward flag stored with the response. C
write, not error, forward next set         hands the word or the miss on (see Forwarding).
atomic read hit, forward next set          as atomic read hit, with the forward flag stored
=========================================  ==========================================================================

A captured response goes into the capture register C, or into the skid entry S when C is busy. south_rsp_ready comes
from a flop and is high while S is empty and C holds no response with the forward flag and no successor that it took. Every transfer loads C, or S when C is busy, dropped responses included,
so that no load waits for the classification of the response. The kind that the response has for each of the four
statuses (none for a dropped one) is stored with it and selected by its stored status, and a response of kind none leaves C in its first cycle without an answer. The header word read at
the transfer edge is kept with the response. C
forms the answer in its first cycle. An atomic read hit reads the slot in its first cycle and computes as the
Atomics table gives. An atomic write answers as the Atomics table gives and is freed there, unless it parks its
successor. A CAS that does not swap
completes in the cycle its answer leaves C, and C then wakes its successor or takes it. C also holds the successors
that it takes (see Forwarding), which complete there when their answers leave.

The header read address is the pin tag while south_rsp_ready is high. While it is low, no response can be transferred,
and the address is the entry of the successor that C would take, which is the resume candidate's while C is empty, so
that its header word arrives in the successor's first cycle in C. The select of this address is the south_rsp_ready flop, which keeps the pins' path to the header
memory at one multiplexer.

Egress
------

The east answer register loads when it is empty or taken in that cycle. When P6 and C both have an answer, they take
turns: a turn flop gives the register to P6 and C alternately in such cycles, so neither a stream of forwarded gets
in the pipeline nor a chain in C holds the other back. The choice waits on flops only, so on C's turn P6 is kept out
while C holds a response, also in a cycle in which its answer is not formed yet (at most the three steps of an
atomic). An answer alone otherwise always loads.

Configuration and counters
--------------------------

A seed write or an enables write waits in P1 until P2 to P6 and the station are empty. It then writes its register at
the edge on which it leaves P1 and is answered stored, so every later request is hashed and run with the new setting.
A counter read is answered hit from P6 with its counter as it stands in the cycle in which the east register takes the
answer. Counters count at these points: requests, gets, sets, atomics and bad requests when the beat one enters P1,
forwarded gets at P4, forwarded successors when C takes them, south requests when the south request register loads a
request that it presents, south errors, engine errors and dropped responses in the transfer cycle, framing errors at
P1, configuration writes at the barrier. Each event is registered and counted one cycle later, which keeps the late
events of the response fast path and of the pipeline advance off the counter bits. Gets, sets and atomics are counted
by opcode, so a get with a bad key length counts in gets and in bad requests.

Errors and retry
----------------

A response status that does not fit the request, stored to a read or hit or miss to a write, breaks the engine
protocol and is taken as an error in every respect below, counts included. An error response of an entry with fewer
than three retries, while retries are enabled, makes the entry ready again.
Retries are counted for each table request, so the write of an atomic starts again from zero.
The new request carries the same key and, for a write, the value from its slot. After the fourth failed attempt the
operation answers engine error and completes. Its successors go to the engine as every successor does. A forwarded get
taken from a set that then fails on every attempt has answered with the set's value while the table keeps the older
word. This is the listed weakness of the interface manual.

Reset and drain window
----------------------

rst_n is sampled by a flop at the pin and passes two more flops. The first of them resets the port control flops
(west_ready, south_rsp_ready, east_valid, south_req_valid), so they are low after edge R + 2. The second resets every
other flop at edge R + 3. Every flop has a synchronous reset, and every gated register has the reset in its gate
enable.

After rst_n rises, every register runs from edge E + 3. south_rsp_ready is high after edge E + 3. The drain counter
then counts W = 512 cycles, during which no entry is issued, so every response is dropped and counted, and
south_req_valid stays low. west_ready rises after edge E + 3 + W. During the window the bucket table is written with
zero words at all 64 addresses, so that the four-state simulation never reads an unknown tail. The engine properties
of the interface manual apply, among them the bound of W cycles on every response.

Memory ports
------------

Each port has one user at a time. Among readers of one port, and among writers, the order below is a fixed priority.

============  =================================================  ===================================================
Port          Users, highest priority first                      A lower user that loses
============  =================================================  ===================================================
bucket read   P1                                                 none
bucket write  scrub during the drain window, P5                  none, they never overlap
key read      read stage, P2                                     P2 holds, the pipeline stops one cycle
key write     P5                                                 none
header read   response fast path while south_rsp_ready is        none, south_rsp_ready decides the owner
              high, C's successor or the resume candidate while
              it is low
header write  P5                                                 none
value read    C (atomic operands, a head's slot before its       the read stage replays, P5 holds, the early lane
              hand-over, a head's slot at a resume), read        read is not made
              stage, P5, the early lane read (lane 0 macro
              only)
value write   C (atomic result word, unchanged word of a CAS     P5 holds
              that does not swap, returned word of a get in the
              cycle after it parks its successor), P5 value
              beat
east          P6 and C by turns                                  waits one cycle, P6 stops the pipeline
============  =================================================  ===================================================

No user starves under the sustained workload, which issues every operation straight from P4 and uses neither the
station issue nor an atomic. In general the response path takes the value read port in the first of the three cycles
that an atomic read response spends in C, and in the cycles listed under Forwarding below, so the read stage loses
that port for a bounded number of cycles, and the entry it replays stays the oldest eligible one and is picked again. The read stage takes the key and value read ports
for one cycle per station issue, and the station issues at most once for each outstanding response, so the pipeline
is not held forever. In the case of a set woken behind a get on another key while gets on the set's key arrive every
cycle and forward from it, the woken set is picked in the cycle after the completion, its read stage stops the
pipeline for one cycle, and it issues.

Forwarding adds C as a user of the header read port, the value read port, the value write port and the east port.
The station's rule of the second review's third case, in which a station issue wins over the pipeline, extends to
each of them, and C wins over the station's read stage as well.

- Header read port. C takes it only while south_rsp_ready is low. A table response that is presented and refused ends
  the chain at the next hand-over, which does not take the successor (see Forwarding), and C leaves with that answer,
  so a response waits at most for the answers of the head and of one successor in C, plus the three compute cycles of
  an atomic. An engine that presents nothing while south_rsp_ready is low gets the port back by the count of closed
  cycles (see Parked successors): while an entry is issued, south_rsp_ready is low for at most 36 cycles in a row,
  not counting east backpressure.
- Value read port. C reads a head's slot only while it holds that head's response or resumes its successor, and an
  atomic's operands once. The read stage loses at most those cycles, each of which ends when the east port takes C's
  answer. Its entry stays the oldest eligible one and is picked again. The early lane read takes the lane 0 macro
  only in a cycle in which no other user reads, so it never delays one.
- Value write port. C writes at most once for each operation that it holds: the word of an atomic in its third step,
  at most one cycle in three, or the returned word of a get in the cycle after it parks its successor, which is after
  a response waited, the port was due, a resume was owed or the pipeline was busy. The value beat in P5 then writes
  in the next cycle, and the pipeline holds until it has. Two C writes are at least two cycles apart, so P5 waits at
  most one cycle. The sustained workload has no atomic and parks nothing, so C never writes there and the block keeps
  533.3 M operations per second.
- Resumes. A resume candidate closes the response port only after a response has entered since it was registered, or
  while none is presented, and keeps it closed until the next attempt. C then empties within the answer of the
  response in it (three cycles for an atomic, plus any east backpressure), and the attempt follows. A resumed chain
  stops again at the next hand-over at which a response waits, and that response enters before the next resume. A
  chain that runs while a candidate is registered stops once the port is due to open, and the candidate is owed the
  next attempt. A response stream at one a cycle therefore alternates with resumes, and neither keeps the other out.
  The candidate moves round the entries from the head last attempted, so a head that stays parked is attempted within
  56 attempts, and within 2,800 cycles of its parking. A parked get, incr or decr is taken at that attempt once it is
  loaded.
- East port. P6 and C alternate, so each waits at most one cycle for the other.

The sustained workload has no same-key successor among its outstanding operations, so forwarding leaves its
bandwidth unchanged. A hot-key chain, in which C holds south_rsp_ready low, delays other responses by the length of
the chain's stretch without a waiting response, which ends at the next hand-over at which a response waits, or once
the port is due to open.

Every read that can follow a write to the same word within two cycles:

================================  ===============================  =================================================
Write                             Read                             Bypass or interlock
================================  ===============================  =================================================
bucket byte by P5 at edge e       P1 read at edge e, same word     the bypass register takes P5's image with its new
                                                                   byte, and P2 uses it
bucket byte by P5 at edge e       P1 read at edge e - 1            P2 applies the byte of the operation in P5
bucket tail decided at P4         images in P1 to P3               corrected on the edge of the decision
key by P5 at edge e               P2 tail read at edge e           the key compare uses the operation in P5
key of an operation decided       tail key read earlier            compare against P4 at each decision edge
after the tail read
header by P5 at edge e            fast path read at edge e         same entry only for a response to a tag not yet
                                                                   issued, which is dropped
value beat by P5 at edge e        forwarded read of the same set   the get is at least one stage behind, so it reads
                                                                   at edge e + 1 or later
value beat by P5 at edge e        read stage of the same entry     the entry is not loaded until that edge, so it is
                                                                   picked at e + 1 and read at e + 2
atomic result at edge e           read stage of the atomic         it becomes ready at edge e, so it is read at
                                                                   e + 2 or later
header and value beat of a        C's header and operand reads     C takes only a loaded successor, so its P5 writes
successor by P5 at edge e         at its hand-over                 are done and C reads at edge e + 1 or later
new owner's writes after a        C's read of the head's slot in   the head is freed at the hand-over edge h (atomic)
hand-over at edge h               the hand-over cycle              or h + 1, so a new owner writes from h + 2
returned word by C at edge p + 1  C's read of the get's slot at a   no attempt is made in the cycle of the write, so
after a park at edge p            resume                           the resume reads at edge p + 2 or later
CAS word by C at edge e           C's read of the slot at a        the CAS completes and parks at edge e, so the
                                  resume                           resume reads at edge e + 2 or later
new owner's writes after a        C's read of the head's slot at   the head stays done until the resume edge r, so a
resume at edge r                  the resume                       new owner writes from r + 2
atomic result at edge e           early lane read at the transfer  the atomic is in compute at edge e and issues its
                                  of the atomic's write response   write later, so its write response is transferred
                                                                   at e + 4 or later
new owner's writes                old owner's reads                the old owner's header is read at its response
                                                                   edge t, and the new owner writes from edge t + 1
================================  ===============================  =================================================

Throughput and occupancy
------------------------

At the 1:1 get/set mix, three beats carry two operations, so the block accepts 2/3 operation per cycle, 533.3 M
operations per second at 800 MHz. Each new chain head reserves its entry in P4 and, with the south port free, its
request is transferred in the next cycle. Its response is transferred RT - 1 cycles later, where RT is the round trip
counted with both handshake cycles. The fast path frees the entry in that cycle, and a P4 operation can reserve it in
the same cycle, because the allocation takes the released tag from the pins when no entry is free. The hold of an
entry is therefore exactly RT cycles.

With ENTRIES entries the station sustains ENTRIES / RT operations per cycle. At 64 entries and RT = 96 this is
64 / 96 = 2/3, the full rate. At 48 entries the same holds for RT = 72. Full rate also needs outstanding operations in
different buckets, because a chain holds an entry for two round trips. With gets alone the block accepts one
operation per cycle for RT up to ENTRIES cycles.

Latency
-------

A forwarded get transferred at edge c is in P4 at cycle c + 5, reads the set's slot at the end of P5 (edge c + 6),
takes the word in P6 into the east register at edge c + 7, and is transferred at edge c + 8 when east_ready is high.
That is 8 cycles, one within the limit of 9.

A head whose response is transferred in cycle t wakes its successor through the registered compare in t + 1, and the
select picks it in t + 1, the read stage reads key and value at the end of t + 2, the data stage loads the south
request register at the end of t + 3, and south_req_valid is high in t + 4. This holds for a set successor, a
successor on another key and a same-key successor while forwarding is disabled. A successor that C wakes, in the completion cycle of a head that completes in C or at a
hand-over that does not take it (after a miss, or a CAS), is ready from the end of that cycle and is picked in the
next cycle at the earliest. The completion of a CAS that does not swap is in t + 1 (t as defined below), so a
successor that it wakes is picked in t + 2 and south_req_valid is high in t + 5.

A same-key successor that takes its head's word is selected by C in the cycle after the head completes, whatever
the head's type, when the east port takes the head's answer in that cycle. With the head's response transferred in
cycle t, C loads the successor at edge t + 1. A get successor's answer is in the east register at edge t + 2, so
east_valid is high in cycle t + 3. An incr, decr or CAS successor reads its operands in t + 2, computes in t + 3,
writes its result word and becomes ready at edge t + 4, is picked in t + 5, and its table write has south_req_valid
high in t + 8. For a head that completes in C (a CAS that does not swap), t is the cycle before the one in which its
answer leaves C, so that in every case the head's own answer has east_valid high from cycle t + 2. An incr or decr
head whose early lane read was not made, because the value read port was busy in its transfer cycle or its response
waited in the skid entry, answers one cycle later, and every figure behind it is one cycle later too.

A get or set that becomes a new chain head, transferred at edge c, has south_req_valid high in cycle c + 6 when the
south port is free. An atomic new head waits for its slot and issues from the station.

Known weaknesses
----------------

- A forwarded get taken from a set that then fails on every attempt has answered the set's value.
- A duplicate response to a tag that has a new owner completes the new owner.
- A parity error on a live tail byte makes its operation a new chain head, which breaks the order on that bucket.
  Parity errors are not counted.
- At most four CAS operations are between their table read and their answer at a time.
- An atomic without a handed-on word takes two round trips.
- A same-key successor that C cannot take at its head's hand-over reads the table when its head missed or when it
  is a CAS. Its outcome is the same, and the chain goes on from its answer. A CAS successor that reads the table
  takes a second round trip and holds a CAS register through both.
- The hand-over's test for a waiting CAS reads the status flops, so it counts only CAS entries that are ready. In the
  cycle in which a CAS is woken, C can still take a CAS successor accepted after it, and in the cycle in which the
  waiting CAS is picked, C wakes a CAS successor that two free registers would have let it take.
- A parked successor is taken later than the cycle after its head completes, which the contention that parked it
  allows: its head is attempted within 56 attempts and 2,800 cycles of its parking, not counting east backpressure.
- The successor of an incr or decr head is taken one cycle late when the value read port was busy in the transfer
  cycle of the head's write response, or when that response waited in the skid entry.
- While C forwards along a chain it holds south_rsp_ready low, so other table responses wait, up to the next
  hand-over at which a response waits, and while an entry is issued for at most 36 cycles in a row, not counting
  east backpressure. A chain that stops there for an outstanding request or a parked successor gives up at least
  two cycles of its one answer a cycle, and at least one more at each resume.
- The pipeline stops as a whole, so a full station or a held east port also holds forwarded gets and answers that do
  not need an entry.
- The header memory read address and the lane 0 value macro's read address come from the pins in the response
  transfer cycle, inside the 540 ps south window.

Sizes
-----

Flop counts at 64 entries, from the register record of a first synthesis of the RTL. That synthesis gives about
53,400 instances at 64 entries, so the entry count is set from it to bring the block nearest 50,000.
The successor forward, the parking of successors and the response port's count came later and are not in the
table. They add per entry the forward next and takes forward flags, and the resume candidate register, the head
last attempted, the early lane read flag, the returned-word write flag, the resume turn flag, and the closed-cycle
count with its due and owed flags. Synthesis of the RTL of the fifth freeze at 56
entries gives 12,191 registers and 55,591 cells (run 71).

==========  ======  ==================================================================================================
Unit        Flops   Main contents
==========  ======  ==================================================================================================
ingress     4,628   skid 576, P0 576, P1 to P6 stage registers of about 580
bucket      327     bucket images of P2 to P5, bypass register, scrub address
link        6       compare results and override flags
station     2,240   64 entries of 35 bits
select      2,050   age matrix 2,016, read and data stage
issue       898     south request register 833, CAS register and its flag
response    1,278   skid and capture registers with headers, atomic operands, forward flags
egress      578     east answer register, turn flop
control     701     reset chain 3, seed 270, enables, 13 counters of 32 bits, drain counter
total       12,706
==========  ======  ==================================================================================================
