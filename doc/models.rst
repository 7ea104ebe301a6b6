Protocol models
===============

Two Murphi models describe the station before its RTL. The first holds the messages between the station and the
hash-table engine. The second holds the pipeline from P2 to P5 cycle by cycle, with the bucket table, the station
status flops, the value slots, the response fast path, and the capture register with its skid entry, through which a
completing head hands its word to a successor on its key. Both are checked with rumur by ``make model``, which builds
each verifier with ``cc -O2 -mcx16`` and runs it with four threads. A model switch selects either the rule as first
planned or specified, or the rule that the model led to, so that each counterexample is run again on every build and
must still fail with its own message.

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

``model/pipeline.m`` runs in two configurations, selected by the constant ``TWO_CHAINS``.

==========  =======  ===================================  ==========  =============  =====================
Run         Entries  Keys                                 Operations  CAS registers  Failing operations
==========  =======  ===================================  ==========  =============  =====================
one chain   2        two, both in bucket 0                5           4              at most 1
two chains  3        two, each in its own bucket          4           3              at most 1
==========  =======  ===================================  ==========  =============  =====================

The one-chain run lets keys that collide in a bucket serialize, and lets a chain on one key hand its word along. The
two-chain run needs a third entry, because only with two chains in flight can a table response wait while the capture
register hands a word on. Three CAS registers beside three entries let a CAS successor find fewer than two free.

The operations are get, set and CAS, with forwarding enabled. Key 0 starts absent and key 1 holds word 1 with lane 0.
A value is present or absent, a 448-bit word (operand beat contents, initial word, or the set's word) and one 64-bit
lane, so a copy of lane 0 alone is seen. A set writes word 2 with lane 1, and a CAS compares against 0 and swaps in 1,
so it swaps on the initial word and not after a set. Stages P2 to P5 hold one operation each, P6 holds the answer of a
forwarded get, and each cycle takes at most one arrival and one new engine response. The engine presents a response
for any outstanding request in any later cycle and holds it until south_rsp_ready takes it. It answers error at most
once for each request, except for a failing operation, whose every table request fails until the operation is
answered engine error. A failing CAS may still read and then fails its write. The reference runs the operations of
each key one at a time in arrival order and skips the effect of a failing one.

===================  ================================================================================================
Part                 Held in the model
===================  ================================================================================================
bucket table         valid and tail for each bucket
status flops         state, operation, phase, bucket, next pointer, forward next, retries, holding
age matrix           one bit for each ordered pair of entries
value slots          one value for each entry
capture register C   a response or a successor that C took, its word, the forward flag and its cycle in C (1 to 3)
skid entry S         one response
south_rsp_ready      a flop, low while S is full or C holds a response with the forward flag or a successor it took
refused response     a flop, set when a presented response was not taken
east turn            a flop that gives the east register to P6 and C in turn when both have an answer
CAS registers        the count of CAS entries that hold one, from the pick for the read or the hand-over to the answer
===================  ================================================================================================

The stages and the response path work as follows.

- P2 reads the bucket table, written through by the P4 write of the same cycle.
- P3 checks the tail against the status flops and takes the entry reserved by P4 in that cycle as its tail when the
  bucket matches.
- P4 rechecks the tail in every cycle against the status flops and against the completions of that cycle, those of
  the fast path and those in C, whose answer leaves C in that cycle. It then forwards, links or makes a new head, and
  reserves the lowest free entry, including one that the fast path releases in that cycle but not one that C frees. A
  get or CAS linked behind a tail on its key sets the tail's forward next. P4 holds for a cycle in which its get would
  forward from a set whose response is transferred.
- P5 writes the memories of the new owner in its first cycle, whether the pipeline stops or not. It issues a new get
  or set head south unless the station issues, leaves a new CAS head ready in the station, or reads the set's slot for
  a forwarded get.
- The fast path releases a completing entry in the response handshake cycle and wakes its successor. A head with
  forward next becomes done instead, and the forward flag is stored with its response.
- C answers, computes an atomic over three cycles (operands, compute, result), and, when the answer of a flagged head
  or of a successor that it took leaves, hands the word on under the four conditions of the specification or wakes
  the successor. An entry that completes in C is freed at the end of the cycle in which its answer leaves, except a
  get that hands its word on, which is done for one more cycle.
- The select picks the oldest eligible entry, which issues in the same cycle. C has priority on the value read port,
  the station on the key and value read ports over the pipeline, and C on the value write port over P5.

The model checks the following.

- Every get answer (the whole word, or miss), every word that an atomic computes on, every atomic miss and every word
  written south equals arrival-order execution. A get forwarded at P4 from a failing set answers the set's value,
  which is the listed weakness.
- Writes reach the table in arrival order, and no table request is sent while another request on its key is
  outstanding.
- Every live entry without a successor is the tail of its bucket, and every waiting entry has a reserved predecessor.
- No more CAS registers are held than exist, the head's slot is not written in the cycle in which C reads it for the
  hand-over, and no response is in the skid entry or transferred when C takes a successor.
- The oldest eligible entry waits at most two cycles.
- No cycle with work left and no response that can be transferred leaves the state unchanged (a deadlock).

Cover properties show that each run reaches the paths of the hand-over. A path that needs two chains is written so
that it holds trivially in the one-chain run, and the path of a successor on another key holds trivially in the
two-chain run. The table gives the hits of one run.

====================================================================  =========  ==========
Path                                                                  One chain  Two chains
====================================================================  =========  ==========
a get successor takes a word                                          81,153     50,977
a get successor takes a miss                                          28,856     29,780
an atomic successor takes a word                                      129,963    97,616
an atomic successor takes a miss                                      26,396     28,810
an atomic write head hands on its result word                         42,328     52,958
a CAS head that does not swap hands on its word                       30,990     12,100
a successor that C took hands its word on                             15,682     9,867
a successor not loaded at the hand-over reads the table               11,508     6,374
a successor at a hand-over after a refused response reads the table   trivial    17,632
a CAS successor short of CAS registers reads the table                trivial    4,908
a response waits in the skid entry                                    trivial    650,118
a head with forward next ends with engine error                       100,899    68,369
P4 makes a new head while its tail completes in C                    144,498    25,836
P6 and C offer answers in the same cycle                              146,994    56,333
a successor on another key is woken                                   1,691,582  trivial
====================================================================  =========  ==========

Results
-------

The command is ``make model`` in the repository root or ``make -C model model``. Times are wall-clock seconds with
four threads. A failing run stops at its first error. With four threads the error found first and the state count
of a failing run vary from run to run, so the make target accepts any message of a broken arrival order for the first
two pipeline counterexamples, and the table gives one run. The whole target takes about 7 minutes on an idle machine,
of which building the nine verifiers takes about two. The table was taken while other jobs loaded the machine, so its
times are up to 1.7 times those of an idle run, and the whole target took 11 minutes.

==============================================  ================  ==========  ============  ======  =========
Run                                             Rule              States      Rules fired   Time s  Result
==============================================  ================  ==========  ============  ======  =========
south_protocol                                  fixed             2,096,466   9,086,895     33      pass
south_protocol, duplicate to outstanding tag    weakness on       423         731           0       fails
south_protocol, drain of 1 cycle                plan (too short)  189         290           1       fails
south_protocol, drain of 2 cycles               W - 1             2,074,923   9,003,331     30      pass
pipeline, one chain                             fixed             6,483,495   21,699,427    156     pass
pipeline, two chains                            fixed             4,044,125   11,245,386    184     pass
pipeline, lane-only hand-over to an atomic      plan              141,046     244,558       5       fails
pipeline, fast path blind to error              plan              404,485     1,172,553     27      fails
pipeline, pipeline first on read ports          plan              30,289      55,216        2       fails
pipeline, link behind a completion in C         plan              78,004      118,183       3       fails
==============================================  ================  ==========  ============  ======  =========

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

Lane-only hand-over to an atomic
  A get on key 1 is a head and a CAS on key 1 waits behind it. When the get's hit answer leaves C, C takes the CAS
  with lane 0 of the word only, the other 448 bits coming from the CAS operand beat. The CAS swaps and would write
  the operand beat's upper bits with its new lane 0, so the table and every later get lose 448 bits. The model stops
  at the compute, whose word differs from arrival order. Test case ``model_atomic_lane``.

Fast path blind to error
  A set on key 0 is in flight and a get on key 0 is in P4 behind it. The set's error response releases the entry as
  a completion, so the get becomes a new head and reads the old word, and the set's retry is lost. Test case
  ``model_error_fast_path`` is a longer case of the same fault, in which a full station reserves the released entry.

Pipeline first on the read ports
  A CAS head waits in the station for its pick, the station is full behind it, and gets on its key hold P3, which
  reads the key memory in every cycle. The pick needs the key read port that P3 holds, so nothing moves again. Test
  case ``model_read_port_priority`` gives the same deadlock with a retry that needs the port.

Link behind a completion in C
  A set on key 0 hands its word to a CAS on key 0 that C takes. The CAS does not swap and completes when its answer
  leaves C. In that cycle a get on key 0 in P4 finds the CAS live in the status flops, because the recheck as first
  planned excludes only the completions of the fast path. The get is linked behind the CAS, which is released
  with no successor in its flops, and nothing ever wakes the get. The recheck misses every completion in C in the same
  way, that of a successor that C took as here and that of a CAS head whose compare fails. The specification
  therefore takes an entry that completes in C as no live tail in the cycle its answer leaves. The get becomes a new
  head in the other entry, issues south and reads the set's word from the table, and the CAS entry is freed at the
  end of that cycle. Switch ``CAPTURE_COMPLETION_NOT_LIVE``, test case ``model_capture_completion_link``.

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
8. An error is issued again from its entry, up to 3 retries. A failed atomic write is issued again with the result
   word in its slot. The pipeline model checks this with one retry.
9. A completion releases its entry in the response handshake cycle, and P4 may reserve that entry in the same cycle.
   The new owner writes the memories only from P5.
10. P4 rechecks its tail in every cycle it holds an operation, against the status flops and the completions of that
    cycle in the fast path and in C. A tail whose answer leaves C in that cycle is not live, so the operation becomes
    a new chain head and no operation is linked behind an entry that completes in C.
11. The P4 bucket write is bypassed to the operation in P3 and written through to the read in P2 in the same cycle.
12. A word is handed on only in the cycle in which the answer of a head leaves C, when that head's response was
    stored with the forward flag or the head is a successor that C took. A CAS head that got its successor after its
    read response was transferred wakes it.
13. A successor that C took hands its word on when its forward next is set in the flops of its completion cycle, which
    P4 may have set after C took it. An atomic that C took is freed when its answer leaves, a get one cycle later.
14. An atomic read miss completes and wakes its successor, with forward next or not, so the successor reads the table
    and finds the miss.
15. The forward flag of an atomic read hit whose CAS swaps is dropped when the CAS leaves C, and its write response
    stores the flag again from forward next.
16. C counts free CAS registers from the flops at the start of the cycle, so a CAS head's own register still counts
    as held in the cycle its answer leaves.
17. A retried error passes C in one cycle without an answer. A CAS that does not swap forms its answer in its third
    cycle in C, and an atomic write in its second.
18. The value write port serves C's atomic result, then the P5 value beat. A P5 write that loses writes in the next
    cycle, and the pipeline holds until it has.
19. The value read port serves C, then the station's read stage, then P5. The station has priority over the pipeline
    on the key and value read ports, and the pipeline stops for that cycle.
20. The station issue has priority over a new head in P5 on the south request port. A head that loses waits in the
    station as ready.
21. An entry is not selected, and not taken by C, while its P5 writes are pending.
22. A set with a forwarded get in P5 completes normally, and its entry is done until that read is done.

Models and the specification
----------------------------

The pipeline model follows the specification with successor forwarding, including rule 10 as the specification
states it. The south model carries no atomics, so rule 8 is checked only in the pipeline model, with the
engine's answers reduced to one error for each request outside a failing operation.

What the models leave out
-------------------------

The pipeline model covers runs of up to five operations from reset with one chain and four with two chains, because
the two-chain run with five operations took 255 s without a failing operation, too close to the five-minute limit, and
a run with three entries, three keys and four operations passed 16 million states without finishing in ten minutes. It
carries no incr or decr (they take the CAS path with another compute, which always writes), no retry limit beyond one
retry, at most one failing operation, no reset, no key memory (the key is read from the status flops, so the key
bypass is not checked), no east port backpressure (east_ready is high, so only the turn of P6 delays C), no
configuration barrier, forwarding always enabled, and no P0 or P1. A station issue picks, reads and issues in one
cycle, a new head issues from P5 instead of P4, and the CAS registers are a count. With both keys in one bucket it
does not check starvation by completions of other buckets on the header port, and with two chains it has no keys that
collide in a bucket. Deadlock is checked as a cycle without progress, not as a liveness property, because rumur's
liveness proof of the one-chain run was still running after 15 minutes. A livelock that changes the state without
progress is seen only by the bounded wait of the select. The south model carries no forwarding from a set in flight,
whose failure beyond the retry limit is already a listed weakness, no atomics, and keys in separate chains without
buckets. Neither model carries the key length, the hash, or more than three entries.
