kvsched design review
=====================

The plan was read against the requirements before design work began, once for ordinary operation, once for limits,
errors and mode changes, and once for the budgets. A second reading of the plan added cases 15 to 17. The successor
forward, added after the first sign-off, was read against the requirements and the changed specification alone, with
concrete cases worked cycle by cycle, and added cases 18 to 22. The hand-over of an atomic's result in the cycle
after its write response and the returned words in the value buffer, added after the second sign-off, were read the
same way and added cases 23 to 31, and closed cases 20 and 21. The response path was read again for liveness, with
an engine that presents nothing while south_rsp_ready is low and with a hot key, and added cases 32 and 33. The
order in which CAS operations claim the CAS registers was read again with CAS operations alone on many keys, and
added case 34. Each row
gives the failing case, its severity, the change made to the design, and the test or run that covers it. Bench runs
are named by their plusargs (test=review and so on), model runs by the model, and layout runs by their record in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tail completes between the tail check and the link, so its successor links behind a released entry and is
       never woken. With the station full the operation can take the released entry and link to itself.
     - high
     - P4 rechecks the tail in every cycle against the status flops and that cycle's completion. A completed tail
       makes the operation a new chain head. A set with a forwarding reader is held until the read.
     - pipeline model; test=review, completions swept over the P3 and P4 cycles, with and without a full station
   * - 2
     - The third get of a same-key chain reads the released slot of its predecessor.
     - high
     - No operation reads another entry's slot after that entry is released. A successor reads the table once it is
       woken, and a forwarded get reads the slot of a live set, which is held until the read ends.
     - test=review, get get get, get get incr, set get get; the pipeline model checks the plan's forward copies,
       which the design does not build
   * - 3
     - Forwarded gets overtake earlier answers on the same key, so answers leave out of order.
     - high
     - Effects on one key follow arrival order and the order of answers is free. Each answer carries its tag and
       flow, and the interface gives the outcome of every pair of operations on one key.
     - testbench scoreboard, which matches answers by tag against the reference model; test=review, get set get
   * - 4
     - Capturing the response tag adds a cycle to every entry's hold, which gives 527.8 M ops/s at a 96-cycle round
       trip.
     - high
     - The response fast path takes valid, tag and status from the pins to release and wake in the handshake cycle.
       The new owner writes the memories only from P5.
     - test=workload, bench_mops; placed and signed-off timing of the fast path in mode func at SS
   * - 5
     - A successor reads its slot before the returned value is written, because a value beat holds the write port.
     - medium
     - The specification gives the write-port priority and every read that can follow a write to the same word
       within two cycles, with its bypass or interlock.
     - test=review, a value beat in the completion cycle; pipeline model
   * - 6
     - A 2-bit reset epoch wraps after four resets, and an epoch flop without reset makes every tag unknown.
     - high
     - The epoch is removed and every flop is reset. After a reset the block drops every south response for a drain
       window of W cycles and sends no request.
     - test=reset, mid-traffic with late responses and repeated resets; the four-state simulation; message model
   * - 7
     - A set fails at the engine after a get has forwarded its value, and a later get reads the old word.
     - high
     - An error is retried up to the retry limit and counted. After the limit the operation answers with the error
       and its same-key successors go to the engine. The forwarded get is a listed weakness.
     - test=errors, single errors and errors beyond the limit; message model
   * - 8
     - A missing or extra value beat shifts the framing.
     - medium
     - Both beats carry a beat type that ingress checks against the opcode.
     - test=review, missing and extra value beats followed by good traffic
   * - 9
     - The key length is in neither the hash nor the compare, so "ab" and "ab" with a zero byte match.
     - high
     - The hash covers the key and its 6-bit length, and the length is kept and compared with the key.
     - test=review, keys that differ only in length
   * - 10
     - Macro pin channels of 6 um take fewer vertical tracks than the 416 nets of two pin edges.
     - medium
     - Interior channels of about 10 um and end channels of about 5 um.
     - first placement and global route, with the congestion of the macro row read (runs/)
   * - 11
     - A 50 ps clock advance at SS is about 28 ps at FF, which misses macro hold.
     - medium
     - The advance is specified at FF, about 60 ps. Write paths into the macros are budgeted at about 995 ps.
     - hold at FF on the macro inputs after the clock tree; sign-off slack
   * - 12
     - The cell estimate leaves out the skid and staging registers.
     - medium
     - The estimate is recounted, outputs hold their register by clock-gate enables, the value beat rides behind its
       header, and the entry count is set from the first synthesis.
     - cell count of the first synthesis and the entry count chosen from it (runs/)
   * - 13
     - A configuration barrier that waits only for the station misses operations in the pipeline.
     - medium
     - The barrier waits until P0 to P4 and the station are empty.
     - test=review, a seed write directly behind operations on one key
   * - 14
     - A duplicate response after its tag has a new owner cannot be told from a real one.
     - medium
     - The engine is assumed to answer each request exactly once. A duplicate to a released tag is dropped and
       counted, and one to a reused tag is a listed weakness.
     - test=review, a duplicate response to a released tag; message model
   * - 15
     - Forwarding to an atomic copies only a 64-bit lane of the set's value, so the get behind the atomic, and the
       atomic's table write, lose the other 448 bits.
     - high
     - An atomic never takes a forwarded value. It reads its whole word from the table, changes only lane 0, and
       writes the whole word back. The pipeline model shows the failure of the lane copy and the rule that mends it.
     - test=issues, set, mismatching CAS, get on one key, and incr and decr alike; pipeline model
   * - 16
     - The response fast path releases an entry on an error response, so a get in P4 becomes a new head and the
       entry can be reserved while its set must be retried.
     - high
     - The status bits come from the pins into the fast path, and an error blocks release, wake and the P4
       completion check in that cycle.
     - test=issues, an error response swept against a same-key get in P4; pipeline model; fast-path timing
   * - 17
     - A stream of forwarded gets holds the key and value read ports every cycle, so the set they read from is
       woken but never issued.
     - medium
     - A selected station entry has priority over the pipeline on the key, header and value read ports, and the
       pipeline stalls for that cycle.
     - test=issues, gets every cycle behind a woken set, with a bound on its issue; pipeline model, where the
       pipeline's priority deadlocks
   * - 18
     - A get in P4 links behind a successor that the capture register took, in the cycle that successor's answer
       leaves C. C finds no successor, frees the entry, and the get is never woken. If a later operation takes the
       freed entry behind the get, the bucket waits on itself.
     - high
     - The tail check treats a completion in C like one of the fast path: a tail that C completes in this cycle is
       not live, so the get becomes a new chain head. The specification's tail rule names both.
     - bench case of a get in P4 against a completion in C (forward runs); pipeline model with the successor
       forward
   * - 19
     - A successor that C does not take at the hand-over is woken there and selected one cycle late, so its table
       request comes in t + 5.
     - medium
     - Every condition that stops a hand-over is contention for a resource (a refused table response, the pipeline
       holding an atomic's value beat, or the CAS registers). Without contention every successor of a get or set
       head is taken in t + 1. A successor of a head that completes in C is woken in its head's completion cycle and
       selected in the next. The specification lists the conditions.
     - bench case of the successor's cycle at the ports without contention
   * - 20
     - Behind an incr, decr or CAS write head, the successor is taken two cycles after the head's response transfer,
       because the head's answer needs lane 0 of its slot, which C reads in its first cycle.
     - medium
     - The lane 0 macro reads at the pin tag in the transfer cycle of a response when no other user reads the value
       memory (the early lane read), so an incr or decr write answers in its first cycle in C, and a CAS write from
       its CAS register. The successor is taken in t + 1 behind every head type. A busy read port in the transfer
       cycle delays it by one cycle, which is listed.
     - bench cases of a get and an atomic successor behind every head type at t + 3 and t + 8 (test=forward)
   * - 21
     - A returned word is held only in the capture register, so a chain that meets a refused table response at a
       hand-over sends the rest of its successors to the engine, one round trip each.
     - medium
     - A successor that C cannot take is parked, and its head stays done with its word in its slot. A get writes its
       returned word there in the cycle after it parks its successor, and a CAS writes its word whether it swaps or
       not. C resumes a parked successor from the head's slot without a table read. Only a successor of a head that
       missed, or one behind an engine error, reads the table.
     - bench case of a chain with table responses waiting (test=forward); pipeline model with parking
   * - 22
     - The sizes and counters in the specification were stale after the change (33-bit entries, 12 counters, no
       stated entry count).
     - low
     - The specification states ENTRIES = 56, 35-bit entries and 13 counters.
     - document
   * - 23
     - Table responses presented every cycle keep a parked successor out: the candidate closes the response port
       only every other cycle, and in each such cycle C still holds the response taken the cycle before, so the
       resume never finds C empty, and the block takes one response every two cycles.
     - high
     - Once a response has entered since the candidate was registered, or none is presented, the candidate keeps
       the response port closed until C empties and resumes it. Responses and resumes then alternate.
     - bench case of a chain that meets waiting responses (test=forward); pipeline model with responses at every
       hand-over
   * - 24
     - A parked CAS needs two free CAS registers, but under a stream of CAS reads on other keys the select claims
       every register that frees, so the parked CAS never finds two.
     - high
     - While a loaded CAS is parked, the select starts no CAS table read, so the registers drain as their owners
       answer.
     - bench case of a CAS successor with the CAS registers full (test=forward)
   * - 25
     - A get linked behind a successor in C one cycle before that successor's hand-over is loaded at the hand-over
       edge. It is not loaded when C decides, so it is parked without contention and answers four cycles late.
     - high
     - C takes a successor that P5 loads at the hand-over edge. A get takes its header from P5 at that edge,
       because the header memory's read of the same edge gives no defined word.
     - bench case of a get stream one a cycle behind a chain in C (test=forward)
   * - 26
     - A successor linked behind a CAS while the CAS is in C computing is missed: C read the forward flag in its
       first cycle and kept the response port open, so the hand-over at the compare fails.
     - high
     - C reads the forward next of an atomic in compute in every cycle, so the response port closes the cycle after
       the link.
     - bench case of a get linked behind a CAS in C (test=forward)
   * - 27
     - The specification's response table released an incr, decr or CAS whose read missed even with forward next
       set, so its successor would be skipped by the wake and never run.
     - high
     - The table gives an atomic read miss with forward next the same row as a get: done, forward flag stored, and
       C hands the miss on. The station already did so.
     - bench case of an atomic successor behind an incr that misses (test=forward)
   * - 28
     - The specification let a CAS in its write phase give its CAS register back on a replay, while the register
       holds its answer.
     - low
     - The text names the read phase only, as the station does.
     - document
   * - 29
     - Sentences and sizes left from the earlier rules (a refused response wakes the successor, an atomic spends two
       cycles in C, an atomic write is always freed at its answer, 35-bit entries).
     - low
     - Rewritten for parking and the three steps of an atomic. The sizes table keeps its first-synthesis figures and
       says so.
     - document
   * - 30
     - The forwarded successors counter could count a parked successor at the parking hand-over and again at its
       resume.
     - low
     - The counter counts when C takes a successor, at a hand-over or a resume, and never at a park.
     - counter reads at rest after parked chains (test=forward)
   * - 31
     - An atomic successor linked in the cycle before its head's response has its value beat written at the
       hand-over edge, so it is not loaded when C decides and is parked without contention.
     - medium
     - As case 25: C takes a successor whose value beat P5 writes at the hand-over edge. Its operand read comes a
       cycle later.
     - bench case of an atomic linked just before its head's response (test=forward)
   * - 32
     - A chain of gets fed one a cycle holds south_rsp_ready low for as long as it is fed. C takes the successor at
       every hand-over unless a response was presented and refused, and the interface manual lets the engine present
       nothing while south_rsp_ready is low, because its latency counts only cycles with the port open. An incr on
       another key, whose table read is outstanding, is then not answered until the gets stop.
     - high
     - C counts the cycles with south_rsp_ready low while a table request is outstanding or a resume candidate is
       registered. After 32 the port is due to open: the next hand-over parks its successor, no resume is attempted,
       and south_rsp_ready rises once C and the skid entry are empty. A candidate that waited through the count is
       owed the next attempt. The port is closed for at most 36 cycles in a row while a table request is outstanding
       (interface manual, Throughput and latency).
     - pipeline model, hot-key run, with the bound of closed cycles, which the rule as planned fails
       (model_port_closed_chain); the bench's liveness run (test=liveness)
   * - 33
     - The resume candidate is the parked head of lowest index. Beside a hot key whose chain parks at waiting
       responses, the chain's new parked head becomes the candidate ahead of a parked successor behind a high-index
       head (entry 55) at every park, so that successor and every later operation on its key wait for as long as the
       hot key's traffic lasts.
     - high
     - The candidate is the first parked head after the head last attempted, in index order and round the entries,
       so a parked head is attempted within one round of attempts, and within 2,800 cycles of its parking
       (specification, Parked successors).
     - pipeline model, hot-key run, in which no head is resumed twice while a parked successor waits, which the
       lowest-index candidate fails (model_resume_lowest_index); the bench's liveness run (test=liveness)
   * - 34
     - CAS operations alone on many keys, with a same-key CAS successor on every key. At most hand-overs fewer than
       two CAS registers are free, so the successors park, and an attempt that finds the registers short keeps the
       select from starting CAS table reads until a CAS successor is taken. The registers that drain go to the
       parked CAS successor whose attempt comes first, and the select then gives the rest to new CAS table reads.
       A parked CAS successor can be passed over by later CAS table reads and successors at every turn, so its wait
       grows with the CAS traffic accepted after it.
     - high
     - A CAS successor is never parked. C takes it at its head's hand-over only while two CAS registers are free and
       no CAS in its read phase is ready and loaded. Otherwise it is woken and reads the table. A resume has no CAS
       register condition, and the hold-back of CAS table reads is removed. Every CAS that waits for a register then
       waits in the station and is picked before every CAS accepted after it, within 13 holding times of a CAS
       register (interface manual, Throughput and latency). RTL at commit adf4f55.
     - pipeline model, runs with CAS, with the check that no CAS accepted after a waiting CAS claims a register
       first, which the rule of the previous freeze fails (model_cas_order); the issues run of the bench, CAS order
       case (test=issues)
