Protocol models
===============

Two Murphi models describe the station before its RTL. The first holds the messages between the station and the
hash-table engine. The second holds the pipeline from P2 to P5 cycle by cycle, with the bucket table, the station
status flops, the value slots, the response fast path, and the capture register with its skid entry, through which a
completing head hands its word to a successor on its key, or parks the successor and resumes it later. Both are
checked with rumur by ``make model``, which builds each verifier with ``cc -O2 -mcx16`` and runs it with four
threads. A model switch selects either the rule as first planned, as specified or as frozen before, or the rule as
fixed, so that each counterexample is run again on every build and must still fail with its own message. A mutation
switch breaks one new rule on purpose, so that each check of the pipeline model is also seen to fail.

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

``model/pipeline.m`` runs in seven configurations, selected by the constants ``TWO_CHAINS``, ``SHORT_REGISTERS``,
``INCREMENT`` and ``RESPONSE_STREAM``, and ``HOT_KEY`` beside ``RESPONSE_STREAM``. An eighth, two chains with short
registers, holds the counterexample of the CAS order. Every run except the hot-key run allows at most one failing
operation.

=================  =======  ==============================  ==========  ============  =============
Run                Entries  Keys                            Operations  Atomic        CAS registers
=================  =======  ==============================  ==========  ============  =============
one chain          2        two, both in bucket 0           5           CAS           4
two chains         3        two, each in its own bucket     4           CAS           3
short registers    2        two, both in bucket 0           5           CAS           2
two chains, short  3        two, each in its own bucket     4           CAS           2
incr               2        two, both in bucket 0           5           incr          none used
incr, two chains   3        two, each in its own bucket     4           incr          none used
three keys         4        three, each in its own bucket   5           none, gets    none used
hot key            5        two, each in its own bucket     9           none, gets    none used
=================  =======  ==============================  ==========  ============  =============

The one-chain run lets keys that collide in a bucket serialize, and lets a chain on one key hand its word along. A
successor is parked there only when it is not loaded at the hand-over. The two-chain run needs a third entry, because
only with two chains in flight can a table response wait while the capture register hands a word on, so that the
successor is parked and resumed later. Three CAS registers beside three entries let a CAS successor find fewer than
two free. With two CAS registers, a CAS successor of a CAS head always finds fewer than two free, because the head's
own register still counts in its hand-over cycle, so the short-register run wakes every such successor, and it reads
the table like a chain head. The run of the CAS rule of the previous freeze joins two chains to two CAS registers, so
that a CAS on one key can claim a register while a CAS successor on the other key waits for two.

The incr runs replace CAS by incr, whose write answer needs lane 0 of its slot, so they exercise the early lane read
and the answer in the second cycle when that read was not made. Incr and CAS are never in one run, because a fourth
opcode for each of five arrivals would raise the state count about fourfold, by estimate. The three-key run holds
gets only, so that four entries and five operations stay small. Two other chains must answer by turns while a
successor is parked for two responses to overtake it, which three entries never allow and which the same run with
four operations did not reach under the rule as specified (256,007 states, no error).

The hot-key run holds gets on keys 1 and 2, at most three of them on key 2, with an engine that presents a response
only in a cycle in which south_rsp_ready is high and never answers error, as the interface manual allows. A chain on
key 1 is then handed along while a request on key 2 is outstanding and the engine presents nothing, and it parks and
is resumed behind its own entries while a successor on key 2 waits. Five entries let the chain hand its word along
for longer than the port's bound, and nine operations are the fewest at which the candidate of lowest index passes a
successor on key 2 twice behind one head. With at most three operations on key 2 the run stays under the five-minute
limit.

The operations are get, set and CAS (or incr), with forwarding enabled. Key 0 starts absent and the other keys hold
word 1 with lane 0. A value is present or absent, a 448-bit word (operand beat contents, initial word, or the set's
word) and one 64-bit lane, so a copy of lane 0 alone is seen. A set writes word 2 with lane 1, and a CAS compares
against 0 and swaps in 1, so it swaps on the initial word and not after a set. An incr adds one to lane 0 and wraps
at the model's lane of one bit. Stages P2 to P5 hold one operation each, P6 holds the answer of a forwarded get, and
each cycle takes at most one arrival and one new engine response. The engine presents a response for any outstanding
request in any later cycle and holds it until south_rsp_ready takes it. It answers error at most once for each
request, except for a failing operation, whose every table request fails until the operation is answered engine
error. A failing atomic may still read and then fails its write. The reference runs the operations of each key one
at a time in arrival order and skips the effect of a failing one.

===================  ================================================================================================
Part                 Held in the model
===================  ================================================================================================
bucket table         valid and tail for each bucket
status flops         state, operation, phase, bucket, next pointer, forward next, retries, holding, parked
age matrix           one bit for each ordered pair of entries
value slots          one value for each entry
capture register C   a response or a successor that C took, its word, the forward flag, its cycle in C (1 to 4), and
                     for an incr write response whether its early lane read was used and the lane it gave
skid entry S         one response
south_rsp_ready      a flop, low while S is full, while C holds a response with the forward flag or a successor it
                     took, and in the cycle after a registered resume candidate asks for it while the port is not
                     due to open
refused response     a flop, set when a presented response was not taken
east turn            a flop that gives the east register to P6 and C in turn when both have an answer
resume candidate     a register with the parked successor that may be resumed behind the first parked head after
                     the last resumed head, round the entries
last resumed head    a register, entry ENTRIES - 1 after reset, so that the first search starts at entry 0
resume turn          a flop, set when a response is transferred while a candidate is registered
port count           the count of closed cycles (to CLOSED_LIMIT, 2), and flops for a port due to open and an owed
                     resume
CAS registers        the count of CAS entries that hold one, from the pick for the read or the hand-over (or the
                     resume under the rule of the previous freeze) to the cycle in which the answer leaves C
CAS wait flag        a flop of the rule of the previous freeze only, set by an attempt that finds a parked CAS short
                     of CAS registers and cleared when C takes a CAS successor
===================  ================================================================================================

The stages and the response path work as follows.

- P2 reads the bucket table, written through by the P4 write of the same cycle.
- P3 checks the tail against the status flops and takes the entry reserved by P4 in that cycle as its tail when the
  bucket matches.
- P4 rechecks the tail in every cycle against the status flops and against the completions of that cycle, those of
  the fast path and those in C, whose answer leaves C in that cycle. It then forwards, links or makes a new head, and
  reserves the lowest free entry, including one that the fast path releases in that cycle but not one that C frees. A
  get or atomic linked behind a tail on its key sets the tail's forward next. A parked successor is live and can be
  the tail. P4 holds for a cycle in which its get would forward from a set whose response is transferred.
- P5 writes the memories of the new owner in its first cycle, whether the pipeline stops or not, unless C writes the
  value memory in that cycle. A value beat that loses the write port writes in the next cycle, and the pipeline holds
  until it has. P5 issues a new get or set head south unless the station issues, leaves a new atomic head ready in
  the station, or reads the set's slot for a forwarded get.
- The fast path releases a completing entry in the response handshake cycle and wakes its successor. A head with
  forward next becomes done instead, and the forward flag is stored with its response. In the transfer cycle the
  lane 0 macro reads the slot at the pin tag when C, the read stage and P5 leave the value read port free (the early
  lane read).
- C answers. An atomic write answers in its first cycle, a CAS from its register and an incr with the lane of the
  early lane read, or in its second cycle when that read was not made or the response waited in S. C computes an
  atomic over three cycles (operands, compute, result) and writes its slot in the third, with the result word or,
  for a CAS that does not swap, the word it compared against. It writes the returned word of a get with the forward
  flag, or of a get successor that it took with a word, into that get's slot in its first cycle.
- When the answer of a flagged head or of a successor that C took leaves, C hands the word on under the four
  conditions of the specification, while the port is not due to open and no resume is owed. A CAS successor also
  needs two free CAS registers, and, when the head leaves a word, no CAS in its read phase ready and loaded in the
  station. When a condition fails, a get or incr successor is parked if the head leaves a word, and every other
  successor is woken, so that a CAS reads the table in its read phase. The head of a parked successor stays done
  with forward next. An entry that completes in C is freed at the end of the cycle in which its answer leaves,
  except a get or set that hands its word on, which is done for one more cycle, and the head of a parked successor.
- The resume candidate is the successor of the first parked head after the last resumed head, in index order and
  round from the highest entry to entry 0, whose successor is loaded.
  It is registered from the flops at the start of every cycle and cleared in the cycle after a resume. A registered
  candidate makes south_rsp_ready low in the next cycle unless a response is refused in this one, or while the
  resume turn is set, and never while the port is due to open. C resumes it in a cycle in which south_rsp_ready is
  low, the port is not due to open, and C and S are empty. C reads the
  head's slot, loads the successor as a taken successor, and clears the parked flag and the head's forward next. An
  atomic head is freed at once, a get or set head in the next cycle. The resumed head becomes the last resumed head.
- C counts the cycles in which south_rsp_ready is low while a table request is outstanding or a candidate is
  registered, and a cycle with south_rsp_ready high clears the count. After CLOSED_LIMIT counted cycles the port is
  due to open. A hand-over then parks its successor, or wakes it after a miss, C makes no resume, and the candidate
  does not close the port, so south_rsp_ready rises once C and S are empty of responses with the forward flag and of
  taken successors. A cycle with south_rsp_ready high ends the due port. A candidate that is registered while the
  port is due is owed the next resume, and every hand-over parks its successor until C has made it.
- The select picks the oldest eligible entry, which issues in the same cycle. A CAS in its read phase is eligible
  while a CAS register is free. The value read port serves C (operands,
  a head's slot, a resume), the station's read stage, P5 and the early lane read, in that order. The station has
  priority over the pipeline on the key and value read ports, and C over P5 on the value write port.

The model checks the following.

- Every get answer (the whole word, or miss), every word that an atomic computes on, every atomic miss, every incr
  write answer and every word written south equals arrival-order execution. So does the word that a resumed
  successor reads from its head's slot. A get forwarded at P4 from a failing set answers the set's value, which is
  the listed weakness.
- Writes reach the table in arrival order, and no table request is sent while another request on its key is
  outstanding.
- Every live entry without a successor is the tail of its bucket, every waiting entry has a reserved predecessor, and
  every parked successor has a done head with forward next.
- No more CAS registers are held than exist, and the value write port has one writer at most in a cycle. The head's
  slot is not written in the cycle in which C reads it for a hand-over or a resume, and the slot of an early lane
  read is not written in its transfer cycle. No response is in the skid entry or transferred when C takes a
  successor, and C resumes only a parked successor, only while C and S are empty.
- No CAS claims a CAS register, at its pick for the table read, at a hand-over or at a resume, while a CAS accepted
  before it waits for one and does not claim one in the same cycle. A CAS waits for a register while it is ready in
  its read phase and loaded, or while it is parked as a successor. Both are read from the flops at the start of the
  cycle.
- The oldest eligible entry loses at most three cycles in a row, and no response is transferred while a registered
  resume candidate waits after another one has overtaken it, except in the open cycles of a port due to open, which
  end the resume turn.
- While a table request is outstanding, south_rsp_ready is low for at most CLOSED_BOUND cycles in a row. That is the
  limit and the cycles that C takes to empty once the port is due: one for a get successor in the three-key and
  hot-key runs, and four in the others, the three steps of an atomic successor and one cycle of the east port's turn.
- An owed resume is made before the port is due to open again.
- While a parked successor may be the candidate, no head has its successor resumed twice, so each such successor is
  resumed within one round of resumes, with at most one resume behind each other head before its own.
- No cycle with work left and no response that can be transferred leaves the state unchanged (a deadlock). A new
  registration of the resume candidate, a change of south_rsp_ready and a change of the port count count as a
  change.

Cover properties show that each run reaches the new paths. A path that a run cannot reach is written so that it holds
trivially there, and the tables give "trivial" for it. The counts are those of the runs in Results.

=============================================================================  ==========  ==========  ==========  ==========
Path, CAS runs                                                                 One chain   Two chains  Short       Two, short
=============================================================================  ==========  ==========  ==========  ==========
a get successor takes a word                                                   82,501      50,740      80,546      50,429
a get successor takes a miss                                                   29,326      29,880      29,326      29,880
an atomic successor takes a word                                               130,321     96,091      94,346      57,196
an atomic successor takes a miss                                               26,624      28,838      26,624      19,236
an atomic write head hands on its result word                                  44,784      42,472      44,784      42,472
the successor of an atomic write head is taken in the head's first cycle in C  44,784      37,460      24,472      21,566
a CAS head that does not swap hands on its word                                30,596      14,500      30,596      15,282
a successor that C took hands its word on                                      14,260      10,643      7,472       7,753
a successor not loaded at the hand-over is parked                              5,175       2,286       3,736       1,514
a successor at a hand-over after a refused response is parked                  trivial     2,395       trivial     2,192
a CAS successor short of CAS registers is woken and reads the table            trivial     4,678       34,020      43,550
a CAS successor is woken while a CAS in its read phase waits                   trivial     1,178       trivial     880
the successor of a head that missed is woken at a failed hand-over             trivial     2,118       trivial     11,720
a successor is parked while the port is due to open                            trivial     5,278       trivial     4,824
a successor is parked while a resume is owed                                   trivial     trivial     trivial     trivial
a parked get successor is resumed                                              5,175       6,458       3,736       6,485
a parked atomic successor is resumed                                           trivial     trivial     trivial     trivial
a successor is resumed behind a get                                            trivial     578         trivial     574
a successor is resumed behind a CAS that did not swap                          5,175       5,808       3,736       5,839
a response overtakes a registered resume candidate                             trivial     1,926       trivial     2,006
a write of C holds a value beat in P5                                          201,424     124,704     195,668     123,970
a response waits in the skid entry                                             trivial     551,124     trivial     574,122
a head with forward next ends with engine error                                101,807     67,211      101,807     67,548
P4 makes a new head while its tail completes in C                              140,616     27,699      135,114     25,164
P6 and C offer answers in the same cycle                                       154,158     61,319      154,158     61,189
a successor on another key is woken                                            1,703,653   trivial     1,693,319   trivial
=============================================================================  ==========  ==========  ==========  ==========

The covers of the incr write hold trivially in the CAS runs, and so does the resume of a parked atomic successor,
because a CAS successor is never parked. The CAS runs park get successors only. The run of two chains with short
registers passes with the mended rule in its own run (Results).

=============================================================================  ==========  ==========  ==========  ==========
Path, incr, three-key and hot-key runs                                         Incr        Incr, two   Three keys  Hot key
=============================================================================  ==========  ==========  ==========  ==========
a get successor takes a word                                                   86,142      58,249      447,386     776,131
a get successor takes a miss                                                   30,688      30,944      trivial     trivial
an atomic successor takes a word                                               133,242     110,382     trivial     trivial
an atomic successor takes a miss                                               27,398      29,790      trivial     trivial
an atomic write head hands on its result word                                  79,720      68,294      trivial     trivial
the successor of an atomic write head is taken in the head's first cycle in C  79,720      54,040      trivial     trivial
an incr write answers in its first cycle from the early lane read              741,288     471,270     trivial     trivial
an incr write answers in its second cycle                                      9,700       141,587     trivial     trivial
an incr write response waits in the skid entry                                 trivial     50,983      trivial     trivial
a successor that C took hands its word on                                      trivial     5,065       124,804     512,104
a successor not loaded at the hand-over is parked                              trivial     1,792       trivial     trivial
a successor at a hand-over after a refused response is parked                  trivial     5,190       21,584      trivial
the successor of a head that missed is woken at a failed hand-over             trivial     2,136       trivial     trivial
a successor is parked while the port is due to open                            trivial     trivial     412         71,285
a successor is parked while a resume is owed                                   trivial     trivial     trivial     936
a parked get successor is resumed                                              trivial     3,436       29,670      442,642
a parked atomic successor is resumed                                           trivial     7,202       trivial     trivial
a successor is resumed behind a get                                            trivial     1,478       29,670      442,642
a response overtakes a registered resume candidate                             trivial     1,196       5,948       101,186
a write of C holds a value beat in P5                                          214,784     126,564     trivial     trivial
a response waits in the skid entry                                             trivial     598,317     trivial     trivial
a head with forward next ends with engine error                                118,016     73,762      trivial     trivial
P4 makes a new head while its tail completes in C                              58,074      11,688      trivial     trivial
P6 and C offer answers in the same cycle                                       149,036     55,863      trivial     trivial
a successor on another key is woken                                            1,785,657   trivial     trivial     trivial
=============================================================================  ==========  ==========  ==========  ==========

The covers of a CAS head that does not swap, a CAS successor woken short of registers or behind a waiting CAS read,
and a successor resumed behind a CAS hold trivially in these runs. In the incr run with one chain no successor is
parked, because with one chain a successor is parked only when it is not loaded at the hand-over, and with incr that
needs a third entry. The incr run with two chains parks and resumes.

A successor is parked while the port is due in the runs with two CAS chains, three keys and the hot key. That cover
holds trivially in the runs with keys in one bucket or with incr, and the one-chain run and the incr run with two
chains were seen not to reach it. A resume is owed at a hand-over in the hot-key run, and the three-key run and the
run with two CAS chains were seen not to reach it, so that cover holds trivially outside the hot-key run.

Results
-------

The command is ``make model`` in the repository root or ``make -C model model``. Times are wall-clock seconds with
four threads. A failing run stops at its first error. With four threads the error found first and the state count
of a failing run vary from run to run, so the make target accepts any message of a broken arrival order for the first
two pipeline counterexamples, and the table gives one run. The table comes from make model on commit 04d986c with
the model files of this document, while layout and testbench jobs loaded the machine to load averages between 5 and
12 on its 15 cores. The rows of the drain of 2 cycles and of two chains with short registers are
``make -C model one RUN="south_protocol:DRAIN=2:"`` and ``make -C model one
RUN="pipeline:TWO_CHAINS=true,SHORT_REGISTERS=true:" LIMIT=600`` right after it. The second is kept out of make
model, because on the loaded machine it runs close to the five-minute limit (295 s in one run). The whole target took
43 minutes. Every run of make model passes or fails as it must within the five-minute limit, the longest (incr with
one chain) in 286 s.

============================================  ================  =========  ===========  ======  ======
Run                                           Rule              States     Rules fired  Time s  Result
============================================  ================  =========  ===========  ======  ======
south_protocol                                fixed             2,096,466  9,086,895    36      pass
pipeline, one chain                           fixed             6,381,146  21,230,470   255     pass
pipeline, two chains                          fixed             3,970,007  11,097,409   187     pass
pipeline, short registers                     fixed             6,344,173  21,160,607   237     pass
pipeline, two chains, short registers         fixed             3,973,422  11,130,249   190     pass
pipeline, incr                                fixed             7,748,318  24,594,570   286     pass
pipeline, incr, two chains                    fixed             4,575,348  12,477,043   218     pass
pipeline, three keys                          fixed             2,510,350  8,171,137    205     pass
pipeline, hot key                             fixed             2,588,524  5,432,726    244     pass
south_protocol, duplicate to outstanding tag  weakness on       509        822          0       fails
south_protocol, drain of 1 cycle              plan (too short)  317        457          0       fails
south_protocol, drain of 2 cycles             W - 1             2,074,923  9,003,331    31      pass
pipeline, lane-only hand-over to an atomic    plan              204,717    422,562      4       fails
pipeline, fast path blind to error            plan              122,534    187,919      2       fails
pipeline, pipeline first on read ports        plan              152,663    260,427      2       fails
pipeline, link behind a completion in C       plan              234,516    430,901      4       fails
pipeline, three keys, resume without turn     specified         902,097    2,080,656    42      fails
pipeline, incr, two chains, wait bound 2      specified         621,715    1,237,902    21      fails
pipeline, hot key, no port opening            plan              155,327    264,610      9       fails
pipeline, hot key, lowest-index candidate     plan              772,739    1,472,566    71      fails
pipeline, two chains, short, CAS order        previous freeze   50,351     152,734      3       fails
pipeline, hot key, port count to 1            limit 1           578,503    1,078,968    41      fails
pipeline, three keys, no returned-word write  mutation          915,844    2,066,654    44      fails
pipeline, no unchanged CAS write              mutation          235,389    483,706      4       fails
pipeline, incr, no early read flag            mutation          417,787    956,718      9       fails
pipeline, no stall for a returned word        mutation          253,002    475,166      5       fails
pipeline, no resume low of south_rsp_ready    mutation          266,028    501,738      5       fails
pipeline, three keys, parked head not kept    mutation          227,553    351,209      7       fails
============================================  ================  =========  ===========  ======  ======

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

Resume overtaken by responses
  Three gets on key 2 form a chain, and a get on key 1 and a get on key 0 are in flight in their own buckets. C takes
  the second get on key 2 when the first answers, and P4 links the third behind it in the same cycle, so the third is
  still in P5 at the next hand-over and is parked. Its candidate is registered with C empty, and a response of key 1
  is transferred. In the next cycle the candidate holds south_rsp_ready low, but C holds that response, so there is
  no resume, and the response of key 0 is refused. Because a response was refused, south_rsp_ready is high in the
  cycle after, and the response of key 0 overtakes the candidate too. The cycles repeat for every two responses, so a
  parked successor is not resumed while the engine keeps answering, against the specification's Memory ports, which
  says that a response that keeps arriving does not keep a parked successor out. The model therefore adds the resume
  turn of rule 26. Switch ``RESUME_TURN`` (false gives the rule as specified), run with three keys, test case
  ``model_resume_overtaken``.

Chain of gets with the port closed
  Four gets on key 1 and one on key 2 arrive, and the engine presents a response only while south_rsp_ready is
  high. The first get on key 1 is a head and the other three are linked behind it. The get on key 2 is a head in
  its own bucket and issues its table read. Once the head's read response is in C, C takes each successor at its
  predecessor's hand-over, one answer a cycle, and south_rsp_ready stays low in each of those cycles. No response is
  refused, because the engine presents none, so nothing ends the chain, and the port is closed for four cycles in a
  row while the read on key 2 is outstanding, one more than the bound. Each further get fed one a cycle adds a
  cycle, so the read on key 2 is not answered while the chain is fed. With the port count the port is due after two
  counted cycles, the hand-over of the second successor parks the third, and south_rsp_ready rises in the next
  cycle. Switch ``PORT_OPENING`` (false gives the rule as planned), run with the hot key, test case
  ``model_port_closed_chain``.

Lowest-index resume candidate
  Three gets on key 2 and six on key 1 arrive, with the same engine. The third get on key 2, entry 4, is linked in
  the cycle in which C takes the second, entry 3, so it is not loaded at entry 3's hand-over and is parked behind
  it. On key 1 each successor is linked in the cycle in which C takes or resumes the one before, so each is parked
  at its predecessor's hand-over, behind entries 2, 0, 1 and 2 in turn. Under the rule as planned the candidate is
  the parked head of lowest index, and each of those heads is lower than entry 3. Entry 4 is the registered
  candidate only in the cycle after each park, in which south_rsp_ready is high because the register was cleared
  after the resume before, so C makes no attempt, and in the next cycle the new parked successor takes the register.
  The attempt that entry 4 is owed after the port was due goes to a successor on key 1 in the same way. The second
  resume behind entry 2 comes while entry 4 still waits, and each further get on key 1 at this rate adds a resume
  ahead of it, so entry 4 and every later operation on key 2 wait for as long as key 1's traffic lasts. With the
  round-robin candidate the search after the first resume behind entry 2 starts at entry 3, and entry 4 is resumed
  three cycles later. Switch ``RESUME_ROUND_ROBIN`` (false gives the rule as planned), run with the hot key, test
  case ``model_resume_lowest_index``.

Order of CAS register claims
  A get on key 1 heads a chain with a CAS on key 1 behind it, and a CAS on key 0 is accepted after that CAS. The CAS
  on key 0 is picked for its table read and holds one of the two CAS registers when the get answers, so the CAS on
  key 1 finds one free and is parked. The read of the CAS on key 0 then errs, gives its register back and is retried,
  and the select picks it again at once, so it claims a register while the CAS on key 1, accepted before it, waits
  for two. With more CAS traffic each later CAS table read, and each CAS successor that comes while two are free,
  claims the drained registers first, and the hold-back of CAS table reads after a short attempt does not keep them
  for the parked CAS. Under the mended rule the CAS on key 1 is woken at the hand-over, ready in its read phase, and
  the select picks it before the CAS on key 0. Switch ``CAS_ORDER`` (false gives the rule of the previous freeze),
  run with two chains and two CAS registers, test case ``model_cas_order``.

Read stage three cycles behind C
  An incr on key 0 is a successor that C took and a second incr on key 0 waits behind it. The first incr's write
  response is stored while C computes an incr on key 1, so it waits in the skid entry and its early lane read is
  not used. The incr on key 1 is then ready for its write and is the oldest eligible entry. C reads the first incr's
  slot for lane 0, reads it again as a flagged head and hands the word to the second incr, and then reads that incr's
  operands, so the read stage replays in three cycles in a row. The specification's Memory ports says that the read
  stage loses the value read port at most every other cycle. The wait is bounded, and every outcome is that of
  arrival order, so the model sets its wait bound to three. Constant ``WAIT_BOUND`` (2 gives the bound as specified),
  run with incr and two chains, test case ``model_value_read_three_cycles``.

The trace of the resume counterexample also shows that a get linked behind a successor in the cycle in which C takes
that successor is parked at the successor's hand-over, because its P5 writes end in that cycle. No resource is
contended there, so the statement of the specification's Forwarding that without contention every same-key successor
is taken in the cycle after its head completes does not hold for such a get. It is resumed four cycles later at the
earliest, with the outcome of arrival order.

Checks shown to fail
--------------------

The new checks of data, of the value write port, of parked successors and of deadlock each have a run that breaks
the rule they guard and must fail with the message given. These runs are mutations of the model and not faults of
the specification, so they have no test cases. The two bounded waits, the bound of closed cycles, the round of
resumes and the order of CAS register claims fail in the runs of the rules as specified, planned or frozen before,
under Counterexamples. The check of an owed resume
fails with a limit of one counted cycle, which is too short for the owed resume in the hot-key run. That run is a
setting of the model and not a fault of the design, whose limit is 32, so it has no test case either.

==========================  ==========  ========================================  ====================================
Mutation                    Run         Rule broken                               Message
==========================  ==========  ========================================  ====================================
NO_RETURNED_WORD_WRITE      three keys  C writes no returned word of a get        resumed successor takes a word that
                                                                                  differs from arrival order
NO_UNCHANGED_CAS_WRITE      one chain   a CAS that does not swap leaves its slot  the same
NO_EARLY_READ_FLAG          incr        an incr write answers in its first cycle  atomic answer differs from
                                        from the port, whoever read it            arrival-order value
NO_STALL_FOR_RETURNED_WORD  one chain   P5 holds only for an atomic result word   value write port has two writers in
                                                                                  one cycle
NO_RESUME_READY_LOW         one chain   a candidate leaves south_rsp_ready high   deadlock: work left and no progress
NO_PARKED_HEAD_KEPT         three keys  the head's forward next is cleared at a   parked successor has no done head
                                        park                                      with forward next
==========================  ==========  ========================================  ====================================

The assertions that C resumes only a parked successor while C and S are empty, that no parked successor is woken or
met at a hand-over, and that the slot of an early lane read is not written in its transfer cycle have no such run.
They follow from the model's own structure (the candidate is registered from parked flags, and only an atomic in
compute, C and the new owner of a free entry write a slot), and no rule of the specification can be broken alone to
reach them.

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
    as held in the cycle its answer leaves. A CAS gives its register back in the cycle its answer leaves C, so the
    done head of a parked successor holds none.
17. A retried error passes C in one cycle without an answer. A CAS that does not swap forms its answer in its third
    cycle in C. An atomic write forms its answer in its first cycle, a CAS from its register and an incr from the
    early lane read, or in its second cycle for an incr whose early lane read was not made or whose response waited
    in the skid entry.
18. The value write port serves C (atomic result word, unchanged word of a CAS that does not swap, returned word of
    a get), then the P5 value beat. A P5 write that loses writes in the next cycle, and the pipeline holds until it
    has.
19. The value read port serves C (operands, a head's slot, a resume), then the station's read stage, then P5, then
    the early lane read. The station has priority over the pipeline on the key and value read ports, and the
    pipeline stops for that cycle.
20. The station issue has priority over a new head in P5 on the south request port. A head that loses waits in the
    station as ready.
21. An entry is not selected, and not taken or resumed by C, while its P5 writes are pending.
22. A set with a forwarded get in P5 completes normally, and its entry is done until that read is done.
23. C writes the returned word of a get with the forward flag, or of a get successor that it took with a word, into
    that get's slot in its first cycle in C, also when the successor is then taken at once. A CAS writes its slot in
    its third step whether it swaps or not, once, however long its answer then waits for the east register. A miss
    writes nothing.
24. At a hand-over that fails, a get, incr or decr successor is parked when the head leaves a word and woken after a
    miss. A CAS successor is never parked. The head of a parked successor stays done with forward next, also a
    successor get or a CAS that does not swap, which would otherwise be freed in C.
25. The resume candidate is the successor of the first parked head after the head of the last resume, in index
    order and round from the highest entry to entry 0, and of the parked head of lowest index before the first
    resume. It is registered in every cycle and cleared in the cycle after a resume, so that every parked head is
    attempted within one round of attempts. The model registers only a successor that is loaded in the flops at the
    start of the cycle.
26. A registered candidate makes south_rsp_ready low in the next cycle unless a response is presented and refused in
    this cycle. A response transferred while a candidate is registered gives the candidates the turn: from the next
    cycle south_rsp_ready stays low while a candidate is registered, until C resumes one. While the port is due to
    open the candidate does not lower south_rsp_ready, and the turn ends.
27. C resumes the candidate in a cycle in which south_rsp_ready is low, the port is not due to open, and C and the
    skid entry are empty. It needs no condition on a refused response, because such a cycle comes only from the
    candidate. C reads the head's slot, loads the successor as a taken successor, and clears its parked flag and the
    head's forward next. An atomic head is freed at once, a get or set head in the next cycle unless a P4 forward
    holds it.
28. The early lane read is made in the transfer cycle of every response in which C, the read stage and P5 leave the
    value read port free. P5 counts as a user in every cycle in which it holds a forwarded get, stopped or not. Its
    lane is used only by an incr write response that goes straight into C.
29. The oldest eligible entry can lose the value read port to C in three cycles in a row, plus every cycle in which
    the east register does not take C's answer.
30. C counts the cycles in which south_rsp_ready is low while a table request is outstanding or a resume candidate
    is registered, and a cycle with south_rsp_ready high clears the count. After 32 counted cycles the port is due
    to open, and a hand-over parks its successor (or wakes it after a miss) instead of taking it, so south_rsp_ready
    rises once C and the skid entry are empty. Without the count, a chain of gets fed one a cycle keeps
    south_rsp_ready low for as long as it is fed, and an engine that presents nothing while it is low never answers
    another key's request.
31. A candidate that is registered while the port is due is owed the next resume, and every hand-over parks its
    successor until C has made it. The limit must be longer than C and the skid entry take to empty after the port
    opens, so that the owed resume comes before the port is due again. The design's 32 cycles are long enough, and so
    are the model's 2, while 1 is not.
32. C takes a CAS successor that gets its head's word only while two CAS registers are free and no CAS in its read
    phase is ready and loaded, both from the flops at the start of the cycle. Otherwise the successor is woken, reads
    the table in its read phase, and its head is released as at a failed hand-over after a miss. The table holds the
    head's word, because the head has completed. A CAS that waits for a register therefore waits in the station,
    ready in its read phase, and the select picks it before every CAS accepted after it. Under the rule of the
    previous freeze a short CAS successor parks, and the registers that drain go to the CAS table read or CAS
    successor that comes first, whether it was accepted before or after the parked one.

Models and the specification
----------------------------

The pipeline model follows the specification with successor forwarding, parked successors, returned words in the
value buffer, the early lane read, the resume turn, the round-robin resume candidate, the count of closed cycles and
the age order of the CAS operations that wait for a CAS register, including rule 10 as the specification states
it, and bounds the wait of the oldest eligible entry at three cycles (rule 29). It counts to 2 where the design
counts to 32 (rule 31), so that chains of a few operations reach the limit. The bound of closed cycles that it checks is the limit and four cycles, as the specification's bound of 36
cycles is for a limit of 32, and the limit and one cycle with gets alone. Its candidate is only a successor that can
be taken, so it makes no attempt that fails, and its last resumed head moves at a resume, where the station's moves
at every attempt. It has no returned-word write in the cycle after a park, in which the design makes no attempt, so
the model can resume a parked successor one cycle earlier than the design.

The south model carries no atomics, so rule 8 is checked only in the pipeline model, with the engine's answers
reduced to one error for each request outside a failing operation.

What the models leave out
-------------------------

The pipeline model covers runs of up to five operations from reset with one chain, four with two chains, five with
three keys and nine with the hot key, because the two-chain run with five operations took 255 s before parking and
resume were added, too close to the five-minute limit, and a run with three entries, three keys and four operations
of every opcode passed 16 million states without finishing in ten minutes. The three-key run therefore holds gets
only. The model carries no decr, and incr and CAS are never in the same run. Incr wraps at one bit, where the design
adds to 64 bits. It carries no value of the CAS registers, so the old lane 0 of a CAS write answer is checked only
through the word that the CAS computed on. It carries no header memory, so the header read port that C uses at a
hand-over and a resume is not modeled, and the resume candidate's predecessor and opcode are taken from the status
flops, which hold the same values as the register. It carries no retry limit beyond one retry, at most one failing
operation, no reset, no key memory (the key is read from the status flops, so the key bypass is not checked), no
east port backpressure (east_ready is high, so only the turn of P6 delays C), no configuration barrier, forwarding
always enabled, no counters, and no P0 or P1. A retried error of an entry with forward next does not close the
response port for a cycle. A station issue picks, reads and issues in one cycle, a new head issues from P5 instead
of P4, and the CAS registers are a count. With keys in one bucket it does not check starvation by completions of
other buckets on the header port, and with two chains it has no keys that collide in a bucket. Deadlock is checked
as a cycle without progress, not as a liveness property, because rumur's liveness proof of the one-chain run was
still running after 15 minutes. A livelock that changes the state without progress is seen only by the bounded waits
of the select and of the resume candidate, which shows as two responses that overtake one candidate, by the bound of
closed cycles while a table request is outstanding, and by the round of resumes, which shows as a second resume
behind one head while a parked successor waits. A starvation that needs longer runs than these, such as a parked
successor passed by more resumes than nine operations allow, is not seen by the model, and the bench's liveness run
(test=liveness) covers both bounds at the design's size. The south model carries no forwarding from a set in flight,
whose failure beyond the retry limit is already a listed weakness, no atomics, and keys in separate chains without
buckets. Neither model carries the key length, the hash, or more than five entries.

The model keeps a parked flag on each parked successor and registers as the resume candidate only a parked successor
that is loaded. The RTL finds a parked successor from its head, a done entry with forward next, registers the first
parked head after the head of the last attempt, and lets an attempt that finds the successor not loaded fail and come
again after a response has had its turn. The model does not check the failed attempt, or the register that sets the
tail's has next and forward next in the cycle after a link. Those are covered by the bench cases of a CAS successor
with the CAS registers full and of chains that meet waiting responses (test=forward).

A CAS successor after a miss is taken in the model only while two CAS registers are free, and it counts as holding
one until its answer leaves C. The RTL takes it without a register, so the model wakes some that the RTL takes, with
the same outcome. The check of the CAS order sees a CAS passed over once, beside two CAS registers. The bound on the
wait for a register at the design's size, behind many older CAS, is covered by the issues run of the bench, CAS
order case (test=issues). Under the rule of the previous freeze the model lets the failed attempt of a parked CAS
short of registers, which sets the CAS wait flag, fall in any cycle in which C and S are empty and the port is not
due. The RTL made it only at that CAS's turn in the round of attempts, so the model holds back CAS table reads in
more cycles than that RTL did.
