Protocol models
===============

Two Murphi models describe the station before its RTL. The first holds the messages between the station and the
hash-table engine. The second holds the pipeline from P2 to P5 cycle by cycle, with the bucket table, the station
status flops, the value slots and the response fast path. Both are checked with rumur by ``make model``, which
builds each verifier with ``cc -O2 -mcx16`` and runs it with four threads. A model switch selects either the rule as
first planned or the rule that the model led to, so that each counterexample is run again on every build and must
still fail with its own message.

South protocol model
--------------------

``model/south_protocol.m`` holds two entries, two keys and the values absent, 1 and 2, with get and set. An
operation arrives from the west and links behind the youngest live entry of its key. A ready entry issues one south
request a cycle under its entry index. The engine answers each request in any order, at least one cycle and at most
W cycles after the request handshake (W is 3 in the model), with hit, miss, stored or error. An error is issued again
from its entry up to three retries. After the fourth attempt the operation is answered east with the error and its
same-key successor goes south. A completing get hands its value to a same-key get behind it.

A reset of this block alone releases every entry while the engine still holds its requests. For the drain window
south requests are held and every response is accepted, dropped and counted. The engine may also repeat one answer.

The model checks the following. A response is taken only by the entry that issued its request. Answers and table
writes on a key follow arrival order, and every get answer equals the value of arrival-order execution. The table
equals that value whenever the station is out of its drain window. No request from before a reset is outstanding
when the window ends. Every state can reach an empty station (a liveness property), and no state is stuck.

Pipeline model
--------------

``model/pipeline.m`` holds two entries, two buckets and two keys, both in bucket 0 so that they collide, and
operations get, set and CAS. A value is a 448-bit word (operand beat contents, initial word, written word) and one
64-bit lane, so the loss of the word is visible. A set writes word 2 with lane 1, and a CAS compares against 0 and
swaps in 1. Stages P2 to P5 hold one operation each, and each cycle takes at most one arrival and one south response.
The engine answers any outstanding request in any later cycle and returns error at most once for each request.

The model contains the bucket table (valid and tail per bucket), the status flops (state, operation, bucket, next
pointer, same-key flag, retry count), the age matrix, the forward hold bit, one value slot per entry, and these
stages and bypasses:

- P2 reads the bucket table, written through by the P4 write of the same cycle.
- P3 checks the tail against the status flops and takes the entry reserved by P4 in that cycle as its tail when the
  bucket matches.
- P4 rechecks the tail in every cycle against the status flops and against every completion of that cycle, then
  forwards, links or makes a new head, and reserves the lowest free entry, including one released in that cycle.
- P5 writes the value beat, issues a new head south unless the station issues, or reads the set's slot for a
  forwarded get.
- A completion releases its entry in the response handshake cycle and writes the forwarded value into the
  successor's own slot.

The model checks that every get answer, every CAS old value and every value written south equals arrival-order
execution, that writes reach the table in arrival order, that a bucket tail names an entry of its bucket, that the
oldest ready entry waits at most two cycles, and that no cycle leaves work undone with nothing outstanding south
and no state changed (a deadlock).

Results
-------

The command is ``make model`` in the repository root or ``make -C model model``. Times are wall-clock seconds with
four threads. A failing run stops at its first error. With four threads the error found first and the state count
of a failing run vary from run to run, so the make target accepts any message of a broken arrival order for the first two
pipeline counterexamples, and the table gives one run.

============================================  ================  ==========  ============  ======  =========
Run                                           Rule              States      Rules fired   Time s  Result
============================================  ================  ==========  ============  ======  =========
south_protocol                                fixed             2,096,466   9,086,895     29      pass
south_protocol, duplicate to outstanding tag  weakness on       385         645           0       fails
south_protocol, drain of 1 cycle              plan (too short)  239         347           0       fails
south_protocol, drain of 2 cycles             W - 1             2,074,923   9,003,331     30      pass
pipeline                                      fixed             1,350,053   4,778,319     17      pass
pipeline, lane-only forward to an atomic      plan              96,528      187,869       1       fails
pipeline, fast path blind to error            plan              43,366      59,303        0       fails
pipeline, pipeline first on read ports        plan              12,264      14,611        0       fails
============================================  ================  ==========  ============  ======  =========

Counterexamples
---------------

Duplicate while the tag is outstanding
  A set errs, the engine repeats the error, the entry issues its retry, and the repeated error arrives while the
  retry is outstanding. The station takes it as the retry's answer. The same holds for a repeat that reaches a new
  owner of the tag. The station cannot tell such a repeat from a real answer, so this stays a listed weakness.
  The switch ``DUPLICATE_TO_OUTSTANDING`` is off in the passing run, so the engine repeats an answer only while its
  tag is not outstanding. Test case ``model_duplicate_outstanding``.

Drain window too short
  A set issues, the block is reset in the next cycle, and the engine answers W cycles after the request. A drain
  window of one cycle ends first. Test case ``model_drain_short``.

Lane-only forward to an atomic
  Set k0 is in flight and CAS k0 waits behind it. When the set completes, only lane 1 of its value is copied into the
  CAS slot, and the CAS writes south its operand beat's word with that lane, so the table and every later get lose
  448 bits. Test case ``model_atomic_lane``.

Fast path blind to error
  Set k1 is the head in entry 0 and the station is full. An error response for entry 0 releases it and wakes its
  successor. P4 reserves entry 0 in the same cycle and the retry is lost, so a later CAS on k1 reads the old table
  word. Test case ``model_error_fast_path``.

Pipeline first on the read ports
  The station is full and P4 waits for an entry while P3 reads the key memory in every cycle. The head's error
  makes it ready to retry, but the retry needs the key read port that P3 holds, so nothing moves again. This is a
  deadlock, found before the starvation by forwarded gets that the bounded-wait check also covers. Test case
  ``model_read_port_priority``.

Rules for the specification
---------------------------

1. The engine answers within W cycles, counted from the request handshake to the response handshake, both included,
   in cycles in which south_rsp_ready is high.
2. The drain window lasts W cycles from the first cycle after reset in which south_rsp_ready is high. The model
   passes with W - 1 and fails with fewer.
3. During the drain window every south response is accepted, dropped and counted, whatever its tag and status.
4. Outside the drain window a response whose tag is not outstanding is accepted, dropped and counted.
5. A repeated answer that arrives while its tag is outstanding, for a new owner or for a retry of the same owner, is
   taken as that request's answer. This is a listed weakness that rests on the engine's exactly-once assumption.
6. A response status that does not fit the entry's opcode (stored to a get, hit or miss to a set) is a protocol
   violation. The model treats it as an error.
7. The error status is taken from the pins into the fast path. An error response releases nothing, wakes nothing and
   is no completion for the P4 recheck in its cycle.
8. An error is issued again from its entry, up to 3 retries. A failed atomic write is retried from its south read.
9. A completion releases its entry in the response handshake cycle, and P4 may reserve that entry in the same cycle.
   The new owner writes the memories only from P5.
10. P4 rechecks its tail in every cycle it holds an operation, against the status flops and every completion of that
    cycle, including a station entry that answers from its slot.
11. The P4 bucket write is bypassed to the operation in P3 and written through to the read in P2 in the same cycle.
12. A forwarded value is written into the successor's own slot in the completion cycle. For a get it is the whole
    word. For an atomic the operands are held aside first, the whole word is copied, and only the target lane
    changes. The whole word goes south and to the next successor.
13. When the successor is still in P5, the forward copy replaces its own value-beat write.
14. The value write port serves, in order, the south response (returned word or forward copy), the selected station
    entry (forward copy or atomic result), and the P5 value beat. A P5 write that loses stalls the pipeline for that
    cycle.
15. The selected station entry has priority over the pipeline on the key, header and value read ports. The pipeline
    stalls for that cycle.
16. The station issue has priority over a new head in P5 on the south request port. A head that loses waits in the
    station as ready.
17. An entry is not selected while its P5 writes are pending.
18. A set with a forwarded get in P5 completes normally, and its entry is not reserved until that read is done.

Rules and the design as built
-----------------------------

The design keeps rules 1 to 11 and 15 to 18. It departs from the models in the places below, and no departure is
model-checked.

- Rule 8: the design repeats a failed atomic write itself, with the whole new word that its value slot holds, instead
  of starting again from the table read. The south model carries no atomics, so neither choice is checked there.
- Rules 12 to 14: the design builds no forward copies. Every operation linked behind another reads or writes the
  table once it is woken, and only a get whose bucket tail is a live set on its key is answered from the station.
  The pipeline model's forward copies are therefore a mechanism that the RTL lacks, and its data checks of them say
  nothing about the RTL. A model of the design as built, with successors that read the table, is not written.
- Two timing changes came after the models and are not in them: a get whose forwarding set answers in the get's P4
  cycle holds P4 for that cycle and decides again, and a woken successor becomes eligible through registered
  compares of its predecessor with the completing tag, still in time to be picked in the cycle after the completion.

What the models leave out
-------------------------

The pipeline model covers runs of up to five operations from reset, because a run without that bound passed
30 million states without finishing in five minutes. It carries no misses, no incr or decr (they take the CAS path
with another compute), no retry limit beyond one retry, no reset, no key memory (the key is read from the status
flops, so the key bypass is not checked), no east port backpressure, no configuration barrier, and no P0 or P1.
With both keys in one bucket it does not check starvation by completions of other buckets on the header port. The
south model carries no forwarding from a set in flight, whose failure beyond the retry limit is already a listed
weakness, no atomics, and keys in separate chains without buckets. Neither model carries the key length, the hash,
or more than two entries.
